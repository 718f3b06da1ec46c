// AHB-Lite slave with the engine's registers on ck_fab. Word transfers at
// word-aligned addresses complete without wait states, and any other size or
// alignment gets the two-cycle ERROR response. Its flops take rst_fab_n
// directly, so the slave takes an address phase in the first cycle after the
// release.
module fpe_ahb_regs (
  input  logic        ck_fab,
  input  logic        rst_fab_n,
  input  logic        ahb_hsel,
  input  logic [4:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ctrl_enable,
  output logic [7:0]  ctrl_scale,
  output logic        config_written,
  input  logic        core_in_reset,
  input  logic        sync_pending,
  input  logic        status_busy,
  input  logic [1:0]  status_bank0,
  input  logic [1:0]  status_bank1,
  input  logic [8:0]  status_list_length,
  input  logic [2:0]  overflow_event,
  input  logic        list_overflow_event
);

  localparam logic [2:0] CTRL = 3'd0;
  localparam logic [2:0] SCALE = 3'd1;
  localparam logic [2:0] LIST_LEN = 3'd2;
  localparam logic [2:0] STATUS = 3'd3;
  localparam logic [2:0] OVF = 3'd4;

  logic        transfer;
  logic        legal;
  logic        data_valid_q;
  logic        data_write_q;
  logic [2:0]  data_register_q;
  logic        error_first_q;
  logic        error_second_q;
  logic        enable_q;
  logic [7:0]  scale_q;
  logic        list_overflow_q;
  logic [2:0]  overflow_q;
  logic        write_phase;
  logic        list_overflow_clear;
  logic [2:0]  overflow_clear;
  logic [31:0] status_word;

  // Address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign legal = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);

  always_ff @(posedge ck_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      data_valid_q <= 1'b0;
      data_write_q <= 1'b0;
      data_register_q <= 3'd0;
      error_first_q <= 1'b0;
      error_second_q <= 1'b0;
    end else begin
      data_valid_q <= transfer & legal;
      data_write_q <= ahb_hwrite;
      data_register_q <= ahb_haddr[4:2];
      error_first_q <= transfer & ~legal;
      error_second_q <= error_first_q;
    end
  end

  // Data phase writes
  assign write_phase = data_valid_q & data_write_q;
  assign config_written = write_phase & ((data_register_q == CTRL) | (data_register_q == SCALE));
  assign list_overflow_clear = write_phase & (data_register_q == STATUS) & ahb_hwdata[8];
  assign overflow_clear = {3{write_phase & (data_register_q == OVF)}} & ahb_hwdata[2:0];

  // A core reset clears ENABLE for as long as the core is seen in reset, and a
  // sticky flag's event wins over its clear.
  always_ff @(posedge ck_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      enable_q <= 1'b0;
      scale_q <= 8'd0;
      list_overflow_q <= 1'b0;
      overflow_q <= 3'd0;
    end else begin
      if (core_in_reset) begin
        enable_q <= 1'b0;
      end else if (write_phase && data_register_q == CTRL) begin
        enable_q <= ahb_hwdata[0];
      end
      if (write_phase && data_register_q == SCALE) begin
        scale_q <= ahb_hwdata[7:0];
      end
      list_overflow_q <= list_overflow_event | (list_overflow_q & ~list_overflow_clear);
      overflow_q <= overflow_event | (overflow_q & ~overflow_clear);
    end
  end

  assign ctrl_enable = enable_q;
  assign ctrl_scale = scale_q;

  // Read data
  assign status_word = {23'd0, list_overflow_q, 1'b0, sync_pending, status_bank1, status_bank0,
                        status_busy, core_in_reset};

  always_comb begin
    ahb_hrdata = 32'd0;
    if (data_valid_q && !data_write_q) begin
      case (data_register_q)
        CTRL:     ahb_hrdata = {31'd0, enable_q};
        SCALE:    ahb_hrdata = {24'd0, scale_q};
        LIST_LEN: ahb_hrdata = {23'd0, status_list_length};
        STATUS:   ahb_hrdata = status_word;
        OVF:      ahb_hrdata = {29'd0, overflow_q};
        default:  ahb_hrdata = 32'd0;
      endcase
    end
  end

  assign ahb_hreadyout = ~error_first_q;
  assign ahb_hresp = error_first_q | error_second_q;

endmodule
