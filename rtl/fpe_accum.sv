// Target registers, conversion and accumulation of one tile. A node that
// opens a pass moves the shadow target, its SCALE and its loaded bit to the
// active side. The SCALE goes into one of two entries, and the conversion
// stage finds it by counting pass openings, which is enough because the top
// never lets more than two passes have results outstanding. Each pass loads
// the accumulators on its first term and moves them into a free result slot
// after its last.
module fpe_accum (
  input  logic        ck_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tl_valid,
  input  logic [1:0]  tl_word,
  input  logic [31:0] tl_data,
  input  logic        nd_valid,
  input  logic        nd_first,
  output logic        node_accept,
  output logic [95:0] target_position,
  input  logic [24:23] stage_clock,
  input  logic        valid_22,
  input  logic        first_22,
  input  logic        valid_23,
  input  logic        first_23,
  input  logic        last_23,
  input  logic [47:0] acceleration,
  output logic        rs_valid,
  input  logic        rs_ready,
  output logic [63:0] rs_data,
  output logic        rs_last,
  output logic        rs_ovf
);

  logic [3:0]  word_clock;
  logic [7:0]  shadow_scale;
  logic        shadow_loaded;
  logic        transfer;
  logic        transfer_loaded;
  logic        active_clock;
  logic        active_loaded;
  logic [1:0]  scale_clock;
  logic        scale_write_index;
  logic        scale_read_index;
  logic [7:0]  scale;
  logic        done;
  logic [1:0]  slot_clock;
  logic [63:0] slot_sum [2][3];
  logic [2:0]  slot_overflow [2];
  logic [1:0]  slot_full;
  logic        write_index;
  logic        read_index;
  logic [1:0]  beat;
  logic        beat_taken;

  // Shadow target, one gated word at a time
  for (genvar word = 0; word < 4; word++) begin : g_word
    fpe_clock_gate u_word_gate (
      .clk_in  (ck_core),
      .enable  (tl_valid && tl_word == word),
      .scan_en (scan_en),
      .clk_out (word_clock[word])
    );
  end

  for (genvar axis = 0; axis < 3; axis++) begin : g_shadow
    logic [31:0] position;

    always_ff @(posedge word_clock[axis]) begin
      position <= tl_data;
    end
  end

  always_ff @(posedge word_clock[3]) begin
    shadow_scale <= tl_data[7:0];
  end

  // A word written while a pass opens belongs to the next pass
  assign transfer = nd_valid & nd_first;
  assign transfer_loaded = transfer & shadow_loaded;

  always_ff @(posedge ck_core or negedge rst_n) begin
    if (!rst_n) begin
      shadow_loaded <= 1'b0;
    end else if (tl_valid && tl_word == 2'd3) begin
      shadow_loaded <= 1'b1;
    end else if (transfer) begin
      shadow_loaded <= 1'b0;
    end
  end

  // Active target
  fpe_clock_gate u_active_gate (
    .clk_in  (ck_core),
    .enable  (transfer),
    .scan_en (scan_en),
    .clk_out (active_clock)
  );

  always_ff @(posedge active_clock) begin
    target_position <= {g_shadow[2].position, g_shadow[1].position, g_shadow[0].position};
  end

  always_ff @(posedge ck_core or negedge rst_n) begin
    if (!rst_n) begin
      active_loaded <= 1'b0;
    end else if (transfer) begin
      active_loaded <= shadow_loaded;
    end
  end

  // Nodes of a pass without a loaded target are dropped here
  assign node_accept = nd_valid & (nd_first ? shadow_loaded : active_loaded);

  // SCALE entries of the two passes in flight
  for (genvar entry = 0; entry < 2; entry++) begin : g_scale
    logic [7:0] value;

    fpe_clock_gate u_scale_gate (
      .clk_in  (ck_core),
      .enable  (transfer_loaded && scale_write_index != entry),
      .scan_en (scan_en),
      .clk_out (scale_clock[entry])
    );

    always_ff @(posedge scale_clock[entry]) begin
      value <= shadow_scale;
    end
  end

  always_ff @(posedge ck_core or negedge rst_n) begin
    if (!rst_n) begin
      scale_write_index <= 1'b0;
    end else if (transfer_loaded) begin
      scale_write_index <= ~scale_write_index;
    end
  end

  always_ff @(posedge ck_core or negedge rst_n) begin
    if (!rst_n) begin
      scale_read_index <= 1'b0;
    end else if (valid_22 & first_22) begin
      scale_read_index <= ~scale_read_index;
    end
  end

  assign scale = (first_22 ^ scale_read_index) ? g_scale[1].value : g_scale[0].value;

  // Conversion and accumulation, one block per component. Its registers are
  // vectors of their own rather than array elements, so that the RTL reader
  // and synthesis name them alike and sign-off pairs the loop by name.
  for (genvar axis = 0; axis < 3; axis++) begin : g_component
    logic [63:0] term_next;
    logic        negative_next;
    logic        term_overflow_next;
    logic [63:0] term;
    logic        negative;
    logic        term_overflow;
    logic [63:0] base;
    logic [63:0] sum;
    logic        sum_overflow;
    logic [63:0] accumulator;
    logic        overflow;

    fpe_bf16_to_fix u_convert (
      .value    (acceleration[16*axis +: 16]),
      .scale    (scale),
      .term     (term_next),
      .negative (negative_next),
      .overflow (term_overflow_next)
    );

    always_ff @(posedge stage_clock[23]) begin
      term <= term_next;
      negative <= negative_next;
      term_overflow <= term_overflow_next;
    end

    // Load on the first term, add with wrap after it
    assign base = first_23 ? 64'd0 : accumulator;

    fpe_prefix_adder u_adder (
      .operand_a (base),
      .operand_b (term),
      .carry_in  (negative),
      .sum       (sum)
    );

    assign sum_overflow = (base[63] == negative) && (sum[63] != base[63]);

    always_ff @(posedge stage_clock[24] or negedge rst_n) begin
      if (!rst_n) begin
        accumulator <= 64'd0;
        overflow <= 1'b0;
      end else begin
        accumulator <= sum;
        overflow <= term_overflow | (~first_23 & (overflow | sum_overflow));
      end
    end
  end

  always_ff @(posedge ck_core or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= valid_23 & last_23;
    end
  end

  // Result slots, one held sum per component
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [2:0] overflow_held;

    fpe_clock_gate u_slot_gate (
      .clk_in  (ck_core),
      .enable  (done && write_index == slot),
      .scan_en (scan_en),
      .clk_out (slot_clock[slot])
    );

    for (genvar axis = 0; axis < 3; axis++) begin : g_held
      logic [63:0] sum_held;

      always_ff @(posedge slot_clock[slot] or negedge rst_n) begin
        if (!rst_n) begin
          sum_held <= 64'd0;
        end else begin
          sum_held <= g_component[axis].accumulator;
        end
      end

      assign slot_sum[slot][axis] = sum_held;
    end

    always_ff @(posedge slot_clock[slot] or negedge rst_n) begin
      if (!rst_n) begin
        overflow_held <= 3'b000;
      end else begin
        overflow_held <= {g_component[2].overflow, g_component[1].overflow, g_component[0].overflow};
      end
    end

    assign slot_overflow[slot] = overflow_held;
  end

  assign beat_taken = rs_valid & rs_ready;

  always_ff @(posedge ck_core or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 1'b0;
    end else if (done) begin
      write_index <= ~write_index;
    end
  end

  always_ff @(posedge ck_core or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= 1'b0;
      beat <= 2'd0;
    end else if (beat_taken && beat == 2'd2) begin
      read_index <= ~read_index;
      beat <= 2'd0;
    end else if (beat_taken) begin
      beat <= beat + 2'd1;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_full
    always_ff @(posedge ck_core or negedge rst_n) begin
      if (!rst_n) begin
        slot_full[slot] <= 1'b0;
      end else if (done && write_index == slot) begin
        slot_full[slot] <= 1'b1;
      end else if (beat_taken && beat == 2'd2 && read_index == slot) begin
        slot_full[slot] <= 1'b0;
      end
    end
  end

  // Oldest slot, three beats
  assign rs_valid = slot_full[read_index];
  assign rs_last = beat == 2'd2;

  always_comb begin
    case (beat)
      2'd0: begin
        rs_data = slot_sum[read_index][0];
        rs_ovf = slot_overflow[read_index][0];
      end
      2'd1: begin
        rs_data = slot_sum[read_index][1];
        rs_ovf = slot_overflow[read_index][1];
      end
      default: begin
        rs_data = slot_sum[read_index][2];
        rs_ovf = slot_overflow[read_index][2];
      end
    endcase
  end

  // The top starts a pass only with a slot free for it
  slot_free_on_write : assert property (@(posedge ck_core) disable iff (!rst_n) done |-> !slot_full[write_index]);

endmodule
