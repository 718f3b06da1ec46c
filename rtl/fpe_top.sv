// Top partition of the force engine. Node lists fill two SRAM banks, and each
// list is replayed to NUM_TILES tiles once for every pass of up to NUM_TILES
// targets of its group, while the target loader fills the tiles' shadow
// targets for the next pass and the result unloader returns the results in
// target order. The AHB-Lite registers run on ck_fab and reach the core only
// through fpe_cdc.
module fpe_top #(
  localparam int NUM_TILES = 4
) (
  input  logic                   ck_core,
  input  logic                   rst_core_n,
  input  logic                   ck_fab,
  input  logic                   rst_fab_n,
  input  logic                   node_valid,
  output logic                   node_ready,
  input  logic [63:0]            node_data,
  input  logic                   node_last,
  input  logic                   tgt_valid,
  output logic                   tgt_ready,
  input  logic [63:0]            tgt_data,
  input  logic                   tgt_last,
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [63:0]            res_data,
  output logic                   res_ovf,
  output logic                   res_last,
  input  logic                   ahb_hsel,
  input  logic [4:0]             ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [4*NUM_TILES+2:0] scan_in,
  output logic [4*NUM_TILES+2:0] scan_out
);

  localparam int TILE_BITS = $clog2(NUM_TILES);

  logic                       core_rst_n;
  logic                       core_in_reset;
  logic                       core_enable;
  logic [7:0]                 core_scale;
  logic                       ctrl_enable;
  logic [7:0]                 ctrl_scale;
  logic                       config_written;
  logic                       sync_pending;
  logic                       status_busy;
  logic [1:0]                 status_bank0;
  logic [1:0]                 status_bank1;
  logic [8:0]                 status_list_length;
  logic [2:0]                 overflow_event_fab;
  logic                       list_overflow_event_fab;
  logic                       record_valid;
  logic [255:0]               record_data;
  logic                       record_last;
  logic                       record_pop;
  logic                       pass_ready;
  logic [TILE_BITS-1:0]       pass_last_tile;
  logic                       pass_group_last;
  logic                       pass_start;
  logic                       pass_bank;
  logic                       pass_done;
  logic                       bank_release;
  logic                       release_index;
  logic                       replay_active;
  logic                       replay_ending;
  logic [1:0][1:0]            bank_state;
  logic                       read_valid;
  logic                       read_bank;
  logic                       read_first;
  logic                       read_last;
  logic [207:0]               bank0_data;
  logic [207:0]               bank1_data;
  logic [8:0]                 list_length;
  logic                       list_overflow;
  logic [1:0]                 arm_valid;
  logic [1:0]                 arm_first;
  logic [1:0]                 arm_last;
  logic [207:0]               upper_data;
  logic [207:0]               lower_data;
  logic                       shadow_release;
  logic [NUM_TILES-1:0]       tl_valid;
  logic [1:0]                 tl_word;
  logic [31:0]                tl_data;
  wire  [NUM_TILES-1:0]       rs_valid;
  logic [NUM_TILES-1:0]       rs_ready;
  wire  [NUM_TILES-1:0][63:0] rs_data;
  wire  [NUM_TILES-1:0]       rs_last;
  wire  [NUM_TILES-1:0]       rs_ovf;
  wire  [NUM_TILES-1:0][3:0]  tile_scan_out;
  logic [2:0]                 overflow_event;
  logic                       ingest_busy;
  logic                       list_busy;
  logic                       sequencer_busy;
  logic                       loader_busy;
  logic                       unloader_busy;
  logic                       core_busy;

  // Crossings and resets
  fpe_cdc u_cdc (
    .ck_core                 (ck_core),
    .rst_core_n              (rst_core_n),
    .ck_fab                  (ck_fab),
    .rst_fab_n               (rst_fab_n),
    .scan_mode               (scan_mode),
    .core_rst_n              (core_rst_n),
    .core_in_reset           (core_in_reset),
    .ctrl_enable             (ctrl_enable),
    .ctrl_scale              (ctrl_scale),
    .config_written          (config_written),
    .sync_pending            (sync_pending),
    .status_busy             (status_busy),
    .status_bank0            (status_bank0),
    .status_bank1            (status_bank1),
    .status_list_length      (status_list_length),
    .overflow_event_fab      (overflow_event_fab),
    .list_overflow_event_fab (list_overflow_event_fab),
    .core_enable             (core_enable),
    .core_scale              (core_scale),
    .busy                    (core_busy),
    .bank_state              (bank_state),
    .list_length             (list_length),
    .overflow_event          (overflow_event),
    .list_overflow_event     (list_overflow)
  );

  // Registers
  fpe_ahb_regs u_ahb_regs (
    .ck_fab              (ck_fab),
    .rst_fab_n           (rst_fab_n),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ctrl_enable         (ctrl_enable),
    .ctrl_scale          (ctrl_scale),
    .config_written      (config_written),
    .core_in_reset       (core_in_reset),
    .sync_pending        (sync_pending),
    .status_busy         (status_busy),
    .status_bank0        (status_bank0),
    .status_bank1        (status_bank1),
    .status_list_length  (status_list_length),
    .overflow_event      (overflow_event_fab),
    .list_overflow_event (list_overflow_event_fab)
  );

  // Node lists
  fpe_ingest u_ingest (
    .ck_core      (ck_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .enable       (core_enable),
    .node_valid   (node_valid),
    .node_ready   (node_ready),
    .node_data    (node_data),
    .node_last    (node_last),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_last  (record_last),
    .record_pop   (record_pop),
    .busy         (ingest_busy)
  );

  fpe_list_buffer u_list_buffer (
    .ck_core       (ck_core),
    .rst_n         (core_rst_n),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .record_last   (record_last),
    .record_pop    (record_pop),
    .pass_start    (pass_start),
    .pass_bank     (pass_bank),
    .bank_release  (bank_release),
    .release_index (release_index),
    .replay_active (replay_active),
    .replay_ending (replay_ending),
    .bank_state    (bank_state),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_first    (read_first),
    .read_last     (read_last),
    .bank0_data    (bank0_data),
    .bank1_data    (bank1_data),
    .list_length   (list_length),
    .list_overflow (list_overflow),
    .busy          (list_busy)
  );

  fpe_broadcast u_broadcast (
    .ck_core        (ck_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_first     (read_first),
    .read_last      (read_last),
    .bank0_data     (bank0_data),
    .bank1_data     (bank1_data),
    .arm_valid      (arm_valid),
    .arm_first      (arm_first),
    .arm_last       (arm_last),
    .upper_data     (upper_data),
    .lower_data     (lower_data),
    .shadow_release (shadow_release)
  );

  // Passes
  fpe_sequencer u_sequencer (
    .ck_core         (ck_core),
    .rst_n           (core_rst_n),
    .bank_state      (bank_state),
    .replay_active   (replay_active),
    .replay_ending   (replay_ending),
    .pass_ready      (pass_ready),
    .pass_group_last (pass_group_last),
    .pass_done       (pass_done),
    .pass_start      (pass_start),
    .pass_bank       (pass_bank),
    .bank_release    (bank_release),
    .release_index   (release_index),
    .busy            (sequencer_busy)
  );

  fpe_target_loader #(
    .NUM_TILES (NUM_TILES)
  ) u_target_loader (
    .ck_core         (ck_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .enable          (core_enable),
    .scale           (core_scale),
    .tgt_valid       (tgt_valid),
    .tgt_ready       (tgt_ready),
    .tgt_data        (tgt_data),
    .tgt_last        (tgt_last),
    .pass_ready      (pass_ready),
    .pass_last_tile  (pass_last_tile),
    .pass_group_last (pass_group_last),
    .pass_start      (pass_start),
    .shadow_release  (shadow_release),
    .tl_valid        (tl_valid),
    .tl_word         (tl_word),
    .tl_data         (tl_data),
    .busy            (loader_busy)
  );

  fpe_result_unloader #(
    .NUM_TILES (NUM_TILES)
  ) u_result_unloader (
    .ck_core         (ck_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .pass_start      (pass_start),
    .pass_last_tile  (pass_last_tile),
    .pass_group_last (pass_group_last),
    .pass_done       (pass_done),
    .rs_valid        (rs_valid),
    .rs_ready        (rs_ready),
    .rs_data         (rs_data),
    .rs_last         (rs_last),
    .rs_ovf          (rs_ovf),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .res_last        (res_last),
    .res_ovf         (res_ovf),
    .overflow_event  (overflow_event),
    .busy            (unloader_busy)
  );

  assign core_busy = ingest_busy | list_busy | sequencer_busy | loader_busy | unloader_busy;

  // Tiles: 0 and 1 on the upper arm, the others on the lower arm
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
    localparam int ARM = (tile < NUM_TILES / 2) ? 0 : 1;

    logic tile_rst_n;

    fpe_reset_sync #(
      .STAGES (1)
    ) u_tile_reset (
      .clk       (ck_core),
      .rst_in_n  (core_rst_n),
      .scan_mode (scan_mode),
      .rst_out_n (tile_rst_n)
    );

    fpe_tile u_tile (
      .ck_core   (ck_core),
      .rst_n     (tile_rst_n),
      .nd_valid  (arm_valid[ARM]),
      .nd_first  (arm_first[ARM]),
      .nd_last   (arm_last[ARM]),
      .nd_data   (ARM == 0 ? upper_data : lower_data),
      .tl_valid  (tl_valid[tile]),
      .tl_word   (tl_word),
      .tl_data   (tl_data),
      .rs_valid  (rs_valid[tile]),
      .rs_ready  (rs_ready[tile]),
      .rs_data   (rs_data[tile]),
      .rs_last   (rs_last[tile]),
      .rs_ovf    (rs_ovf[tile]),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .scan_in   (scan_in[4*tile +: 4]),
      .scan_out  (tile_scan_out[tile])
    );
  end

  // The top's own chains are stitched after synthesis
  assign scan_out = {3'b000, tile_scan_out};

endmodule
