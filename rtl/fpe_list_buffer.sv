// Two banks of four 256x64 SRAMs that hold one node list each. Records from
// ingest fill the open bank at one address per record, and a pass reads the
// bank of its group's list at one address per cycle. Each bank goes from empty
// through filling and full to replaying, and returns to empty when the
// sequencer releases it after the group's last pass.
module fpe_list_buffer (
  input  logic            ck_core,
  input  logic            rst_n,
  input  logic            record_valid,
  input  logic [255:0]    record_data,
  input  logic            record_last,
  output logic            record_pop,
  input  logic            pass_start,
  input  logic            pass_bank,
  input  logic            bank_release,
  input  logic            release_index,
  output logic            replay_active,
  output logic            replay_ending,
  output logic [1:0][1:0] bank_state,
  output logic            read_valid,
  output logic            read_bank,
  output logic            read_first,
  output logic            read_last,
  output logic [207:0]    bank0_data,
  output logic [207:0]    bank1_data,
  output logic [8:0]      list_length,
  output logic            list_overflow,
  output logic            busy
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] REPLAYING = 2'd3;

  logic                  fill_bank_q;
  logic [8:0]            fill_count_q;
  logic                  write_pending_q;
  logic [1:0][1:0]       bank_state_q;
  logic [1:0][7:0]       bank_last_q;
  logic                  replay_active_q;
  logic                  replay_bank_q;
  logic [7:0]            replay_address_q;
  logic                  read_first_q;
  logic                  read_last_q;
  logic [8:0]            list_length_q;
  logic                  list_overflow_q;
  logic                  fill_open;
  logic                  record_take;
  logic                  record_store;
  logic                  list_done;
  logic                  read_next;
  logic                  read_bank_next;
  logic [7:0]            read_address_next;
  logic                  read_last_next;
  logic [1:0]            write_to_bank;
  logic [1:0]            read_from_bank;
  wire  [1:0][3:0][63:0] macro_data;

  // Fill side
  assign fill_open = ~bank_state_q[fill_bank_q][1];
  assign record_take = record_valid & ~write_pending_q & fill_open;
  assign record_store = record_take & ~fill_count_q[8];
  assign list_done = record_take & record_last;

  // The slot stays in ingest through the write cycle, because the SRAMs take
  // their write data from it.
  assign record_pop = write_pending_q;

  always_ff @(posedge ck_core or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank_q <= 1'b0;
      fill_count_q <= 9'd0;
      write_pending_q <= 1'b0;
      bank_last_q <= '0;
      list_length_q <= 9'd0;
      list_overflow_q <= 1'b0;
    end else begin
      write_pending_q <= record_take;
      list_overflow_q <= list_done & fill_count_q[8];
      if (list_done) begin
        fill_bank_q <= ~fill_bank_q;
        fill_count_q <= 9'd0;
        bank_last_q[fill_bank_q] <= fill_count_q[8] ? 8'd255 : fill_count_q[7:0];
        list_length_q <= fill_count_q[8] ? 9'd256 : fill_count_q + 9'd1;
      end else if (record_store) begin
        fill_count_q <= fill_count_q + 9'd1;
      end
    end
  end

  // Replay side
  assign read_next = pass_start | (replay_active_q & ~read_last_q);
  assign read_bank_next = pass_start ? pass_bank : replay_bank_q;
  assign read_address_next = pass_start ? 8'd0 : replay_address_q + 8'd1;
  assign read_last_next = read_address_next == bank_last_q[read_bank_next];

  always_ff @(posedge ck_core or negedge rst_n) begin
    if (!rst_n) begin
      replay_active_q <= 1'b0;
      replay_bank_q <= 1'b0;
      replay_address_q <= 8'd0;
      read_first_q <= 1'b0;
      read_last_q <= 1'b0;
    end else begin
      replay_active_q <= read_next;
      read_first_q <= pass_start;
      read_last_q <= read_next & read_last_next;
      if (read_next) begin
        replay_bank_q <= read_bank_next;
        replay_address_q <= read_address_next;
      end
    end
  end

  assign replay_active = replay_active_q;
  assign replay_ending = replay_active_q & read_last_q;
  assign read_valid = replay_active_q;
  assign read_bank = replay_bank_q;
  assign read_first = read_first_q;
  assign read_last = read_last_q;

  // Bank states
  always_ff @(posedge ck_core or negedge rst_n) begin
    if (!rst_n) begin
      bank_state_q <= {EMPTY, EMPTY};
    end else begin
      if (list_done) begin
        bank_state_q[fill_bank_q] <= FULL;
      end else if (record_take) begin
        bank_state_q[fill_bank_q] <= FILLING;
      end
      if (pass_start) begin
        bank_state_q[pass_bank] <= REPLAYING;
      end
      if (bank_release) begin
        bank_state_q[release_index] <= EMPTY;
      end
    end
  end

  assign bank_state = bank_state_q;

  // SRAM requests
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       enable_q;
    logic       write_q;
    logic [7:0] address_q;

    assign write_to_bank[bank] = record_store & (fill_bank_q == bank);
    assign read_from_bank[bank] = read_next & (read_bank_next == bank);

    always_ff @(posedge ck_core or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        write_q <= 1'b0;
      end else begin
        enable_q <= write_to_bank[bank] | read_from_bank[bank];
        write_q <= write_to_bank[bank];
      end
    end

    always_ff @(posedge ck_core) begin
      if (write_to_bank[bank]) begin
        address_q <= fill_count_q[7:0];
      end else if (read_from_bank[bank]) begin
        address_q <= read_address_next;
      end
    end

    for (genvar macro = 0; macro < 4; macro++) begin : g_macro
      fpe_sram_256x64 u_sram (
        .clk        (ck_core),
        .enable     (enable_q),
        .write      (write_q),
        .address    (address_q),
        .write_data (record_data[64*macro +: 64]),
        .read_data  (macro_data[bank][macro])
      );
    end

    // A bank is written only while it fills and read only while it replays
    assert property (@(posedge ck_core) disable iff (!rst_n)
                     !(write_to_bank[bank] && read_from_bank[bank]));
  end

  assign bank0_data = {macro_data[0][3][15:0], macro_data[0][2], macro_data[0][1], macro_data[0][0]};
  assign bank1_data = {macro_data[1][3][15:0], macro_data[1][2], macro_data[1][1], macro_data[1][0]};

  assign list_length = list_length_q;
  assign list_overflow = list_overflow_q;
  assign busy = (bank_state_q != {EMPTY, EMPTY}) | write_pending_q;

  // A pass starts only as the previous one issues its last read
  assert property (@(posedge ck_core) disable iff (!rst_n)
                   pass_start |-> (!replay_active_q || read_last_q));

endmodule
