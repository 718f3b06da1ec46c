// Scan shift of the top's netlist, with the tiles' netlists inside, through all 19 chains, then each
// reset port with the clocks stopped and the chains shifted out
module fpe_top_scan_tb;

  localparam real SHIFT_HALF_NS = 20.0;
  localparam real FAB_PHASE_NS = 7.0;
  localparam real RESET_NS = 20.0;
  localparam int CHAINS = 19;
  localparam int FAB_CHAIN = 18;
  localparam int TILES = 4;
  localparam int TAIL_SHIFTS = 32;
  localparam int REPORT_LIMIT = 5;
  localparam byte NO_RESET = 2;

  typedef enum {FLUSH, PRELOAD, UNLOAD} step_kind;

  logic ck_core = 1'b0;
  logic ck_fab = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fab_n = 1'b1;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire [CHAINS-1:0] flush_in;
  logic [CHAINS-1:0] reset_in = '0;
  wire [CHAINS-1:0] done;
  int mismatches[CHAINS];
  wire [TILES-1:0] tile_reset_n;
  int tile_resets = 0;
  logic [TILES-1:0] reset_seen = '1;
  int reports = 0;

  // Chains as traced: length, inversion, and for each flop from scan_in on its reset value and the
  // inversion between scan_in and its scan data pin
  int length[CHAINS];
  int inverted[CHAINS];
  int span;
  byte reset_value[CHAINS][$];
  bit flop_inverted[CHAINS][$];
  string flop_name[CHAINS][$];

  step_kind step = FLUSH;
  bit core_reset;
  string port_name;
  int core_edges = 0;
  int fab_edges = 0;
  int reset_mismatches[CHAINS];
  int reset_failures = 0;

  assign scan_in = step == FLUSH ? flush_in : reset_in;

  fpe_top dut (
    .ck_core       (ck_core),
    .rst_core_n    (rst_core_n),
    .ck_fab        (ck_fab),
    .rst_fab_n     (rst_fab_n),
    .node_valid    (1'b0),
    .node_ready    (),
    .node_data     ('0),
    .node_last     (1'b0),
    .tgt_valid     (1'b0),
    .tgt_ready     (),
    .tgt_data      ('0),
    .tgt_last      (1'b0),
    .res_valid     (),
    .res_ready     (1'b0),
    .res_data      (),
    .res_last      (),
    .res_ovf       (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    fpe_scan_chain #(
      .CHAIN (chain)
    ) u_chain (
      .clk        (chain == FAB_CHAIN ? ck_fab : ck_core),
      .scan_in    (flush_in[chain]),
      .scan_out   (scan_out[chain]),
      .done       (done[chain]),
      .mismatches (mismatches[chain])
    );
  end

  // Reset pins of the tiles, which no shifting flop may pull low
  assign tile_reset_n[0] = dut.\g_tile[0].u_tile .rst_n;
  assign tile_reset_n[1] = dut.\g_tile[1].u_tile .rst_n;
  assign tile_reset_n[2] = dut.\g_tile[2].u_tile .rst_n;
  assign tile_reset_n[3] = dut.\g_tile[3].u_tile .rst_n;

  always @(negedge ck_core) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile_reset_n[tile] !== 1'b1) begin
        tile_resets++;
        if (tile_reset_n[tile] !== reset_seen[tile] && reports < 10) begin
          reports++;
          $display("SCAN FAIL tile %0d: rst_n is %b during shift at %0.1f ns", tile, tile_reset_n[tile], $realtime);
        end
      end
      reset_seen[tile] = tile_reset_n[tile];
    end
  end

  // Chain data
  initial begin
    string path;
    string line;
    string value;
    string name;
    int file;
    int chain;
    int position;
    int parity;

    if (!$value$plusargs("reset_values=%s", path) || !$value$plusargs("span=%d", span)) begin
      $error("SCAN FAIL reset: no reset values or span given");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inverted_%0d=%%d", chain), inverted[chain])) begin
        $error("SCAN FAIL reset: no length or inversion of chain %0d", chain);
        $finish;
      end
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("SCAN FAIL reset: cannot read %s", path);
      $finish;
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %d %s %d %s", chain, position, value, parity, name) != 5
          || chain < 0 || chain >= CHAINS || position != reset_value[chain].size()
          || !(value inside {"0", "1", "none"})) begin
        $error("SCAN FAIL reset: unparsed line in %s: %s", path, line);
        $finish;
      end
      reset_value[chain].push_back(value == "none" ? NO_RESET : byte'(value.atoi()));
      flop_inverted[chain].push_back(parity[0]);
      flop_name[chain].push_back(name);
    end
    $fclose(file);
    for (chain = 0; chain < CHAINS; chain++) begin
      if (reset_value[chain].size() != length[chain] || length[chain] > span) begin
        $error("SCAN FAIL reset: %0d flops of chain %0d in %s, length %0d, span %0d", reset_value[chain].size(),
               chain, path, length[chain], span);
        $finish;
      end
    end
  end

  // A reset leaves the reset value in a flop with a reset and the preloaded value in every other. The
  // ck_fab chain also holds the core's reset indication, which rst_core_n clears, so its flops with a
  // reset are not compared after rst_core_n.
  function automatic bit compared(int chain, int position);
    return reset_value[chain][position] == NO_RESET || core_reset == 1'b0 || chain != FAB_CHAIN;
  endfunction

  function automatic logic preload_value(int chain, int position);
    return reset_value[chain][position] == 1 ? 1'b0 : 1'b1;
  endfunction

  function automatic logic released_value(int chain, int position);
    if (reset_value[chain][position] == NO_RESET) begin
      return preload_value(chain, position);
    end
    return reset_value[chain][position][0];
  endfunction

  // Shifted in during the unload: the complement of what the reset leaves in the first flop
  function automatic logic tail_value(int chain);
    return preload_value(chain, 0);
  endfunction

  // Before edge shift + 1. The preload puts each flop's value in place after exactly span edges.
  function automatic logic preload_input(int chain, int shift);
    int position = span - 1 - shift;
    if (position < 0 || position >= length[chain]) begin
      return 1'b0;
    end
    return preload_value(chain, position) ^ flop_inverted[chain][position];
  endfunction

  // After shift edges of the unload the output shows the flop that stood shift places from the end at
  // the release, and from length on the bits shifted in since the first edge
  function automatic void check_output(int chain, int shift);
    int position = length[chain] - 1 - shift;
    logic expected;
    string origin;
    if (position >= 0) begin
      if (!compared(chain, position)) begin
        return;
      end
      expected = released_value(chain, position) ^ flop_inverted[chain][position] ^ inverted[chain][0];
      origin = $sformatf("flop %0d %s, %s", position, flop_name[chain][position],
                         reset_value[chain][position] == NO_RESET ? "kept" : "reset");
    end else begin
      expected = tail_value(chain) ^ inverted[chain][0];
      origin = $sformatf("shifted in at edge %0d", -position);
    end
    if (scan_out[chain] !== expected) begin
      reset_mismatches[chain]++;
      if (reset_mismatches[chain] <= REPORT_LIMIT) begin
        $display("SCAN FAIL reset %s chain %0d: shift %0d output %b, expected %b (%s)", port_name, chain, shift,
                 scan_out[chain], expected, origin);
      end
    end
  endfunction

  function automatic void drive_chain(int chain, int shift);
    if (step == PRELOAD) begin
      reset_in[chain] = preload_input(chain, shift);
    end else if (step == UNLOAD) begin
      check_output(chain, shift);
      reset_in[chain] = tail_value(chain);
    end
  endfunction

  always @(posedge ck_core) begin
    core_edges++;
  end

  always @(posedge ck_fab) begin
    fab_edges++;
  end

  always @(negedge ck_core) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain != FAB_CHAIN) begin
        drive_chain(chain, core_edges);
      end
    end
  end

  always @(negedge ck_fab) begin
    drive_chain(FAB_CHAIN, fab_edges);
  end

  // Both shift clocks, ck_fab a fixed phase after ck_core, ending low
  task automatic shift_clocks(int edges);
    repeat (edges) begin
      ck_core = 1'b1;
      #(FAB_PHASE_NS) ck_fab = 1'b1;
      #(SHIFT_HALF_NS - FAB_PHASE_NS) ck_core = 1'b0;
      #(FAB_PHASE_NS) ck_fab = 1'b0;
      #(SHIFT_HALF_NS - FAB_PHASE_NS);
    end
  endtask

  task automatic start_step(step_kind kind);
    step = kind;
    core_edges = 0;
    fab_edges = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      drive_chain(chain, 0);
    end
  endtask

  task automatic check_tile_resets(logic expected, string when);
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile_reset_n[tile] !== expected) begin
        reset_failures++;
        $display("SCAN FAIL reset %s: tile %0d rst_n is %b %s", port_name, tile, tile_reset_n[tile], when);
      end
    end
  endtask

  // Flops that show whether the first edge of the unload shifts: a flop with a reset whose predecessor,
  // or for the first flop the bit shifted in, differs from its reset value
  function automatic int first_edge_flops(int chain);
    int count = 0;
    for (int position = 0; position < length[chain]; position++) begin
      if (reset_value[chain][position] != NO_RESET && compared(chain, position)) begin
        if (position == 0) begin
          count += tail_value(chain) != reset_value[chain][0][0];
        end else if (compared(chain, position - 1)) begin
          count += released_value(chain, position - 1) != reset_value[chain][position][0];
        end
      end
    end
    return count;
  endfunction

  task automatic reset_phase(bit core);
    core_reset = core;
    port_name = core ? "rst_core_n" : "rst_fab_n";
    foreach (reset_mismatches[chain]) begin
      reset_mismatches[chain] = 0;
    end

    // Preload with the resets inactive
    start_step(PRELOAD);
    shift_clocks(span);

    // Reset and release with both clocks stopped
    #(RESET_NS);
    if (core) begin
      rst_core_n = 1'b0;
    end else begin
      rst_fab_n = 1'b0;
    end
    #(RESET_NS);
    check_tile_resets(1'b0, "while the port is asserted");
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    #(RESET_NS);
    check_tile_resets(1'b1, "after the release, before any clock edge");

    // Unload
    start_step(UNLOAD);
    shift_clocks(span + TAIL_SHIFTS);
    step = FLUSH;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int cleared = 0;
      int kept = 0;
      int skipped = 0;
      for (int position = 0; position < length[chain]; position++) begin
        if (!compared(chain, position)) begin
          skipped++;
        end else if (reset_value[chain][position] == NO_RESET) begin
          kept++;
        end else begin
          cleared++;
        end
      end
      reset_failures += reset_mismatches[chain];
      $display("SCAN RESET %s chain %0d: %0d flops reset, %0d kept, %0d not compared, %0d show the first edge, %0d mismatches",
               port_name, chain, cleared, kept, skipped, first_edge_flops(chain), reset_mismatches[chain]);
    end
  endtask

  initial begin
    int total;

    // Flush pattern through every chain after the scan controls have settled
    #100;
    while (!(&done)) begin
      shift_clocks(1);
    end

    // Each reset port alone
    reset_phase(1'b1);
    reset_phase(1'b0);

    total = tile_resets + reset_failures;
    foreach (mismatches[chain]) begin
      total += mismatches[chain];
    end
    if (total == 0) begin
      $display("SCAN PASS %0d chains, tile resets held high, every chain as reset by rst_core_n and by rst_fab_n", CHAINS);
    end else begin
      $error("SCAN FAIL %0d flush mismatches, tile rst_n low or unknown in %0d samples, %0d reset mismatches",
             total - tile_resets - reset_failures, tile_resets, reset_failures);
    end
    $finish;
  end

endmodule
