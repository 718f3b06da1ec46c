// Reset synchronizer, asserted asynchronously and released after STAGES edges
module fpe_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= STAGES'({stage_q, 1'b1});
    end
  end

`ifdef FPE_SYNC_JITTER
  // Simulation model, never synthesized (see fpe_sync): a release comes one
  // edge late at random. A one-stage instance registers a reset that is
  // already synchronous to clk and keeps its timing.
  logic released;

  if (STAGES > 1) begin : g_jitter
    int   jitter_stream;
    logic late_q;
    logic delayed_q;

    initial begin
      jitter_stream = fpe_sync_jitter_pkg::stream();
    end

    always @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        late_q <= 1'b0;
        delayed_q <= 1'b0;
      end else begin
        late_q <= stage_q[STAGES-1];
        if (stage_q[STAGES-2] && !stage_q[STAGES-1]) begin
          delayed_q <= fpe_sync_jitter_pkg::draw(jitter_stream, fpe_top.scan_in[18:0]);
        end
      end
    end

    assign released = delayed_q ? late_q : stage_q[STAGES-1];
  end else begin : g_plain
    assign released = stage_q[STAGES-1];
  end

  assign rst_out_n = scan_mode ? rst_in_n : released;
`else
  // In scan mode the reset comes straight from its port, so that no shifting
  // flop can reset a chain.
  assign rst_out_n = scan_mode ? rst_in_n : stage_q[STAGES-1];
`endif

endmodule
