// Unit testbench of the delay line against a chain of gated stage registers.
module fpe_delay_line_tb #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 1
);

  localparam real PERIOD_NS = 7.5;
  localparam real DRIVE_DELAY_NS = 0.2;
  localparam real CHECK_DELAY_NS = 0.1;
  localparam int MAX_ERRORS = 10;

  typedef struct {
    longint edge_index;
    logic [WIDTH-1:0] data;
  } node_t;

  int unsigned seed;
  int error_count = 0;

  logic ck_core = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic upstream_valid = 1'b0;
  logic [WIDTH-1:0] next_data = '0;
  logic [WIDTH-1:0] data_in;
  logic [DEPTH-1:0] valid;
  logic [WIDTH-1:0] reference [DEPTH];
  wire upstream_clock;
  wire [DEPTH-1:0] stage_clock;
  wire last_clock;
  wire [WIDTH-1:0] data_out;

  fpe_delay_line #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) dut (
    .ck_core    (ck_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .last_clock (last_clock),
    .data_in    (data_in),
    .data_out   (data_out)
  );

  function automatic void fail(string message);
    error_count++;
    $error("at %0.3f ns: %s", $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  always #(PERIOD_NS / 2.0) ck_core = ~ck_core;

  // Valid pipeline, reset with the line
  always_ff @(posedge ck_core or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid[0] <= upstream_valid;
      for (int stage = 1; stage < DEPTH; stage++) begin
        valid[stage] <= valid[stage - 1];
      end
    end
  end

  // Upstream stage that drives data_in
  sg13g2_slgcp_1 u_upstream_gate (
    .GCLK (upstream_clock),
    .GATE (upstream_valid),
    .CLK  (ck_core),
    .SCE  (scan_en)
  );

  always_ff @(posedge upstream_clock) begin
    data_in <= next_data;
  end

  // Reference chain
  for (genvar stage = 0; stage < DEPTH; stage++) begin : g_reference
    sg13g2_slgcp_1 u_gate (
      .GCLK (stage_clock[stage]),
      .GATE (valid[stage]),
      .CLK  (ck_core),
      .SCE  (scan_en)
    );

    if (stage == 0) begin : g_first
      always_ff @(posedge stage_clock[stage]) begin
        reference[stage] <= data_in;
      end
    end else begin : g_next
      always_ff @(posedge stage_clock[stage]) begin
        reference[stage] <= reference[stage - 1];
      end
    end
  end

  assign last_clock = stage_clock[DEPTH-1];

  // Nodes in flight, taken where register 0 samples them
  longint edge_count = 0;
  node_t in_flight[$];

  always @(posedge ck_core) begin
    edge_count++;
  end

  always @(negedge ck_core) begin
    if (rst_n && valid[0]) begin
      in_flight.push_back('{edge_count, data_in});
    end
  end

  // Loads of the last stage
  realtime last_rise_ns = -1.0;
  logic armed = 1'b0;
  logic loaded = 1'b0;
  longint loads = 0;
  int first_loads = 0;

  always @(posedge last_clock) begin
    node_t node;
    last_rise_ns = $realtime;
    loaded = 1'b1;
    if (in_flight.size() == 0) begin
      fail("last stage loaded with no node in flight");
    end else begin
      node = in_flight.pop_front();
      #(CHECK_DELAY_NS);
      loads++;
      if (edge_count - node.edge_index != DEPTH) begin
        fail($sformatf("latency %0d cycles", edge_count - node.edge_index));
      end
      if (data_out !== reference[DEPTH-1] || data_out !== node.data) begin
        fail($sformatf("data_out %h, reference %h, node %h", data_out, reference[DEPTH-1], node.data));
      end
      first_loads += armed ? 0 : 1;
      armed = 1'b1;
    end
  end

  // Time 0 is skipped because a two-state simulator settles data_out there
  always @(data_out) begin
    if ($realtime > 0.0 && $realtime != last_rise_ns) begin
      fail($sformatf("data_out changed to %h without a last_clock edge", data_out));
    end
  end

  // Every cycle once both have loaded since the last reset. Before that, cycles
  // that differ are only counted, for power-up and for later resets apart.
  logic ever_armed = 1'b0;
  longint power_up_mismatch_cycles = 0;
  longint reset_mismatch_cycles = 0;

  always @(negedge ck_core) begin
    if (armed && data_out !== reference[DEPTH-1]) begin
      fail($sformatf("data_out %h against reference %h between loads", data_out, reference[DEPTH-1]));
    end
    if (!armed && data_out !== reference[DEPTH-1]) begin
      if (ever_armed) begin
        reset_mismatch_cycles++;
      end else begin
        power_up_mismatch_cycles++;
      end
    end
    ever_armed |= armed;
  end

  always @(negedge rst_n) begin
    armed = 1'b0;
    in_flight.delete();
  end

  // Shape of the traffic at the output
  int run_length = 0;
  int gap_length = 0;
  int longest_run = 0;
  int single_nodes = 0;
  int long_gaps = 0;

  always @(negedge ck_core) begin
    if (loaded) begin
      if (run_length == 0 && gap_length > DEPTH) begin
        long_gaps++;
      end
      gap_length = 0;
      run_length++;
      longest_run = (run_length > longest_run) ? run_length : longest_run;
    end else begin
      if (run_length == 1) begin
        single_nodes++;
      end
      run_length = 0;
      gap_length++;
    end
    loaded = 1'b0;
  end

  // Stimulus
  int resets = 0;

  function automatic logic [WIDTH-1:0] random_data();
    logic [63:0] bits;
    bits = {$urandom, $urandom};
    return bits[WIDTH-1:0];
  endfunction

  task automatic step(logic node);
    @(posedge ck_core);
    #(DRIVE_DELAY_NS);
    upstream_valid = node;
    next_data = random_data();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step(1'b0);
  endtask

  // Asserted anywhere in the cycle, released in the low phase. The stage before
  // the line is held idle in reset, as in the tile, and may send a node on the
  // first edge after the release.
  task automatic reset_line(int cycles);
    #($urandom_range(1, 70) * (PERIOD_NS - 0.6) / 70.0);
    rst_n = 1'b0;
    upstream_valid = 1'b0;
    resets++;
    repeat (cycles) @(posedge ck_core);
    @(negedge ck_core);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
    upstream_valid = 1'($urandom_range(1));
    next_data = random_data();
  endtask

  task automatic traffic(int cycles, int percent, int reset_at);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle == reset_at) begin
        reset_line($urandom_range(1, 4));
      end else begin
        step($urandom_range(99) < percent);
      end
    end
  endtask

  initial begin
    static int density [5] = '{100, 90, 50, 20, 5};

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Power-up
    rst_n = 1'b0;
    repeat (3) @(posedge ck_core);
    @(negedge ck_core);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;

    // Single node, then a gap longer than the line
    step(1'b1);
    idle(DEPTH + 1 + $urandom_range(DEPTH));

    // Full pipeline
    traffic(300, 100, -1);
    idle(2 * DEPTH + 2);

    // Random bubbles with a reset in mid-stream
    for (int round = 0; round < 10; round++) begin
      traffic($urandom_range(100, 300), density[round % 5], $urandom_range(5, 90));
      idle((round % 2 == 1) ? DEPTH + 1 + $urandom_range(2 * DEPTH) : 1);
      step(1'b1);
      idle(DEPTH + 1 + $urandom_range(DEPTH));
    end
    traffic(1000, 60, -1);
    idle(2 * DEPTH + 4);

    // Drained, and every case seen
    if (in_flight.size() != 0) begin
      fail($sformatf("%0d nodes never left", in_flight.size()));
    end
    if (longest_run < 250 || single_nodes < 8 || long_gaps < 8 || resets < 10 || first_loads != resets + 1) begin
      fail($sformatf("traffic missed a case: longest run %0d, single nodes %0d, long gaps %0d, resets %0d, first loads %0d",
        longest_run, single_nodes, long_gaps, resets, first_loads));
    end
    $display("delay line WIDTH=%0d DEPTH=%0d seed=%0d: loads %0d, longest run %0d, single nodes %0d, long gaps %0d, resets %0d",
      WIDTH, DEPTH, seed, loads, longest_run, single_nodes, long_gaps, resets);
    $display("cycles unlike the reference before a first load: after power-up %0d, after a later reset %0d",
      power_up_mismatch_cycles, reset_mismatch_cycles);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
