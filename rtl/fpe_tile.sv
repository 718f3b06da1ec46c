// Force-pipeline tile: one node a cycle against the tile's own target. Each
// stage register group is clocked through a gate opened by the valid bit of
// the stage before it. Operands that only wait for their stage stand in
// delay lines whose entries are written once a cycle (fpe_delay_line). Nodes of a pass whose target was never loaded do not
// enter the pipeline.
module fpe_tile (
  input  logic         ck_core,
  input  logic         rst_n,
  input  logic         nd_valid,
  input  logic         nd_first,
  input  logic         nd_last,
  input  logic [207:0] nd_data,
  input  logic         tl_valid,
  input  logic [1:0]   tl_word,
  input  logic [31:0]  tl_data,
  output logic         rs_valid,
  input  logic         rs_ready,
  output logic [63:0]  rs_data,
  output logic         rs_last,
  output logic         rs_ovf,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int LAST_STAGE = 24;

  logic                  node_accept;
  logic [LAST_STAGE:0]   stage_enable;
  logic [LAST_STAGE:0]   stage_clock;
  logic [LAST_STAGE-1:0] valid;
  logic [LAST_STAGE-1:0] first;
  logic [LAST_STAGE-1:0] last;
  logic [LAST_STAGE-1:0] valid_next;
  logic [LAST_STAGE-1:0] first_next;
  logic [LAST_STAGE-1:0] last_next;
  logic                  control_clock;
  logic [95:0]           node_position;
  logic [79:0]           quadrupole;
  logic [15:0]           mass_0;
  logic [15:0]           mass_16;
  logic [15:0]           eps2_0;
  logic [15:0]           eps2_6;
  logic [47:0]           displacement_1;
  logic [47:0]           displacement_2;
  logic [47:0]           displacement_8;
  logic [47:0]           displacement_18;
  logic [95:0]           target_position;
  logic [15:0]           w;
  logic [15:0]           g;
  logic [47:0]           q;
  logic [15:0]           dqd;
  logic [47:0]           acceleration;

  // Chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // Stage clocks
  assign stage_enable = {valid, node_accept};

  for (genvar stage = 0; stage <= LAST_STAGE; stage++) begin : g_stage_gate
    fpe_clock_gate u_gate (
      .clk_in  (ck_core),
      .enable  (stage_enable[stage]),
      .scan_en (scan_en),
      .clk_out (stage_clock[stage])
    );
  end

  // Valid, first and last
  // The three shift registers are clocked only on cycles where a bit would
  // change. On the sustained workload valid is all ones and first and last
  // are all zeros on most cycles.
  assign valid_next = {valid[LAST_STAGE-2:0], node_accept};
  assign first_next = {first[LAST_STAGE-2:0], nd_first};
  assign last_next = {last[LAST_STAGE-2:0], nd_last};

  fpe_clock_gate u_control_gate (
    .clk_in  (ck_core),
    .enable  ({valid_next, first_next, last_next} != {valid, first, last}),
    .scan_en (scan_en),
    .clk_out (control_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
      last <= '0;
    end else begin
      valid <= valid_next;
      first <= first_next;
      last <= last_next;
    end
  end

  // Node input register
  always_ff @(posedge stage_clock[0]) begin
    node_position <= nd_data[95:0];
    mass_0 <= nd_data[111:96];
    quadrupole <= nd_data[191:112];
    eps2_0 <= nd_data[207:192];
  end

  // Operands that wait for their stage
  fpe_delay_line #(
    .WIDTH (16),
    .DEPTH (16)
  ) u_mass_delay (
    .ck_core    (ck_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .last_clock (stage_clock[16]),
    .data_in    (mass_0),
    .data_out   (mass_16)
  );

  fpe_delay_line #(
    .WIDTH (16),
    .DEPTH (6)
  ) u_eps2_delay (
    .ck_core    (ck_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .last_clock (stage_clock[6]),
    .data_in    (eps2_0),
    .data_out   (eps2_6)
  );

  fpe_delay_line #(
    .WIDTH (48),
    .DEPTH (1)
  ) u_displacement_delay_2 (
    .ck_core    (ck_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .last_clock (stage_clock[2]),
    .data_in    (displacement_1),
    .data_out   (displacement_2)
  );

  fpe_delay_line #(
    .WIDTH (48),
    .DEPTH (6)
  ) u_displacement_delay_8 (
    .ck_core    (ck_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .last_clock (stage_clock[8]),
    .data_in    (displacement_2),
    .data_out   (displacement_8)
  );

  fpe_delay_line #(
    .WIDTH (48),
    .DEPTH (10)
  ) u_displacement_delay_18 (
    .ck_core    (ck_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .last_clock (stage_clock[18]),
    .data_in    (displacement_8),
    .data_out   (displacement_18)
  );

  // Units
  fpe_displace u_displace (
    .stage_clock     (stage_clock[1]),
    .node_position   (node_position),
    .target_position (target_position),
    .displacement    (displacement_1)
  );

  fpe_rsqrt u_rsqrt (
    .stage_clock  (stage_clock[14:2]),
    .displacement (displacement_1),
    .eps2         (eps2_6),
    .w            (w),
    .g            (g)
  );

  fpe_quad u_quad (
    .ck_core          (ck_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .stage_clock      (stage_clock[13:1]),
    .quadrupole       (quadrupole),
    .displacement_xy  (displacement_1[31:0]),
    .displacement_z_2 (displacement_2[47:32]),
    .displacement_8   (displacement_8),
    .q                (q),
    .dqd              (dqd)
  );

  fpe_combine u_combine (
    .ck_core      (ck_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .stage_clock  (stage_clock[22:14]),
    .w            (w),
    .g            (g),
    .q            (q),
    .dqd          (dqd),
    .mass         (mass_16),
    .displacement (displacement_18),
    .acceleration (acceleration)
  );

  fpe_accum u_accum (
    .ck_core         (ck_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tl_valid        (tl_valid),
    .tl_word         (tl_word),
    .tl_data         (tl_data),
    .nd_valid        (nd_valid),
    .nd_first        (nd_first),
    .node_accept     (node_accept),
    .target_position (target_position),
    .stage_clock     (stage_clock[24:23]),
    .valid_22        (valid[22]),
    .first_22        (first[22]),
    .valid_23        (valid[23]),
    .first_23        (first[23]),
    .last_23         (last[23]),
    .acceleration    (acceleration),
    .rs_valid        (rs_valid),
    .rs_ready        (rs_ready),
    .rs_data         (rs_data),
    .rs_last         (rs_last),
    .rs_ovf          (rs_ovf)
  );

endmodule
