// Operand held back DEPTH stages of a pipeline that moves every cycle.
//
// The first DEPTH-1 stages are a ring of DEPTH-1 entries, written in turn, one
// entry a cycle, each behind its own clock gate. The last stage is an output
// register on that stage's own gated clock, loaded from the entry that was
// written DEPTH-1 edges before; that entry is overwritten on the same edge.
// The ring is written on every cycle, bubbles included, so that the entry
// read for a node is always the one written when the node stood at the
// line's input. The line's input changes only on the edges of its own stage's
// valid bit, so the output register loads what a chain of DEPTH stage
// registers, each gated by its own valid bit, would hold. Only two registers
// a bit are clocked in a cycle, in place of DEPTH.
//
// The write pointer counts every ck_core edge out of reset. Its reset value
// only names the first entry written; any start serves alike.
module fpe_delay_line #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 1
) (
  input  logic             ck_core,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             last_clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  localparam int ENTRIES = DEPTH - 1;
  localparam int POINTER_BITS = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;

  if (DEPTH == 1) begin : g_register
    always_ff @(posedge last_clock) begin
      data_out <= data_in;
    end
  end else begin : g_ring
    logic [POINTER_BITS-1:0] pointer;
    logic [WIDTH-1:0]        entry_q [2**POINTER_BITS];

    // Write pointer
    always_ff @(posedge ck_core or negedge rst_n) begin
      if (!rst_n) begin
        pointer <= '0;
      end else if (pointer == POINTER_BITS'(ENTRIES - 1)) begin
        pointer <= '0;
      end else begin
        pointer <= pointer + 1'b1;
      end
    end

    // Entries, one clock gate each
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      logic             entry_clock;
      logic [WIDTH-1:0] held;

      fpe_clock_gate u_gate (
        .clk_in  (ck_core),
        .enable  (pointer == POINTER_BITS'(entry)),
        .scan_en (scan_en),
        .clk_out (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        held <= data_in;
      end

      assign entry_q[entry] = held;
    end

    // Pointer values that the count never reaches read zero, so that the
    // read is defined for every pointer value
    for (genvar unused = ENTRIES; unused < 2**POINTER_BITS; unused++) begin : g_unused
      assign entry_q[unused] = '0;
    end

    // Last stage
    always_ff @(posedge last_clock) begin
      data_out <= entry_q[pointer];
    end
  end

endmodule
