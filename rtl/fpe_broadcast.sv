// Node broadcast from the list buffer to the tiles. The SRAM outputs are
// captured in flops beside each bank, because the macros' clock-to-output
// leaves no time for more. The next stage selects the bank (B1, near the
// SRAMs), and one more stage per arm (B2) drives the tiles, so every tile sees
// the same latency. The B2 stage also tells the target loader when the tiles
// have taken their shadow targets.
module fpe_broadcast (
  input  logic         ck_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_valid,
  input  logic         read_bank,
  input  logic         read_first,
  input  logic         read_last,
  input  logic [207:0] bank0_data,
  input  logic [207:0] bank1_data,
  output logic [1:0]   arm_valid,
  output logic [1:0]   arm_first,
  output logic [1:0]   arm_last,
  output logic [207:0] upper_data,
  output logic [207:0] lower_data,
  output logic         shadow_release
);

  logic         output_valid_q;
  logic         output_bank_q;
  logic         output_first_q;
  logic         output_last_q;
  logic         capture_valid_q;
  logic         capture_bank_q;
  logic         capture_first_q;
  logic         capture_last_q;
  logic [207:0] capture0_q;
  logic [207:0] capture1_q;
  logic         select_valid_q;
  logic         select_first_q;
  logic         select_last_q;
  logic [207:0] select_data_q;
  logic [1:0]   arm_valid_q;
  logic [1:0]   arm_first_q;
  logic [1:0]   arm_last_q;
  logic         shadow_release_q;
  logic         capture0_clock;
  logic         capture1_clock;
  logic         select_clock;

  // Read data on the SRAM outputs
  always_ff @(posedge ck_core or negedge rst_n) begin
    if (!rst_n) begin
      output_valid_q <= 1'b0;
      output_bank_q <= 1'b0;
      output_first_q <= 1'b0;
      output_last_q <= 1'b0;
    end else begin
      output_valid_q <= read_valid;
      output_bank_q <= read_bank;
      output_first_q <= read_valid & read_first;
      output_last_q <= read_valid & read_last;
    end
  end

  // Capture beside each bank
  fpe_clock_gate u_capture0_gate (
    .clk_in  (ck_core),
    .enable  (output_valid_q & ~output_bank_q),
    .scan_en (scan_en),
    .clk_out (capture0_clock)
  );

  always_ff @(posedge capture0_clock) begin
    capture0_q <= bank0_data;
  end

  fpe_clock_gate u_capture1_gate (
    .clk_in  (ck_core),
    .enable  (output_valid_q & output_bank_q),
    .scan_en (scan_en),
    .clk_out (capture1_clock)
  );

  always_ff @(posedge capture1_clock) begin
    capture1_q <= bank1_data;
  end

  always_ff @(posedge ck_core or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
      capture_bank_q <= 1'b0;
      capture_first_q <= 1'b0;
      capture_last_q <= 1'b0;
    end else begin
      capture_valid_q <= output_valid_q;
      capture_bank_q <= output_bank_q;
      capture_first_q <= output_first_q;
      capture_last_q <= output_last_q;
    end
  end

  // B1: bank select
  fpe_clock_gate u_select_gate (
    .clk_in  (ck_core),
    .enable  (capture_valid_q),
    .scan_en (scan_en),
    .clk_out (select_clock)
  );

  always_ff @(posedge select_clock) begin
    select_data_q <= capture_bank_q ? capture1_q : capture0_q;
  end

  always_ff @(posedge ck_core or negedge rst_n) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
      select_first_q <= 1'b0;
      select_last_q <= 1'b0;
    end else begin
      select_valid_q <= capture_valid_q;
      select_first_q <= capture_first_q;
      select_last_q <= capture_last_q;
    end
  end

  // B2: one stage per arm
  for (genvar arm = 0; arm < 2; arm++) begin : g_arm
    logic         arm_clock;
    logic [207:0] arm_data_q;

    fpe_clock_gate u_arm_gate (
      .clk_in  (ck_core),
      .enable  (select_valid_q),
      .scan_en (scan_en),
      .clk_out (arm_clock)
    );

    always_ff @(posedge arm_clock) begin
      arm_data_q <= select_data_q;
    end

    if (arm == 0) begin : g_upper
      assign upper_data = arm_data_q;
    end else begin : g_lower
      assign lower_data = arm_data_q;
    end
  end

  // B2 control, and the release of the shadow targets that the tiles take
  // with the first node of a pass
  always_ff @(posedge ck_core or negedge rst_n) begin
    if (!rst_n) begin
      arm_valid_q <= 2'b00;
      arm_first_q <= 2'b00;
      arm_last_q <= 2'b00;
      shadow_release_q <= 1'b0;
    end else begin
      arm_valid_q <= {2{select_valid_q}};
      arm_first_q <= {2{select_first_q}};
      arm_last_q <= {2{select_last_q}};
      shadow_release_q <= select_valid_q & select_first_q;
    end
  end

  assign arm_valid = arm_valid_q;
  assign arm_first = arm_first_q;
  assign arm_last = arm_last_q;
  assign shadow_release = shadow_release_q;

endmodule
