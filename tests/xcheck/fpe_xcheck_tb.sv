// Four-state check of the engine's control outputs after resets of minimum length
module fpe_xcheck_tb;

  localparam real CORE_HALF_NS = 3.75;
  localparam real FAB_HALF_NS = 5.0;
  localparam real FAB_PHASE_NS = 2.3;
  localparam real DRIVE_DELAY_NS = 0.2;
  localparam int RESET_FAB_CYCLES = 16;
  localparam real RESET_MIN_NS = 160.0;
  localparam int LIST_NODES = 4;
  localparam int GROUP_TARGETS = 4;
  localparam int RESULT_BEATS = 3 * GROUP_TARGETS;
  localparam int WAIT_LIMIT = 4000;
  localparam int ERROR_LIMIT = 20;

  logic ck_core = 1'b0;
  logic ck_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;

  logic node_valid = 1'b0;
  logic [63:0] node_data = 'x;
  logic node_last = 1'bx;
  wire node_ready;
  logic tgt_valid = 1'b0;
  logic [63:0] tgt_data = 'x;
  logic tgt_last = 1'bx;
  wire tgt_ready;
  wire res_valid;
  logic res_ready = 1'bx;
  wire [63:0] res_data;
  wire res_last;
  wire res_ovf;

  logic ahb_hsel = 1'b0;
  logic [4:0] ahb_haddr = 'x;
  logic [1:0] ahb_htrans = 'x;
  logic ahb_hwrite = 1'bx;
  logic [2:0] ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [18:0] scan_in = 'x;
  wire [18:0] scan_out;

  // The engine is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  fpe_top dut (
    .ck_core       (ck_core),
    .rst_core_n    (rst_core_n),
    .ck_fab        (ck_fab),
    .rst_fab_n     (rst_fab_n),
    .node_valid    (node_valid),
    .node_ready    (node_ready),
    .node_data     (node_data),
    .node_last     (node_last),
    .tgt_valid     (tgt_valid),
    .tgt_ready     (tgt_ready),
    .tgt_data      (tgt_data),
    .tgt_last      (tgt_last),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last),
    .res_ovf       (res_ovf),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  always #(CORE_HALF_NS) ck_core = ~ck_core;

  initial begin
    #(FAB_PHASE_NS);
    forever #(FAB_HALF_NS) ck_fab = ~ck_fab;
  end

  // Checks
  logic checking = 1'b0;
  int error_count = 0;
  longint samples = 0;
  longint data_samples = 0;
  longint read_samples = 0;
  longint error_samples = 0;
  int result_beats = 0;
  logic read_data_phase = 1'b0;

  function automatic void fail(string message);
    error_count++;
    $display("XCHECK FAIL at %0.1f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $error("XCHECK FAIL: %0d unknown outputs, stopping", error_count);
      $finish;
    end
  endfunction

  task automatic check_core(string edge_name);
    samples++;
    if ($isunknown({node_ready, tgt_ready, res_valid, res_last, res_ovf})) begin
      fail($sformatf("%s ck_core: node_ready %b tgt_ready %b res_valid %b res_last %b res_ovf %b",
                     edge_name, node_ready, tgt_ready, res_valid, res_last, res_ovf));
    end
    if (res_valid === 1'b1) begin
      data_samples++;
      if ($isunknown(res_data)) begin
        fail($sformatf("%s ck_core: res_data %h while res_valid is 1", edge_name, res_data));
      end
    end
  endtask

  task automatic check_fab(string edge_name);
    samples++;
    if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
      fail($sformatf("%s ck_fab: hreadyout %b hresp %b", edge_name, ahb_hreadyout, ahb_hresp));
    end
    if (ahb_hresp === 1'b1) begin
      error_samples++;
    end
    if (read_data_phase && ahb_hresp === 1'b0) begin
      read_samples++;
      if ($isunknown(ahb_hrdata)) begin
        fail($sformatf("%s ck_fab: hrdata %h in a read data phase", edge_name, ahb_hrdata));
      end
    end
  endtask

  always @(posedge ck_core) if (checking) check_core("rising");
  always @(negedge ck_core) if (checking) check_core("falling");
  always @(posedge ck_fab) if (checking) check_fab("rising");
  always @(negedge ck_fab) if (checking) check_fab("falling");

  // A read data phase follows an address phase that the bus accepted. Read
  // data counts only with an OKAY response.
  always @(posedge ck_fab) begin
    if (ahb_hready === 1'b1) begin
      read_data_phase <= ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b0;
    end
  end

  // Result sink: ready is left unknown while no result is offered
  always @(negedge ck_core) begin
    res_ready = res_valid === 1'b1 ? 1'b1 : 1'bx;
  end

  always @(posedge ck_core) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      result_beats++;
    end
  end

  // Resets of minimum length. rst_fab_n is released just after a rising edge
  // of ck_fab, and 16 cycles of ck_fab also cover 16 of ck_core.
  task automatic reset(bit core, bit fabric);
    @(posedge ck_fab);
    #(DRIVE_DELAY_NS);
    rst_core_n = core ? 1'b0 : rst_core_n;
    rst_fab_n = fabric ? 1'b0 : rst_fab_n;
    repeat (RESET_FAB_CYCLES) @(posedge ck_fab);
    #(DRIVE_DELAY_NS);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
  endtask

  // AHB-Lite master: address and control are unknown outside an address phase
  task automatic ahb_transfer(input logic write, input logic [4:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output logic [31:0] read_data);
    int waits;
    @(posedge ck_fab);
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
    waits = 0;
    do begin
      @(posedge ck_fab);
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail("AHB address phase never accepted");
        return;
      end
    end while (ahb_hready !== 1'b1);
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 'x;
    ahb_hwrite = 1'bx;
    ahb_haddr = 'x;
    ahb_hsize = 'x;
    ahb_hwdata = write ? write_data : 'x;
    waits = 0;
    do begin
      @(posedge ck_fab);
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail("AHB data phase never completed");
        return;
      end
    end while (ahb_hready !== 1'b1);
    read_data = ahb_hrdata;
    #(DRIVE_DELAY_NS);
    ahb_hwdata = 'x;
  endtask

  task automatic ahb_write(input logic [4:0] address, input logic [31:0] value);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, 3'd2, value, unused);
  endtask

  task automatic ahb_read(input logic [4:0] address, output logic [31:0] value);
    ahb_transfer(1'b0, address, 3'd2, 'x, value);
  endtask

  // Enables the streams and waits until the core holds CTRL and SCALE
  task automatic start_engine();
    logic [31:0] status;
    int polls;
    ahb_write(5'h04, 32'd24);
    ahb_write(5'h00, 32'd1);
    polls = 0;
    do begin
      ahb_read(5'h0C, status);
      polls++;
      if (polls > 100) begin
        fail($sformatf("STATUS still %h after %0d reads", status, polls));
        return;
      end
    end while (status[6] !== 1'b0 || status[0] !== 1'b0);
  endtask

  // Node stream: node_last is unknown on beats 0 to 2, data between beats
  function automatic logic [255:0] node_record(int index);
    logic [255:0] record;
    record = '0;
    record[31:0] = 32'(index + 3) << 16;
    record[63:32] = 32'h0001_0000;
    record[95:64] = 32'hFFFE_0000;
    record[111:96] = 16'h3F80;
    record[127:112] = 16'h3E80;
    record[207:192] = 16'h3C00;
    return record;
  endfunction

  task automatic send_list(int nodes);
    logic [255:0] record;
    for (int node = 0; node < nodes; node++) begin
      record = node_record(node);
      for (int beat = 0; beat < 4; beat++) begin
        node_valid = 1'b1;
        node_data = record[64 * beat +: 64];
        node_last = beat == 3 ? node == nodes - 1 : 1'bx;
        do @(posedge ck_core); while (node_ready !== 1'b1);
        #(DRIVE_DELAY_NS);
        node_valid = 1'b0;
        node_data = 'x;
        node_last = 1'bx;
      end
    end
  endtask

  // Target stream: the reserved half of beat 1 and tgt_last on beat 0 are unknown
  task automatic send_group(int targets);
    for (int target = 0; target < targets; target++) begin
      tgt_valid = 1'b1;
      tgt_data = {32'(target) << 16, 32'h0000_8000};
      tgt_last = 1'bx;
      do @(posedge ck_core); while (tgt_ready !== 1'b1);
      #(DRIVE_DELAY_NS);
      tgt_data = {32'hxxxx_xxxx, 32'(-target) << 16};
      tgt_last = target == targets - 1;
      do @(posedge ck_core); while (tgt_ready !== 1'b1);
      #(DRIVE_DELAY_NS);
      tgt_valid = 1'b0;
      tgt_data = 'x;
      tgt_last = 1'bx;
    end
  endtask

  task automatic stop_sources();
    node_valid = 1'b0;
    node_data = 'x;
    node_last = 1'bx;
    tgt_valid = 1'b0;
    tgt_data = 'x;
    tgt_last = 1'bx;
  endtask

  // One list and one group, and every result beat of the pass
  task automatic run_pass(string name);
    int waited;
    int first_beat;
    first_beat = result_beats;
    fork
      send_list(LIST_NODES);
      send_group(GROUP_TARGETS);
    join
    waited = 0;
    while (result_beats - first_beat < RESULT_BEATS && waited < WAIT_LIMIT) begin
      @(posedge ck_core);
      waited++;
    end
    if (result_beats - first_beat != RESULT_BEATS) begin
      fail($sformatf("%s: %0d of %0d result beats", name, result_beats - first_beat, RESULT_BEATS));
    end else begin
      $display("XCHECK %s: %0d result beats", name, RESULT_BEATS);
    end
  endtask

  // Sources stopped by a reset in mid-list
  task automatic reset_in_traffic(string name, bit core, bit fabric);
    fork
      begin
        send_list(LIST_NODES);
        send_group(GROUP_TARGETS);
      end
    join_none
    repeat (9) @(posedge ck_core);
    #(DRIVE_DELAY_NS);
    reset(core, fabric);
    disable fork;
    stop_sources();
    $display("XCHECK %s: reset of minimum length in mid-list", name);
  endtask

  // Both resets from power-up, then each alone and both together in mid-list
  initial begin
    logic [31:0] unused;
    #(RESET_MIN_NS);
    @(posedge ck_fab);
    #(DRIVE_DELAY_NS);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    checking = 1'b1;
    $display("XCHECK both resets released at %0.1f ns", $realtime);

    start_engine();
    run_pass("pass after power-up");
    ahb_transfer(1'b0, 5'h0C, 3'd0, 'x, unused);

    start_engine();
    reset_in_traffic("rst_core_n alone", 1'b1, 1'b0);
    start_engine();
    run_pass("pass after rst_core_n");

    reset_in_traffic("rst_fab_n alone", 1'b0, 1'b1);
    start_engine();
    run_pass("pass after rst_fab_n");

    reset_in_traffic("both resets", 1'b1, 1'b1);
    start_engine();
    run_pass("pass after both resets");

    repeat (20) @(posedge ck_core);
    if (error_count != 0) begin
      $error("XCHECK FAIL: %0d unknown outputs", error_count);
    end else if (read_samples == 0 || data_samples == 0 || error_samples == 0) begin
      $error("XCHECK FAIL: no read data phase, result beat or ERROR response was checked");
    end else begin
      $display("XCHECK PASS: %0d samples, %0d of res_data, %0d of hrdata, %0d in ERROR responses, none unknown",
               samples, data_samples, read_samples, error_samples);
    end
    $finish;
  end

  initial begin
    #(500_000.0);
    $error("XCHECK FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
