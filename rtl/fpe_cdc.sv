// Every crossing between ck_fab and ck_core. CTRL and SCALE go to the core as
// one snapshot with a request toggle that the core acknowledges, the core's
// status returns by a second handshake that the core repeats continuously,
// and overflow events return as toggles. The core's reset joins both reset
// ports, and ck_fab sees it through a reset synchronizer one flop shorter than
// the toggle synchronizers, so the indication is raised before any toggle of
// a core reset arrives and has fallen before any later toggle does.
module fpe_cdc (
  input  logic            ck_core,
  input  logic            rst_core_n,
  input  logic            ck_fab,
  input  logic            rst_fab_n,
  input  logic            scan_mode,
  output logic            core_rst_n,
  output logic            core_in_reset,
  input  logic            ctrl_enable,
  input  logic [7:0]      ctrl_scale,
  input  logic            config_written,
  output logic            sync_pending,
  output logic            status_busy,
  output logic [1:0]      status_bank0,
  output logic [1:0]      status_bank1,
  output logic [8:0]      status_list_length,
  output logic [2:0]      overflow_event_fab,
  output logic            list_overflow_event_fab,
  output logic            core_enable,
  output logic [7:0]      core_scale,
  input  logic            busy,
  input  logic [1:0][1:0] bank_state,
  input  logic [8:0]      list_length,
  input  logic [2:0]      overflow_event,
  input  logic            list_overflow_event
);

  localparam int TOGGLE_STAGES = 3;
  localparam int INDICATOR_STAGES = TOGGLE_STAGES - 1;

  logic        core_running;
  logic        config_request_q;
  logic        config_dirty_q;
  logic [8:0]  config_snapshot_q;
  logic        config_ack_sync;
  logic        config_idle;
  logic        config_launch;
  logic        config_request_sync;
  logic        config_reference_q;
  logic        config_event;
  logic        core_enable_q;
  logic [7:0]  core_scale_q;
  logic        status_request_q;
  logic [13:0] status_snapshot_q;
  logic        status_ack_sync;
  logic        status_request_sync;
  logic        status_reference_q;
  logic        status_event;
  logic [13:0] status_copy_q;
  logic [3:0]  overflow_toggle_q;
  logic [3:0]  overflow_sync;
  logic [3:0]  overflow_reference_q;
  logic [3:0]  overflow_event_seen;

  // Resets
  fpe_reset_sync #(
    .STAGES (2)
  ) u_core_reset (
    .clk       (ck_core),
    .rst_in_n  (rst_core_n & rst_fab_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  fpe_reset_sync #(
    .STAGES (INDICATOR_STAGES)
  ) u_core_indicator (
    .clk       (ck_fab),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_running)
  );

  assign core_in_reset = ~core_running;

  // The reference flops below have no reset. Each follows its synchronizer in
  // every cycle, also while either domain is in reset, and an event counts
  // only while neither is, so a reset raises no event.

  // CTRL and SCALE snapshot, ck_fab side
  fpe_sync #(
    .STAGES (TOGGLE_STAGES)
  ) u_config_ack_sync (
    .clk (ck_fab),
    .d   (config_reference_q),
    .q   (config_ack_sync)
  );

  assign config_idle = config_request_q == config_ack_sync;
  assign config_launch = config_dirty_q & config_idle & ~core_in_reset;
  assign sync_pending = config_dirty_q | ~config_idle;

  always_ff @(posedge ck_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      config_request_q <= 1'b0;
      config_dirty_q <= 1'b0;
      config_snapshot_q <= 9'd0;
    end else begin
      config_dirty_q <= config_written | (config_dirty_q & ~config_launch);
      if (config_launch) begin
        config_request_q <= ~config_request_q;
        config_snapshot_q <= {ctrl_enable, ctrl_scale};
      end
    end
  end

  // CTRL and SCALE snapshot, ck_core side
  fpe_sync #(
    .STAGES (TOGGLE_STAGES)
  ) u_config_request_sync (
    .clk (ck_core),
    .d   (config_request_q),
    .q   (config_request_sync)
  );

  always_ff @(posedge ck_core) begin
    config_reference_q <= config_request_sync;
  end

  assign config_event = config_request_sync ^ config_reference_q;

  always_ff @(posedge ck_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_enable_q <= 1'b0;
      core_scale_q <= 8'd0;
    end else if (config_event) begin
      core_enable_q <= config_snapshot_q[8];
      core_scale_q <= config_snapshot_q[7:0];
    end
  end

  assign core_enable = core_enable_q;
  assign core_scale = core_scale_q;

  // Status snapshot, ck_core side
  fpe_sync #(
    .STAGES (TOGGLE_STAGES)
  ) u_status_ack_sync (
    .clk (ck_core),
    .d   (status_reference_q),
    .q   (status_ack_sync)
  );

  always_ff @(posedge ck_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_request_q <= 1'b0;
      status_snapshot_q <= 14'd0;
    end else if (status_request_q == status_ack_sync) begin
      status_request_q <= ~status_request_q;
      status_snapshot_q <= {busy, bank_state, list_length};
    end
  end

  // Status snapshot, ck_fab side
  fpe_sync #(
    .STAGES (TOGGLE_STAGES)
  ) u_status_request_sync (
    .clk (ck_fab),
    .d   (status_request_q),
    .q   (status_request_sync)
  );

  always_ff @(posedge ck_fab) begin
    status_reference_q <= status_request_sync;
  end

  assign status_event = (status_request_sync ^ status_reference_q) & ~core_in_reset;

  always_ff @(posedge ck_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      status_copy_q <= 14'd0;
    end else if (core_in_reset) begin
      status_copy_q <= 14'd0;
    end else if (status_event) begin
      status_copy_q <= status_snapshot_q;
    end
  end

  assign status_busy = status_copy_q[13];
  assign status_bank1 = status_copy_q[12:11];
  assign status_bank0 = status_copy_q[10:9];
  assign status_list_length = status_copy_q[8:0];

  // Overflow toggles
  always_ff @(posedge ck_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_toggle_q <= 4'd0;
    end else begin
      overflow_toggle_q <= overflow_toggle_q ^ {list_overflow_event, overflow_event};
    end
  end

  for (genvar flag = 0; flag < 4; flag++) begin : g_overflow
    fpe_sync #(
      .STAGES (TOGGLE_STAGES)
    ) u_sync (
      .clk (ck_fab),
      .d   (overflow_toggle_q[flag]),
      .q   (overflow_sync[flag])
    );
  end

  always_ff @(posedge ck_fab) begin
    overflow_reference_q <= overflow_sync;
  end

  assign overflow_event_seen = (overflow_sync ^ overflow_reference_q) & {4{~core_in_reset}};
  assign overflow_event_fab = overflow_event_seen[2:0];
  assign list_overflow_event_fab = overflow_event_seen[3];

endmodule
