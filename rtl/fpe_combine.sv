// Force combine a = g*(m*d - w*q), with m = mass + (2.5*(dqd*w))*w. The
// products w*q are formed as soon as w arrives and wait for m*d.
module fpe_combine (
  input  logic         ck_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [22:14] stage_clock,
  input  logic [15:0]  w,
  input  logic [15:0]  g,
  input  logic [47:0]  q,
  input  logic [15:0]  dqd,
  input  logic [15:0]  mass,
  input  logic [47:0]  displacement,
  output logic [47:0]  acceleration
);

  logic [15:0] dqd_w_next;
  logic [15:0] dqd_w;
  logic [15:0] wq_next [3];
  logic [15:0] wq_14 [3];
  logic [15:0] w_14;
  logic [15:0] scaled_next;
  logic [15:0] scaled;
  logic [15:0] w_15;
  logic [15:0] c_next;
  logic [15:0] c;
  logic [23:0] m_aligned_next;
  logic [23:0] m_aligned;
  logic [15:0] m_next;
  logic [15:0] m;
  logic [15:0] md_next [3];
  logic [15:0] md [3];
  logic [47:0] wq_19;
  logic [23:0] f_aligned_next [3];
  logic [23:0] f_aligned [3];
  logic [15:0] f_next [3];
  logic [15:0] f [3];
  logic [15:0] g_21;
  logic [15:0] a_next [3];

  // dqd*w and w*q
  fpe_bf16_mul u_dqd_w (
    .operand_a (dqd),
    .operand_b (w),
    .product   (dqd_w_next)
  );

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    fpe_bf16_mul u_wq (
      .operand_a (w),
      .operand_b (q[16*axis +: 16]),
      .product   (wq_next[axis])
    );

    fpe_bf16_mul u_md (
      .operand_a (m),
      .operand_b (displacement[16*axis +: 16]),
      .product   (md_next[axis])
    );

    fpe_bf16_add_align u_f_align (
      .operand_a (md[axis]),
      .operand_b ({~wq_19[16*axis+15], wq_19[16*axis +: 15]}),
      .aligned   (f_aligned_next[axis])
    );

    fpe_bf16_add_round u_f_round (
      .aligned (f_aligned[axis]),
      .sum     (f_next[axis])
    );

    fpe_bf16_mul u_a (
      .operand_a (g_21),
      .operand_b (f[axis]),
      .product   (a_next[axis])
    );
  end

  always_ff @(posedge stage_clock[14]) begin
    dqd_w <= dqd_w_next;
    wq_14 <= wq_next;
    w_14 <= w;
  end

  // w*q waits for m*d, and g for f
  fpe_delay_line #(
    .WIDTH (48),
    .DEPTH (5)
  ) u_wq_delay (
    .ck_core    (ck_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .last_clock (stage_clock[19]),
    .data_in    ({wq_14[2], wq_14[1], wq_14[0]}),
    .data_out   (wq_19)
  );

  fpe_delay_line #(
    .WIDTH (16),
    .DEPTH (7)
  ) u_g_delay (
    .ck_core    (ck_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .last_clock (stage_clock[21]),
    .data_in    (g),
    .data_out   (g_21)
  );

  // 2.5*(dqd*w)
  fpe_bf16_mul u_scaled (
    .operand_a (16'h4020),
    .operand_b (dqd_w),
    .product   (scaled_next)
  );

  always_ff @(posedge stage_clock[15]) begin
    scaled <= scaled_next;
    w_15 <= w_14;
  end

  // c = (2.5*(dqd*w))*w
  fpe_bf16_mul u_c (
    .operand_a (scaled),
    .operand_b (w_15),
    .product   (c_next)
  );

  always_ff @(posedge stage_clock[16]) begin
    c <= c_next;
  end

  // m = mass + c
  fpe_bf16_add_align u_m_align (
    .operand_a (mass),
    .operand_b (c),
    .aligned   (m_aligned_next)
  );

  always_ff @(posedge stage_clock[17]) begin
    m_aligned <= m_aligned_next;
  end

  fpe_bf16_add_round u_m_round (
    .aligned (m_aligned),
    .sum     (m_next)
  );

  always_ff @(posedge stage_clock[18]) begin
    m <= m_next;
  end

  // m*d
  always_ff @(posedge stage_clock[19]) begin
    md <= md_next;
  end

  // f = m*d - w*q
  always_ff @(posedge stage_clock[20]) begin
    f_aligned <= f_aligned_next;
  end

  always_ff @(posedge stage_clock[21]) begin
    f <= f_next;
  end

  // a = g*f
  always_ff @(posedge stage_clock[22]) begin
    acceleration <= {a_next[2], a_next[1], a_next[0]};
  end

endmodule
