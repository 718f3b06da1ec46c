// Distance, inverse square root and the powers w = rinv^2 and g = rinv^3.
// r2 sums the squares of the displacement and eps2 in three two-stage adds.
// The seed comes from the 32-entry table, and the Newton step follows it
// operation by operation. The seed's square is read from a second table
// beside the seed, because it depends on the table index alone, so the step
// h*s starts in the same stage as the lookup.
module fpe_rsqrt (
  input  logic [14:2] stage_clock,
  input  logic [47:0] displacement,
  input  logic [15:0] eps2,
  output logic [15:0] w,
  output logic [15:0] g
);

  logic [15:0] square_next [3];
  logic [15:0] square [3];
  logic [23:0] xy_aligned_next;
  logic [23:0] xy_aligned;
  logic [15:0] square_z_3;
  logic [15:0] xy_sum_next;
  logic [15:0] xy_sum;
  logic [15:0] square_z_4;
  logic [23:0] xyz_aligned_next;
  logic [23:0] xyz_aligned;
  logic [15:0] xyz_sum_next;
  logic [15:0] xyz_sum;
  logic [23:0] r2_aligned_next;
  logic [23:0] r2_aligned;
  logic [15:0] r2_next;
  logic [15:0] r2;
  logic [7:0]  r2_exponent;
  logic        odd;
  logic [4:0]  seed_index;
  logic [6:0]  seed_fraction;
  logic [6:0]  square_fraction;
  logic [8:0]  seed_exponent_twice;
  logic [15:0] seed_next;
  logic [15:0] half;
  logic [15:0] seed_square;
  logic        result_zero_next;
  logic        result_nan_next;
  logic [15:0] error_next;
  logic [15:0] error;
  logic [15:0] seed_9;
  logic        result_zero_9;
  logic        result_nan_9;
  logic [23:0] correction_aligned_next;
  logic [23:0] correction_aligned;
  logic [15:0] seed_10;
  logic        result_zero_10;
  logic        result_nan_10;
  logic [15:0] correction_next;
  logic [15:0] correction;
  logic [15:0] seed_11;
  logic        result_zero_11;
  logic        result_nan_11;
  logic [15:0] newton;
  logic [15:0] rinv;
  logic [15:0] w_next;
  logic [15:0] rinv_13;
  logic [15:0] g_next;

  // Squares
  for (genvar axis = 0; axis < 3; axis++) begin : g_square
    fpe_bf16_mul u_square (
      .operand_a (displacement[16*axis +: 16]),
      .operand_b (displacement[16*axis +: 16]),
      .product   (square_next[axis])
    );
  end

  always_ff @(posedge stage_clock[2]) begin
    square <= square_next;
  end

  // dx^2 + dy^2
  fpe_bf16_add_align u_xy_align (
    .operand_a (square[0]),
    .operand_b (square[1]),
    .aligned   (xy_aligned_next)
  );

  always_ff @(posedge stage_clock[3]) begin
    xy_aligned <= xy_aligned_next;
    square_z_3 <= square[2];
  end

  fpe_bf16_add_round u_xy_round (
    .aligned (xy_aligned),
    .sum     (xy_sum_next)
  );

  always_ff @(posedge stage_clock[4]) begin
    xy_sum <= xy_sum_next;
    square_z_4 <= square_z_3;
  end

  // + dz^2
  fpe_bf16_add_align u_xyz_align (
    .operand_a (xy_sum),
    .operand_b (square_z_4),
    .aligned   (xyz_aligned_next)
  );

  always_ff @(posedge stage_clock[5]) begin
    xyz_aligned <= xyz_aligned_next;
  end

  fpe_bf16_add_round u_xyz_round (
    .aligned (xyz_aligned),
    .sum     (xyz_sum_next)
  );

  always_ff @(posedge stage_clock[6]) begin
    xyz_sum <= xyz_sum_next;
  end

  // + eps2
  fpe_bf16_add_align u_r2_align (
    .operand_a (xyz_sum),
    .operand_b (eps2),
    .aligned   (r2_aligned_next)
  );

  always_ff @(posedge stage_clock[7]) begin
    r2_aligned <= r2_aligned_next;
  end

  fpe_bf16_add_round u_r2_round (
    .aligned (r2_aligned),
    .sum     (r2_next)
  );

  always_ff @(posedge stage_clock[8]) begin
    r2 <= r2_next;
  end

  // Seed and squared seed tables
  assign r2_exponent = r2[14:7];
  assign odd = ~r2_exponent[0];
  assign seed_index = {odd, r2[6:3]};

  always_comb begin
    case (seed_index)
      5'd0: seed_fraction = 7'h7C;
      5'd1: seed_fraction = 7'h75;
      5'd2: seed_fraction = 7'h6E;
      5'd3: seed_fraction = 7'h68;
      5'd4: seed_fraction = 7'h62;
      5'd5: seed_fraction = 7'h5D;
      5'd6: seed_fraction = 7'h58;
      5'd7: seed_fraction = 7'h53;
      5'd8: seed_fraction = 7'h4F;
      5'd9: seed_fraction = 7'h4B;
      5'd10: seed_fraction = 7'h47;
      5'd11: seed_fraction = 7'h43;
      5'd12: seed_fraction = 7'h40;
      5'd13: seed_fraction = 7'h3D;
      5'd14: seed_fraction = 7'h39;
      5'd15: seed_fraction = 7'h36;
      5'd16: seed_fraction = 7'h32;
      5'd17: seed_fraction = 7'h2D;
      5'd18: seed_fraction = 7'h28;
      5'd19: seed_fraction = 7'h24;
      5'd20: seed_fraction = 7'h20;
      5'd21: seed_fraction = 7'h1C;
      5'd22: seed_fraction = 7'h19;
      5'd23: seed_fraction = 7'h15;
      5'd24: seed_fraction = 7'h12;
      5'd25: seed_fraction = 7'h0F;
      5'd26: seed_fraction = 7'h0D;
      5'd27: seed_fraction = 7'h0A;
      5'd28: seed_fraction = 7'h08;
      5'd29: seed_fraction = 7'h05;
      5'd30: seed_fraction = 7'h03;
      default: seed_fraction = 7'h01;
    endcase
  end

  // Fractions of the seeds squared and rounded as a multiply would
  always_comb begin
    case (seed_index)
      5'd0: square_fraction = 7'h78;
      5'd1: square_fraction = 7'h6A;
      5'd2: square_fraction = 7'h5D;
      5'd3: square_fraction = 7'h52;
      5'd4: square_fraction = 7'h48;
      5'd5: square_fraction = 7'h3F;
      5'd6: square_fraction = 7'h36;
      5'd7: square_fraction = 7'h2E;
      5'd8: square_fraction = 7'h27;
      5'd9: square_fraction = 7'h21;
      5'd10: square_fraction = 7'h1B;
      5'd11: square_fraction = 7'h15;
      5'd12: square_fraction = 7'h10;
      5'd13: square_fraction = 7'h0C;
      5'd14: square_fraction = 7'h06;
      5'd15: square_fraction = 7'h01;
      5'd16: square_fraction = 7'h78;
      5'd17: square_fraction = 7'h6A;
      5'd18: square_fraction = 7'h5C;
      5'd19: square_fraction = 7'h52;
      5'd20: square_fraction = 7'h48;
      5'd21: square_fraction = 7'h3E;
      5'd22: square_fraction = 7'h37;
      5'd23: square_fraction = 7'h2D;
      5'd24: square_fraction = 7'h27;
      5'd25: square_fraction = 7'h20;
      5'd26: square_fraction = 7'h1B;
      5'd27: square_fraction = 7'h15;
      5'd28: square_fraction = 7'h10;
      5'd29: square_fraction = 7'h0A;
      5'd30: square_fraction = 7'h06;
      default: square_fraction = 7'h02;
    endcase
  end

  // Seed exponent 126 - (E - 127 - p)/2, taken as (379 + p - E)/2
  assign seed_exponent_twice = 9'd379 + {8'd0, odd} - {1'b0, r2_exponent};
  assign seed_next = {1'b0, seed_exponent_twice[8:1], seed_fraction};

  // The squared seed's exponent field works out to 253 - E for every entry
  assign seed_square = r2_exponent > 8'd252 ? 16'h0000 : {1'b0, 8'd253 - r2_exponent, square_fraction};

  // h = r2 * 0.5, exact unless it flushes
  assign half = r2_exponent < 8'd2 ? 16'h0000 : {1'b0, r2_exponent - 8'd1, r2[6:0]};

  // Results that bypass the Newton step
  assign result_zero_next = r2_exponent == 8'd0 || (r2 == 16'h7F80);
  assign result_nan_next = ~result_zero_next & (r2[15] | r2_exponent == 8'hFF);

  // e = h * s
  fpe_bf16_mul u_error (
    .operand_a (half),
    .operand_b (seed_square),
    .product   (error_next)
  );

  always_ff @(posedge stage_clock[9]) begin
    error <= error_next;
    seed_9 <= seed_next;
    result_zero_9 <= result_zero_next;
    result_nan_9 <= result_nan_next;
  end

  // t = 1.5 - e
  fpe_bf16_add_align u_correction_align (
    .operand_a (16'h3FC0),
    .operand_b ({~error[15], error[14:0]}),
    .aligned   (correction_aligned_next)
  );

  always_ff @(posedge stage_clock[10]) begin
    correction_aligned <= correction_aligned_next;
    seed_10 <= seed_9;
    result_zero_10 <= result_zero_9;
    result_nan_10 <= result_nan_9;
  end

  fpe_bf16_add_round u_correction_round (
    .aligned (correction_aligned),
    .sum     (correction_next)
  );

  always_ff @(posedge stage_clock[11]) begin
    correction <= correction_next;
    seed_11 <= seed_10;
    result_zero_11 <= result_zero_10;
    result_nan_11 <= result_nan_10;
  end

  // rinv = y0 * t
  fpe_bf16_mul u_newton (
    .operand_a (seed_11),
    .operand_b (correction),
    .product   (newton)
  );

  always_ff @(posedge stage_clock[12]) begin
    if (result_nan_11) begin
      rinv <= 16'h7FC0;
    end else if (result_zero_11) begin
      rinv <= 16'h0000;
    end else begin
      rinv <= newton;
    end
  end

  // w = rinv^2
  fpe_bf16_mul u_w (
    .operand_a (rinv),
    .operand_b (rinv),
    .product   (w_next)
  );

  always_ff @(posedge stage_clock[13]) begin
    w <= w_next;
    rinv_13 <= rinv;
  end

  // g = rinv * w
  fpe_bf16_mul u_g (
    .operand_a (rinv_13),
    .operand_b (w),
    .product   (g_next)
  );

  always_ff @(posedge stage_clock[14]) begin
    g <= g_next;
  end

endmodule
