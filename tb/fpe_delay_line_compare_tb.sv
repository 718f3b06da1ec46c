// Comparison bench of one delay line with exponent bit 6 of each axis left
// out (STORED of the base's fpe_delay_line) against release 1.5's line, which
// stores every bit. Both take the same input, whose bit 6 of each axis equals
// bit 5, and the bench restores bit 6 from bit 5 at the first line's output
// as the tile does. Every few hundred cycles a drawn state is written into
// both lines, mapped as in the tile's comparison bench.
//
// Options: +seed=N, +cycles=N.
`timescale 1ns/1ps

module fpe_delay_line_compare_tb #(
  parameter int DEPTH = 6
);

  localparam int WIDTH = 48;
  localparam int ENTRIES = DEPTH - 1;
  localparam real PERIOD_NS = 7.5;
  localparam real DRIVE_DELAY_NS = 0.2;
  localparam int MAX_ERRORS = 10;
  localparam bit [47:0] DISPLACEMENT_STORED = {3{16'hDFFF}};
  localparam int STATE_EVERY = 300;

  logic             ck_core = 1'b0;
  logic             rst_n = 1'b1;
  logic             scan_en = 1'b0;
  logic             input_valid = 1'b0;
  logic             last_valid = 1'b0;
  logic [WIDTH-1:0] next_data = '0;
  logic [WIDTH-1:0] data_in;
  logic [WIDTH-1:0] stored_out;
  logic [WIDTH-1:0] full_out;
  wire              input_clock;
  wire              last_clock;

  // Input register on its own stage's gated clock, and the last stage's gate
  fpe_clock_gate u_input_gate (
    .clk_in  (ck_core),
    .enable  (input_valid),
    .scan_en (scan_en),
    .clk_out (input_clock)
  );

  fpe_clock_gate u_last_gate (
    .clk_in  (ck_core),
    .enable  (last_valid),
    .scan_en (scan_en),
    .clk_out (last_clock)
  );

  always_ff @(posedge input_clock) begin
    data_in <= next_data;
  end

  fpe_delay_line #(
    .WIDTH  (WIDTH),
    .DEPTH  (DEPTH),
    .STORED (DISPLACEMENT_STORED)
  ) line_new (
    .ck_core    (ck_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .last_clock (last_clock),
    .data_in    (data_in),
    .data_out   (stored_out)
  );

  fpe_delay_line_release15 #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) line_old (
    .ck_core    (ck_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .last_clock (last_clock),
    .data_in    (data_in),
    .data_out   (full_out)
  );

  // Exponent bit 6 of each axis set from bit 5
  function automatic logic [47:0] restored(logic [47:0] value);
    logic [47:0] result;
    result = value;
    for (int axis = 0; axis < 3; axis++) begin
      result[16*axis+13] = value[16*axis+12];
    end
    return result;
  endfunction

  int seed;
  int state_seed;
  int traffic_seed;
  int error_count = 0;
  longint cycles_compared = 0;
  int states_drawn = 0;
  int resets = 0;
  logic started = 1'b0;

  function automatic logic [31:0] traffic_word();
    return 32'($random(traffic_seed));
  endfunction

  // ------------------------------------------------------------------
  // Drawn states: entries, pointer and output register of both lines

  event deposit;
  logic [WIDTH-1:0] output_draw;
  logic [WIDTH-1:0] input_draw;

  if (DEPTH > 1) begin : g_ring_state
    logic [3:0] pointer_draw;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      logic [WIDTH-1:0] entry_draw;

      // The base's entries have a continuous writer on bit 6 and take no
      // force, so they are written directly
      always @(deposit) begin
        entry_draw = {32'($random(state_seed)), 32'($random(state_seed))};
        line_new.g_ring.g_entry[entry].held = entry_draw & DISPLACEMENT_STORED;
        force line_old.g_ring.g_entry[entry].held = restored(entry_draw);
        release line_old.g_ring.g_entry[entry].held;
      end
    end

    always @(deposit) begin
      pointer_draw = 4'($random(state_seed));
      force line_new.g_ring.pointer = pointer_draw;
      force line_old.g_ring.pointer = pointer_draw;
      release line_new.g_ring.pointer;
      release line_old.g_ring.pointer;
    end
  end

  always @(deposit) begin
    output_draw = {32'($random(state_seed)), 32'($random(state_seed))};
    input_draw = restored({32'($random(state_seed)), 32'($random(state_seed))});
    line_new.data_out = output_draw & DISPLACEMENT_STORED;
    force line_old.data_out = restored(output_draw);
    release line_old.data_out;
    force data_in = input_draw;
    release data_in;
  end

  // ------------------------------------------------------------------
  // Comparison at every falling edge

  always @(negedge ck_core) begin
    if (rst_n && started) begin
      cycles_compared++;
      if (restored(stored_out) !== full_out) begin
        error_count++;
        if (error_count <= MAX_ERRORS) begin
          $display("BENCH FAIL at %0.3f ns: restored %h against %h", $realtime, restored(stored_out), full_out);
        end
      end
      if ((stored_out & ~DISPLACEMENT_STORED) !== 48'd0) begin
        error_count++;
        if (error_count <= MAX_ERRORS) begin
          $display("BENCH FAIL at %0.3f ns: unstored bits %h", $realtime, stored_out & ~DISPLACEMENT_STORED);
        end
      end
    end
  end

  always begin
    #(PERIOD_NS / 2.0);
    ck_core = ~ck_core;
  end

  initial begin
    int cycles;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    state_seed = 1000003 * seed + DEPTH;
    traffic_seed = 7919 * seed + DEPTH;
    rst_n = 1'b0;
    repeat (2) @(posedge ck_core);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle % STATE_EVERY == 0) begin
        @(negedge ck_core);
        #1;
        -> deposit;
        #0.1;
        started = 1'b1;
        states_drawn++;
      end
      @(posedge ck_core);
      #(DRIVE_DELAY_NS);
      // Input and last stage valid at random; shift now and then; a reset
      // now and then
      input_valid = traffic_word()[0];
      last_valid = traffic_word()[1:0] != 2'b00;
      next_data = restored({traffic_word(), traffic_word()});
      scan_en = traffic_word()[5:0] == 6'd0 ? ~scan_en : scan_en;
      if (traffic_word()[9:0] == 10'd0) begin
        rst_n = 1'b0;
        resets++;
        @(posedge ck_core);
        #(DRIVE_DELAY_NS);
        rst_n = 1'b1;
      end
    end
    $display("COMPARE line DEPTH=%0d seed=%0d: %0d cycles compared, %0d drawn states, %0d resets, %0d failures",
             DEPTH, seed, cycles_compared, states_drawn, resets, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", error_count);
    end
    $finish;
  end

endmodule
