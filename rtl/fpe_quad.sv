// Quadrupole contraction q = Q*d and dqd = d*q, beside the distance path so
// that only q and dqd travel on. q_zz = -(q_xx + q_yy) is summed while the
// displacement converts. The third product of each row is formed one stage
// after the first two, once q_zz and dz are both in hand.
module fpe_quad (
  input  logic        ck_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [13:1] stage_clock,
  input  logic [79:0] quadrupole,
  input  logic [31:0] displacement_xy,
  input  logic [15:0] displacement_z_2,
  input  logic [47:0] displacement_8,
  output logic [47:0] q,
  output logic [15:0] dqd
);

  logic [23:0] zz_aligned_next;
  logic [23:0] zz_aligned;
  logic [79:0] quadrupole_1;
  logic [15:0] q_xx;
  logic [15:0] q_xy;
  logic [15:0] q_xz;
  logic [15:0] q_yy;
  logic [15:0] q_yz;
  logic [15:0] zz_sum;
  logic [15:0] q_zz;
  logic [15:0] q_xz_2;
  logic [15:0] q_yz_2;
  logic [15:0] first_next [3];
  logic [15:0] second_next [3];
  logic [15:0] first_product [3];
  logic [15:0] second_product [3];
  logic [15:0] third_coefficient [3];
  logic [15:0] third_next [3];
  logic [15:0] third_3 [3];
  logic [15:0] third_4 [3];
  logic [23:0] pair_aligned_next [3];
  logic [23:0] pair_aligned [3];
  logic [15:0] pair_sum_next [3];
  logic [15:0] pair_sum [3];
  logic [23:0] row_aligned_next [3];
  logic [23:0] row_aligned [3];
  logic [15:0] row_sum_next [3];
  logic [15:0] q_6 [3];
  logic [15:0] q_7 [3];
  logic [15:0] q_8 [3];
  logic [15:0] dq_next [3];
  logic [15:0] dq [3];
  logic [23:0] dq_xy_aligned_next;
  logic [23:0] dq_xy_aligned;
  logic [15:0] dq_z_10;
  logic [15:0] dq_xy_sum_next;
  logic [15:0] dq_xy_sum;
  logic [15:0] dq_z_11;
  logic [23:0] dqd_aligned_next;
  logic [23:0] dqd_aligned;
  logic [15:0] dqd_next;

  // q_xx + q_yy
  fpe_bf16_add_align u_zz_align (
    .operand_a (quadrupole[15:0]),
    .operand_b (quadrupole[63:48]),
    .aligned   (zz_aligned_next)
  );

  always_ff @(posedge stage_clock[1]) begin
    zz_aligned <= zz_aligned_next;
    quadrupole_1 <= quadrupole;
  end

  assign q_xx = quadrupole_1[15:0];
  assign q_xy = quadrupole_1[31:16];
  assign q_xz = quadrupole_1[47:32];
  assign q_yy = quadrupole_1[63:48];
  assign q_yz = quadrupole_1[79:64];

  fpe_bf16_add_round u_zz_round (
    .aligned (zz_aligned),
    .sum     (zz_sum)
  );

  // First two products of each row
  fpe_bf16_mul u_first_x (
    .operand_a (q_xx),
    .operand_b (displacement_xy[15:0]),
    .product   (first_next[0])
  );

  fpe_bf16_mul u_second_x (
    .operand_a (q_xy),
    .operand_b (displacement_xy[31:16]),
    .product   (second_next[0])
  );

  fpe_bf16_mul u_first_y (
    .operand_a (q_xy),
    .operand_b (displacement_xy[15:0]),
    .product   (first_next[1])
  );

  fpe_bf16_mul u_second_y (
    .operand_a (q_yy),
    .operand_b (displacement_xy[31:16]),
    .product   (second_next[1])
  );

  fpe_bf16_mul u_first_z (
    .operand_a (q_xz),
    .operand_b (displacement_xy[15:0]),
    .product   (first_next[2])
  );

  fpe_bf16_mul u_second_z (
    .operand_a (q_yz),
    .operand_b (displacement_xy[31:16]),
    .product   (second_next[2])
  );

  always_ff @(posedge stage_clock[2]) begin
    first_product <= first_next;
    second_product <= second_next;
    q_zz <= {~zz_sum[15], zz_sum[14:0]};
    q_xz_2 <= q_xz;
    q_yz_2 <= q_yz;
  end

  // Third products
  assign third_coefficient[0] = q_xz_2;
  assign third_coefficient[1] = q_yz_2;
  assign third_coefficient[2] = q_zz;

  for (genvar row = 0; row < 3; row++) begin : g_row
    fpe_bf16_mul u_third (
      .operand_a (third_coefficient[row]),
      .operand_b (displacement_z_2),
      .product   (third_next[row])
    );

    fpe_bf16_add_align u_pair_align (
      .operand_a (first_product[row]),
      .operand_b (second_product[row]),
      .aligned   (pair_aligned_next[row])
    );

    fpe_bf16_add_round u_pair_round (
      .aligned (pair_aligned[row]),
      .sum     (pair_sum_next[row])
    );

    fpe_bf16_add_align u_row_align (
      .operand_a (pair_sum[row]),
      .operand_b (third_4[row]),
      .aligned   (row_aligned_next[row])
    );

    fpe_bf16_add_round u_row_round (
      .aligned (row_aligned[row]),
      .sum     (row_sum_next[row])
    );

    fpe_bf16_mul u_dq (
      .operand_a (displacement_8[16*row +: 16]),
      .operand_b (q_8[row]),
      .product   (dq_next[row])
    );
  end

  // Row sums
  always_ff @(posedge stage_clock[3]) begin
    pair_aligned <= pair_aligned_next;
    third_3 <= third_next;
  end

  always_ff @(posedge stage_clock[4]) begin
    pair_sum <= pair_sum_next;
    third_4 <= third_3;
  end

  always_ff @(posedge stage_clock[5]) begin
    row_aligned <= row_aligned_next;
  end

  always_ff @(posedge stage_clock[6]) begin
    q_6 <= row_sum_next;
  end

  // Wait for the distance path
  always_ff @(posedge stage_clock[7]) begin
    q_7 <= q_6;
  end

  always_ff @(posedge stage_clock[8]) begin
    q_8 <= q_7;
  end

  // d*q
  always_ff @(posedge stage_clock[9]) begin
    dq <= dq_next;
  end

  // q waits five stages more, to leave with dqd
  fpe_delay_line #(
    .WIDTH (48),
    .DEPTH (5)
  ) u_q_delay (
    .ck_core    (ck_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .last_clock (stage_clock[13]),
    .data_in    ({q_8[2], q_8[1], q_8[0]}),
    .data_out   (q)
  );

  fpe_bf16_add_align u_dq_xy_align (
    .operand_a (dq[0]),
    .operand_b (dq[1]),
    .aligned   (dq_xy_aligned_next)
  );

  always_ff @(posedge stage_clock[10]) begin
    dq_xy_aligned <= dq_xy_aligned_next;
    dq_z_10 <= dq[2];
  end

  fpe_bf16_add_round u_dq_xy_round (
    .aligned (dq_xy_aligned),
    .sum     (dq_xy_sum_next)
  );

  always_ff @(posedge stage_clock[11]) begin
    dq_xy_sum <= dq_xy_sum_next;
    dq_z_11 <= dq_z_10;
  end

  fpe_bf16_add_align u_dqd_align (
    .operand_a (dq_xy_sum),
    .operand_b (dq_z_11),
    .aligned   (dqd_aligned_next)
  );

  always_ff @(posedge stage_clock[12]) begin
    dqd_aligned <= dqd_aligned_next;
  end

  fpe_bf16_add_round u_dqd_round (
    .aligned (dqd_aligned),
    .sum     (dqd_next)
  );

  always_ff @(posedge stage_clock[13]) begin
    dqd <= dqd_next;
  end

endmodule
