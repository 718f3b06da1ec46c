// Self-checking top-level testbench of the engine, written from the specification.
module fpe_tb;

  import fpe_model_pkg::*;
  import fpe_tb_pkg::*;

  localparam int NUM_TILES = 4;
  localparam int LIST_LIMIT = 256;
  localparam int FAB_PERIOD_PS = 10000;

  // Run settings
  string test_name;
  int unsigned seed;
  real period_ns;
  real fab_phase_ns;
  int error_count = 0;
  longint checks_done = 0;

  // Clocks and resets
  logic ck_core = 1'b0;
  logic ck_fab = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic clocks_stopped = 1'b0;
  logic reset_checks_on = 1'b0;
  longint core_cycle = 0;
  longint fab_cycle = 0;

  // Streams
  logic node_valid = 1'b0;
  logic [63:0] node_data = '0;
  logic node_last = 1'b0;
  wire node_ready;
  logic tgt_valid = 1'b0;
  logic [63:0] tgt_data = '0;
  logic tgt_last = 1'b0;
  wire tgt_ready;
  wire res_valid;
  logic res_ready = 1'b0;
  wire [63:0] res_data;
  wire res_last;
  wire res_ovf;

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [4:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = HSIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic other_slave_wait = 1'b0;

  // Scan, held off. In RTL runs with FPE_SYNC_JITTER, scan_in[18] turns the
  // synchronizers' jitter model on and scan_in[17:0] seeds it. The RTL reads
  // no scan_in bit, and a netlist's chains ignore it while scan_en is low.
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [18:0] scan_in = '0;
  int unsigned sync_jitter_seed;
  wire [18:0] scan_out;

  // A single slave: the bus ready is its own, unless another slave's wait is simulated
  assign ahb_hready = ahb_hreadyout & ~other_slave_wait;

  fpe_top dut (
    .ck_core(ck_core),
    .rst_core_n(rst_core_n),
    .ck_fab(ck_fab),
    .rst_fab_n(rst_fab_n),
    .node_valid(node_valid),
    .node_ready(node_ready),
    .node_data(node_data),
    .node_last(node_last),
    .tgt_valid(tgt_valid),
    .tgt_ready(tgt_ready),
    .tgt_data(tgt_data),
    .tgt_last(tgt_last),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .res_ovf(res_ovf),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: stopping after %0d failures", error_count);
      $error("bench failures");
      $finish;
    end
  endfunction

  function automatic void expect_equal(string what, logic [63:0] got, logic [63:0] expected);
    checks_done++;
    if (got !== expected) begin
      fail($sformatf("%s: read %h, expected %h", what, got, expected));
    end
  endfunction

  // ------------------------------------------------------------------
  // Clocks
  //
  // A stopped clock finishes its high phase and stays low. Its edges keep
  // their places, so both clocks restart in the same phase.

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.5;
    end
    forever begin
      #(period_ns / 2.0);
      if (ck_core || !clocks_stopped) begin
        ck_core = ~ck_core;
      end
    end
  end

  initial begin
    if (!$value$plusargs("fab_phase_ns=%f", fab_phase_ns)) begin
      fab_phase_ns = 1.3;
    end
    #(fab_phase_ns);
    forever begin
      if (ck_fab || !clocks_stopped) begin
        ck_fab = ~ck_fab;
      end
      #5.0;
    end
  end

  // First rising edge of ck_fab after a time
  function automatic realtime fab_edge_after(realtime time_ns);
    longint edges;
    edges = longint'($floor((time_ns - fab_phase_ns) / real'(FAB_PERIOD_PS / 1000))) + 1;
    return fab_phase_ns + real'(edges) * real'(FAB_PERIOD_PS / 1000);
  endfunction

  always @(posedge ck_core) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge ck_fab) begin
    fab_cycle <= fab_cycle + 1;
  end

  // ------------------------------------------------------------------
  // Bench state

  // Node source
  logic [255:0] node_records[$];
  logic node_list_end[$];
  int node_list_size[$];
  int node_beat = 0;
  int node_valid_percent = 100;
  logic node_flush = 1'b0;
  longint node_records_accepted = 0;
  int list_records_accepted = 0;
  int lists_accepted = 0;
  realtime list_first_beat_ns = 0;
  realtime list_last_beat_ns = 0;

  // Target source
  position_t target_queue[$];
  logic target_group_end[$];
  logic target_group_start[$];
  int target_beat = 0;
  int target_valid_percent = 100;
  logic target_flush = 1'b0;
  longint targets_accepted = 0;
  int group_targets_accepted = 0;
  int groups_accepted = 0;
  longint group_start_cycles[$];
  longint stream_beats_accepted = 0;

  // Result sink
  expected_beat_t expected_beats[$];
  int result_ready_percent = 100;
  logic result_hold_low = 1'b0;
  logic result_hold_armed = 1'b0;
  logic result_hold_final = 1'b0;
  logic [65:0] result_held = '0;
  longint result_beats_received = 0;
  longint result_last_cycle = 0;
  realtime result_last_ns = 0;

  // Shortest and longest lag of STATUS and LIST_LEN seen
  real status_lag_limits[2];

  // Pass records for the throughput figure
  longint pass_first_cycle[$];
  int pass_nodes[$];
  int pass_targets[$];

  // Pairing of lists and groups for the model
  logic pairing_needed = 1'b0;
  logic [NODE_BITS-1:0] model_list_nodes[$];
  int model_list_lengths[$];
  position_t model_group_targets[$];
  int model_group_sizes[$];
  logic [7:0] model_group_scales[$];
  int groups_paired = 0;

  // What software expects to read
  logic streams_closed = 1'b1;
  logic enable_register = 1'b0;
  logic [7:0] scale_register = 8'd0;
  logic [2:0] ovf_expected = 3'd0;
  logic [2:0] ovf_uncertain = 3'd0;
  logic list_ovf_expected = 1'b0;
  logic list_ovf_uncertain = 1'b0;
  logic list_len_known = 1'b0;
  int list_len_expected = 0;

  // ------------------------------------------------------------------
  // Port timing
  //
  // Outputs are taken at the falling edge, where they hold the values that
  // the next rising edge will see, and the bench drives its inputs a little
  // after each rising edge. Driving at the edge itself races the design's
  // flops in some simulators.

  localparam real DRIVE_DELAY_NS = 0.2;

  logic core_sample_valid = 1'b0;
  logic node_ready_seen = 1'b0;
  logic tgt_ready_seen = 1'b0;
  logic res_valid_seen = 1'b0;
  logic [63:0] res_data_seen = '0;
  logic res_ovf_seen = 1'b0;
  logic res_last_seen = 1'b0;
  logic ahb_hreadyout_seen = 1'b0;
  logic ahb_hresp_seen = 1'b0;
  logic [31:0] ahb_hrdata_seen = '0;

  always @(negedge ck_core) begin
    core_sample_valid = rst_core_n && rst_fab_n;
    node_ready_seen = node_ready;
    tgt_ready_seen = tgt_ready;
    res_valid_seen = res_valid;
    res_data_seen = res_data;
    res_ovf_seen = res_ovf;
    res_last_seen = res_last;
  end

  always @(negedge ck_fab) begin
    ahb_hreadyout_seen = ahb_hreadyout;
    ahb_hresp_seen = ahb_hresp;
    ahb_hrdata_seen = ahb_hrdata;
  end

  // Generators of the stream and bus processes
  random_source node_random;
  random_source target_random;
  random_source sink_random;
  random_source bus_random;

  // ------------------------------------------------------------------
  // Node source: four beats a record, held until it moves

  always @(posedge ck_core) begin
    if (node_valid && node_ready_seen && core_sample_valid && !node_flush) begin
      stream_beats_accepted++;
      if (node_beat == 0 && list_records_accepted == 0) begin
        list_first_beat_ns = $realtime;
      end
      if (node_beat == 3) begin
        node_beat = 0;
        node_records_accepted++;
        list_records_accepted++;
        if (node_list_end.size() > 0 && node_list_end[0]) begin
          list_last_beat_ns = $realtime;
          lists_accepted++;
          list_records_accepted = 0;
          list_len_known = 1'b1;
          list_len_expected = node_list_size[0] > LIST_LIMIT ? LIST_LIMIT : node_list_size[0];
          if (node_list_size[0] > LIST_LIMIT) begin
            list_ovf_expected = 1'b1;
          end
        end
        if (node_records.size() > 0) begin
          void'(node_records.pop_front());
          void'(node_list_end.pop_front());
          void'(node_list_size.pop_front());
        end
      end else begin
        node_beat++;
      end
    end

    #(DRIVE_DELAY_NS);
    if (node_valid && !(node_ready_seen && core_sample_valid) && !node_flush) begin
      node_valid = 1'b1;
    end else if (node_records.size() > 0 && node_random.percent(node_valid_percent)) begin
      node_flush = 1'b0;
      node_valid = 1'b1;
      node_data = node_records[0][64 * node_beat +: 64];
      node_last = node_beat == 3 ? node_list_end[0] : node_random.one_bit();
    end else begin
      node_flush = 1'b0;
      node_valid = 1'b0;
      node_data = {node_random.word(), node_random.word()};
      node_last = node_random.one_bit();
    end
  end

  // Target source: {pos_y, pos_x} then {reserved, pos_z}

  always @(posedge ck_core) begin
    if (tgt_valid && tgt_ready_seen && core_sample_valid && !target_flush) begin
      stream_beats_accepted++;
      if (target_beat == 0) begin
        if (target_group_start.size() > 0 && target_group_start[0]) begin
          group_start_cycles.push_back(core_cycle);
        end
        target_beat = 1;
      end else begin
        target_beat = 0;
        targets_accepted++;
        group_targets_accepted++;
        if (target_group_end.size() > 0 && target_group_end[0]) begin
          groups_accepted++;
          group_targets_accepted = 0;
        end
        if (target_queue.size() > 0) begin
          void'(target_queue.pop_front());
          void'(target_group_end.pop_front());
          void'(target_group_start.pop_front());
        end
      end
    end

    #(DRIVE_DELAY_NS);
    if (tgt_valid && !(tgt_ready_seen && core_sample_valid) && !target_flush) begin
      tgt_valid = 1'b1;
    end else if (target_queue.size() > 0 && target_random.percent(target_valid_percent)) begin
      target_flush = 1'b0;
      tgt_valid = 1'b1;
      if (target_beat == 0) begin
        tgt_data = {target_queue[0].y, target_queue[0].x};
        tgt_last = target_random.one_bit();
      end else begin
        tgt_data = {target_random.word(), target_queue[0].z};
        tgt_last = target_group_end[0];
      end
    end else begin
      target_flush = 1'b0;
      tgt_valid = 1'b0;
      tgt_data = {target_random.word(), target_random.word()};
      tgt_last = target_random.one_bit();
    end
  end

  // Result sink: every beat against the model

  task automatic receive_beat();
    expected_beat_t beat;
    string names[3];
    names = '{"acc_x", "acc_y", "acc_z"};
    result_beats_received++;
    result_last_cycle = core_cycle;
    if (expected_beats.size() == 0) begin
      fail($sformatf("result beat %h ovf %b last %b with none expected", res_data_seen, res_ovf_seen,
                     res_last_seen));
      return;
    end
    beat = expected_beats.pop_front();
    checks_done++;
    if (res_data_seen !== beat.data || res_ovf_seen !== beat.overflow || res_last_seen !== beat.last) begin
      fail($sformatf("group %0d target %0d %s (%0d nodes): got %h ovf %b last %b, expected %h ovf %b last %b",
                     beat.group, beat.target, names[beat.component], beat.nodes, res_data_seen, res_ovf_seen,
                     res_last_seen, beat.data, beat.overflow, beat.last));
    end
    if (beat.overflow) begin
      ovf_expected[beat.component] = 1'b1;
    end
    if (beat.last) begin
      result_last_ns = $realtime;
    end
    if (beat.component == 0 && beat.target % NUM_TILES == 0) begin
      pass_first_cycle.push_back(core_cycle);
      pass_nodes.push_back(beat.nodes);
      pass_targets.push_back(0);
    end
    if (beat.component == 0 && pass_targets.size() > 0) begin
      pass_targets[pass_targets.size() - 1]++;
    end
  endtask

  always @(posedge ck_core) begin
    if (core_sample_valid && rst_core_n && rst_fab_n) begin
      if (result_hold_armed && (res_valid_seen !== 1'b1 || {res_data_seen, res_ovf_seen, res_last_seen} !== result_held))
      begin
        fail($sformatf("result beat changed before it moved: held %h, now valid %b %h", result_held,
                       res_valid_seen, {res_data_seen, res_ovf_seen, res_last_seen}));
      end
      if (res_valid_seen === 1'b1 && res_ready) begin
        receive_beat();
      end
      result_hold_armed = res_valid_seen === 1'b1 && !res_ready;
      result_held = {res_data_seen, res_ovf_seen, res_last_seen};
    end else begin
      result_hold_armed = 1'b0;
    end
    // The group's last beat can be held at the port on its own. It is seen
    // after the drive delay, when the edge has moved it into the port register.
    #(DRIVE_DELAY_NS);
    res_ready = !result_hold_low && sink_random.percent(result_ready_percent)
                && !(result_hold_final && res_valid === 1'b1 && res_last === 1'b1);
  end

  // Reset, closure and unknown checks on the stream ports

  always @(posedge ck_core) begin
    if ((!rst_core_n || !rst_fab_n) && reset_checks_on) begin
      if (node_ready !== 1'b0 || tgt_ready !== 1'b0 || res_valid !== 1'b0) begin
        fail($sformatf("in reset: node_ready %b tgt_ready %b res_valid %b", node_ready, tgt_ready, res_valid));
      end
    end else if (core_sample_valid) begin
      if ($isunknown({node_ready_seen, tgt_ready_seen, res_valid_seen})) begin
        fail($sformatf("unknown handshake: node_ready %b tgt_ready %b res_valid %b", node_ready_seen,
                       tgt_ready_seen, res_valid_seen));
      end
      if (res_valid_seen === 1'b1 && $isunknown({res_data_seen, res_ovf_seen, res_last_seen})) begin
        fail("unknown result beat");
      end
      if (streams_closed && ((node_valid && node_ready_seen) || (tgt_valid && tgt_ready_seen))) begin
        fail($sformatf("beat accepted after a reset before ENABLE: node %b target %b",
                       node_valid && node_ready_seen, tgt_valid && tgt_ready_seen));
      end
    end
  end

  always @(posedge ck_fab) begin
    if (rst_fab_n && $isunknown({ahb_hreadyout_seen, ahb_hresp_seen})) begin
      fail($sformatf("unknown AHB response: hreadyout %b hresp %b", ahb_hreadyout_seen, ahb_hresp_seen));
    end
  end

  // ------------------------------------------------------------------
  // Lists, groups and their predicted results

  task automatic pair_jobs();
    logic [NODE_BITS-1:0] nodes[$];
    position_t target;
    result_t result;
    expected_beat_t beat;
    int length;
    int size;
    logic [7:0] scale;
    while (model_list_lengths.size() > 0 && model_group_sizes.size() > 0) begin
      length = model_list_lengths.pop_front();
      nodes = {};
      repeat (length) begin
        nodes.push_back(model_list_nodes.pop_front());
      end
      size = model_group_sizes.pop_front();
      scale = model_group_scales.pop_front();
      for (int index = 0; index < size; index++) begin
        target = model_group_targets.pop_front();
        result = target_result(nodes, target, scale);
        beat.group = groups_paired;
        beat.target = index;
        beat.nodes = length;
        beat.last = 1'b0;
        beat.component = 0;
        beat.data = result.x;
        beat.overflow = result.overflow_x;
        expected_beats.push_back(beat);
        beat.component = 1;
        beat.data = result.y;
        beat.overflow = result.overflow_y;
        expected_beats.push_back(beat);
        beat.component = 2;
        beat.data = result.z;
        beat.overflow = result.overflow_z;
        beat.last = index == size - 1;
        expected_beats.push_back(beat);
      end
      groups_paired++;
    end
  endtask

  task automatic send_list(logic [255:0] nodes[$]);
    int kept;
    kept = nodes.size() > LIST_LIMIT ? LIST_LIMIT : nodes.size();
    foreach (nodes[index]) begin
      node_records.push_back(nodes[index]);
      node_list_end.push_back(index == nodes.size() - 1);
      node_list_size.push_back(nodes.size());
      if (index < kept) begin
        model_list_nodes.push_back(nodes[index][NODE_BITS-1:0]);
      end
    end
    model_list_lengths.push_back(kept);
    pairing_needed = 1'b1;
  endtask

  task automatic send_group(position_t targets[$], logic [7:0] scale);
    foreach (targets[index]) begin
      target_queue.push_back(targets[index]);
      target_group_start.push_back(index == 0);
      target_group_end.push_back(index == targets.size() - 1);
      model_group_targets.push_back(targets[index]);
    end
    model_group_sizes.push_back(targets.size());
    model_group_scales.push_back(scale);
    pairing_needed = 1'b1;
  endtask

  // One process predicts, so that the callers stay small
  initial begin
    forever begin
      wait (pairing_needed);
      pairing_needed = 1'b0;
      pair_jobs();
    end
  end

  task automatic send_random_job(int nodes, int targets, int span_units, logic [7:0] scale);
    logic [255:0] list[$];
    position_t group[$];
    repeat (nodes) begin
      list.push_back(random_node(span_units));
    end
    repeat (targets) begin
      group.push_back(random_target(span_units / 8 + 1));
    end
    send_list(list);
    send_group(group, scale);
  endtask

  // Everything in the core is lost at a reset of either domain
  task automatic discard_core_state();
    foreach (expected_beats[index]) begin
      if (expected_beats[index].overflow) begin
        ovf_uncertain[expected_beats[index].component] = 1'b1;
      end
    end
    if (list_records_accepted > 0 || node_records.size() > 0) begin
      list_ovf_uncertain = 1'b1;
    end
    expected_beats.delete();
    node_records.delete();
    node_list_end.delete();
    node_list_size.delete();
    target_queue.delete();
    target_group_end.delete();
    target_group_start.delete();
    model_list_nodes.delete();
    model_list_lengths.delete();
    model_group_targets.delete();
    model_group_sizes.delete();
    model_group_scales.delete();
    node_beat = 0;
    target_beat = 0;
    node_flush = 1'b1;
    target_flush = 1'b1;
    list_records_accepted = 0;
    group_targets_accepted = 0;
    result_hold_armed = 1'b0;
    streams_closed = 1'b1;
    enable_register = 1'b0;
    list_len_known = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // AHB-Lite master: pipelined transfers, zero-wait OKAY and two-cycle ERROR checked

  ahb_reply_t ahb_replies[$];
  realtime ahb_reply_times[$];

  function automatic ahb_request_t ahb_word(logic write, logic [4:0] address, logic [31:0] wdata);
    ahb_request_t request;
    request.select = 1'b1;
    request.trans = HTRANS_NONSEQ;
    request.write = write;
    request.address = address;
    request.size = HSIZE_WORD;
    request.wdata = wdata;
    return request;
  endfunction

  function automatic ahb_request_t ahb_idle();
    ahb_request_t request;
    request = ahb_word(1'b0, 5'h00, 32'd0);
    request.trans = HTRANS_IDLE;
    return request;
  endfunction

  // One process runs every sequence, so that the many callers stay small
  ahb_request_t ahb_batch[$];
  int ahb_batches_requested = 0;
  int ahb_batches_done = 0;

  // Call just after a rising edge of ck_fab: the first address phase starts in this cycle
  task automatic ahb_sequence(ahb_request_t requests[$]);
    ahb_batch = requests;
    ahb_batches_requested++;
    wait (ahb_batches_done == ahb_batches_requested);
  endtask

  task automatic ahb_run(ahb_request_t requests[$]);
    int issued;
    int in_data;
    int waits;
    ahb_reply_t reply;
    logic ready;
    issued = 0;
    in_data = -1;
    waits = 0;
    ahb_replies = {};
    ahb_reply_times = {};
    while (issued < requests.size() || in_data >= 0) begin
      #(DRIVE_DELAY_NS);
      if (issued < requests.size()) begin
        ahb_hsel = requests[issued].select;
        ahb_htrans = requests[issued].trans;
        ahb_hwrite = requests[issued].write;
        ahb_haddr = requests[issued].address;
        ahb_hsize = requests[issued].size;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        ahb_hwrite = 1'b0;
        ahb_haddr = 5'(bus_random.word());
      end
      if (in_data >= 0 && requests[in_data].write) begin
        ahb_hwdata = requests[in_data].wdata;
      end else begin
        ahb_hwdata = bus_random.word();
      end
      @(posedge ck_fab);
      ready = ahb_hreadyout_seen & ~other_slave_wait;
      if (in_data >= 0) begin
        if (ahb_hreadyout_seen === 1'b1) begin
          reply.rdata = ahb_hrdata_seen;
          reply.error = ahb_hresp_seen;
          reply.waits = 8'(waits);
          ahb_replies.push_back(reply);
          ahb_reply_times.push_back($realtime);
          if (ahb_hresp_seen === 1'b1 && waits != 1) begin
            fail($sformatf("ERROR response at %h after %0d wait cycles, expected one", requests[in_data].address,
                           waits));
          end
          if (ahb_hresp_seen === 1'b0 && waits != 0) begin
            fail($sformatf("OKAY response at %h after %0d wait cycles", requests[in_data].address, waits));
          end
          if (!ahb_hresp_seen && !requests[in_data].write && $isunknown(ahb_hrdata_seen)) begin
            fail($sformatf("unknown read data at %h", requests[in_data].address));
          end
          in_data = -1;
          waits = 0;
        end else begin
          waits++;
          if (ahb_hresp_seen !== 1'b1 || waits > 2) begin
            fail($sformatf("wait state at %h (hresp %b, %0d waits)", requests[in_data].address, ahb_hresp_seen,
                           waits));
          end
        end
      end
      if (ready === 1'b1 && issued < requests.size()) begin
        in_data = issued;
        issued++;
      end
    end
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
  endtask

  initial begin
    forever begin
      wait (ahb_batches_requested != ahb_batches_done);
      ahb_run(ahb_batch);
      ahb_batches_done++;
    end
  end

  task automatic register_access(logic write, logic [4:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                                 output logic error);
    ahb_request_t requests[$];
    requests.push_back(ahb_word(write, address, wdata));
    @(posedge ck_fab);
    ahb_sequence(requests);
    rdata = ahb_replies[0].rdata;
    error = ahb_replies[0].error;
  endtask

  task automatic register_write(logic [4:0] address, logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    register_access(1'b1, address, data, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of %h to %h answered ERROR", data, address));
    end
    if (address == REG_CTRL) begin
      enable_register = data[0];
      if (data[0]) begin
        streams_closed = 1'b0;
      end
    end
    if (address == REG_SCALE) begin
      scale_register = data[7:0];
    end
    if (address == REG_OVF) begin
      ovf_expected &= ~data[2:0];
      ovf_uncertain &= ~data[2:0];
    end
    if (address == REG_STATUS && data[STATUS_LIST_OVF]) begin
      list_ovf_expected = 1'b0;
      list_ovf_uncertain = 1'b0;
    end
  endtask

  task automatic register_read(logic [4:0] address, output logic [31:0] data);
    logic error;
    register_access(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of %h answered ERROR", address));
    end
  endtask

  task automatic register_expect(logic [4:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    register_read(address, data);
    expect_equal(what, 64'(data & mask), 64'(value & mask));
  endtask

  // Poll a STATUS bit until it reads the value
  task automatic wait_status(int bit_index, logic value, int limit, string what);
    logic [31:0] data;
    for (int count = 0; count < limit; count++) begin
      register_read(REG_STATUS, data);
      if (data[bit_index] === value) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS bit %0d not %b after %0d reads (STATUS %h)", what, bit_index, value, limit, data));
  endtask

  // SCALE, then ENABLE, and wait for both to reach the core
  task automatic start_engine(logic [7:0] scale);
    register_write(REG_SCALE, {24'(random_word()), scale});
    register_write(REG_CTRL, 32'd1);
    wait_status(STATUS_SYNC_PENDING, 1'b0, 64, "settings transfer after ENABLE");
  endtask

  // Until every queued beat has moved and every expected result arrived
  task automatic wait_drained(longint limit, string what);
    longint start;
    longint progress;
    longint received;
    start = core_cycle;
    progress = core_cycle;
    received = result_beats_received + node_records_accepted + targets_accepted;
    while (expected_beats.size() > 0 || node_records.size() > 0 || target_queue.size() > 0) begin
      @(posedge ck_core);
      if (result_beats_received + node_records_accepted + targets_accepted != received) begin
        received = result_beats_received + node_records_accepted + targets_accepted;
        progress = core_cycle;
      end
      if (core_cycle - progress > limit) begin
        fail($sformatf("%s: no progress for %0d cycles; %0d result beats, %0d records, %0d targets outstanding; node valid %b ready %b, target valid %b ready %b, result valid %b ready %b",
                       what, limit, expected_beats.size(), node_records.size(), target_queue.size(), node_valid,
                       node_ready_seen, tgt_valid, tgt_ready_seen, res_valid_seen, res_ready));
        $display("BENCH lists accepted %0d (record %0d of the next), groups accepted %0d (target %0d of the next), %0d groups paired",
                 lists_accepted, list_records_accepted, groups_accepted, group_targets_accepted, groups_paired);
        return;
      end
    end
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge ck_core);
  endtask

  // Just after a rising edge of ck_fab, where the bench drives
  task automatic fab_edge();
    @(posedge ck_fab);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic wait_fab_cycles(int count);
    repeat (count) @(posedge ck_fab);
  endtask

  // Registers once the engine is idle and the status copies have settled
  task automatic settle_and_check(string what);
    logic [31:0] data;
    wait_fab_cycles(40);
    register_read(REG_STATUS, data);
    expect_equal({what, ": STATUS core, busy, banks, sync"}, 64'(data[6:0]), 64'd0);
    if (!list_ovf_uncertain) begin
      expect_equal({what, ": STATUS.LIST_OVF"}, 64'(data[STATUS_LIST_OVF]), 64'(list_ovf_expected));
    end
    expect_equal({what, ": STATUS reserved bits"}, 64'({data[31:9], data[7]}), 64'd0);
    register_read(REG_OVF, data);
    expect_equal({what, ": OVF"}, 64'(data & ~{29'd0, ovf_uncertain}), 64'({29'd0, ovf_expected & ~ovf_uncertain}));
    register_expect(REG_CTRL, 32'hFFFF_FFFF, {31'd0, enable_register}, {what, ": CTRL"});
    register_expect(REG_SCALE, 32'hFFFF_FFFF, {24'd0, scale_register}, {what, ": SCALE"});
    if (list_len_known) begin
      register_expect(REG_LIST_LEN, 32'hFFFF_FFFF, 32'(list_len_expected), {what, ": LIST_LEN"});
    end
  endtask

  // ------------------------------------------------------------------
  // Resets

  function automatic real reset_length_ns();
    return 16.0 * (period_ns > 10.0 ? period_ns : 10.0);
  endfunction

  // Asserted now, between edges; ck_fab's reset is released at an edge of ck_fab
  task automatic reset_assert(logic core, logic fab);
    // Keep the assertion off the times where the bench drives, because one
    // simulator missed an asynchronous reset asserted in such a time step
    #(0.05);
    if (core) begin
      rst_core_n = 1'b0;
    end
    if (fab) begin
      rst_fab_n = 1'b0;
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      scale_register = 8'd0;
      ovf_expected = 3'd0;
      ovf_uncertain = 3'd0;
      list_ovf_expected = 1'b0;
      list_ovf_uncertain = 1'b0;
    end
    discard_core_state();
  endtask

  task automatic reset_release_core();
    rst_core_n = 1'b1;
  endtask

  // Returns just after the releasing edge, so the caller's next AHB address phase is the first cycle
  task automatic reset_release_fab();
    @(posedge ck_fab);
    #(DRIVE_DELAY_NS);
    rst_fab_n = 1'b1;
  endtask

  task automatic reset_pulse(logic core, logic fab, real length_ns);
    reset_assert(core, fab);
    #(length_ns);
    if (core) begin
      reset_release_core();
    end
    if (fab) begin
      reset_release_fab();
    end
  endtask

  // After a reset: engine out of reset, then ENABLE again
  task automatic wait_core_out_of_reset(string what);
    wait_status(STATUS_CORE_RESET, 1'b0, 40, what);
  endtask

  // Both resets fall just after time zero, so that every asynchronous reset sees an edge
  task automatic power_up();
    #(0.5);
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    repeat (2) @(posedge ck_core);
    reset_checks_on = 1'b1;
    $asserton;
    #(reset_length_ns() + 3.1);
    reset_release_fab();
    register_expect(REG_STATUS, 32'hFFFF_FFFF, 32'd1, "STATUS with the core in reset");
    @(posedge ck_fab);
    #(2.3);
    reset_release_core();
    wait_core_out_of_reset("power-up");
  endtask

  // Power-up from the start state with resets of the minimum length:
  // both together (+start=both), rst_core_n alone (+start=core) or rst_fab_n
  // alone (+start=fab). The other domain then keeps whatever state it started
  // in, so +start=core needs a two-state start.
  task automatic power_up_alone(string start);
    logic core;
    logic fab;
    logic [31:0] data;
    core = start != "fab";
    fab = start != "core";

    // rst_fab_n falls and rises just after edges of ck_fab, rst_core_n alone between them
    @(posedge ck_fab);
    #(fab ? 0.15 : 1.7);
    if (core) begin
      rst_core_n = 1'b0;
    end
    if (fab) begin
      rst_fab_n = 1'b0;
    end
    fork
      begin
        repeat (2) @(posedge ck_core);
        reset_checks_on = 1'b1;
        $asserton;
      end
      if (fab) begin
        #(reset_length_ns() - DRIVE_DELAY_NS);
        @(posedge ck_fab);
        #(DRIVE_DELAY_NS);
      end else begin
        #(reset_length_ns());
      end
      if (!fab) begin
        repeat (3) @(posedge ck_fab);
        register_expect(REG_STATUS, 32'h1, 32'h1, "start: STATUS.CORE_RESET in a core reset alone");
        register_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "start: CTRL in a core reset alone");
      end
    join
    if (fab) begin
      rst_fab_n = 1'b1;
      if (core) begin
        rst_core_n = 1'b1;
      end
    end else begin
      rst_core_n = 1'b1;
    end
    check_core_reset_burst({"start=", start}, 1'b0);

    // Registers: reset values, or those that a core reset keeps
    register_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd0, {"start=", start, ": CTRL"});
    if (fab) begin
      register_expect(REG_SCALE, 32'hFFFF_FFFF, 32'd0, {"start=", start, ": SCALE"});
      register_expect(REG_OVF, 32'hFFFF_FFFF, 32'd0, {"start=", start, ": OVF"});
      register_expect(REG_STATUS, 32'h100, 32'd0, {"start=", start, ": STATUS.LIST_OVF"});
    end else begin
      register_read(REG_SCALE, data);
      expect_equal("start=core: SCALE bits above 7", 64'(data[31:8]), 64'd0);
      scale_register = data[7:0];
      register_read(REG_OVF, data);
      ovf_expected = data[2:0];
      register_read(REG_STATUS, data);
      list_ovf_expected = data[STATUS_LIST_OVF];
      $display("BENCH start=core: SCALE %h, OVF %b and LIST_OVF %b kept from the start state", scale_register,
               ovf_expected, list_ovf_expected);
    end
    watch_flags_steady(60, {"start=", start});
    wait_status(STATUS_SYNC_PENDING, 1'b0, 64, {"start=", start, ": settings handshake idle"});
    wait_fab_cycles(20);
    register_expect(REG_STATUS, 32'h3E, 32'd0, {"start=", start, ": STATUS busy and banks"});
    register_expect(REG_LIST_LEN, 32'hFFFF_FFFF, 32'd0, {"start=", start, ": LIST_LEN"});
    register_write(REG_OVF, 32'd7);
    register_write(REG_STATUS, 32'h100);
    register_expect(REG_OVF, 32'hFFFF_FFFF, 32'd0, {"start=", start, ": OVF cleared"});

    // Closed until ENABLE, then one job
    send_random_job(3, 2, 64, scale_register);
    wait_core_cycles(60);
    if (stream_beats_accepted != 0) begin
      fail({"start=", start, ": beats accepted before ENABLE"});
    end
    register_write(REG_CTRL, 32'd1);
    wait_status(STATUS_SYNC_PENDING, 1'b0, 64, {"start=", start, ": ENABLE"});
    wait_drained(3000, {"start=", start});
    settle_and_check({"start=", start});

    // The run proper starts with clear flags, whatever SCALE the start left
    register_write(REG_OVF, 32'd7);
    register_write(REG_STATUS, 32'h100);
    $display("BENCH start=%s: resets of %0.1f ns, checked", start, reset_length_ns());
  endtask

  // ------------------------------------------------------------------
  // Throughput from the ports
  //
  // The definition counts node broadcasts inside the engine. A pass broadcasts
  // its N nodes on consecutive cycles and its results leave a fixed latency
  // after its last broadcast when the result stream never waits, so the span
  // from the first broadcast to the last equals the span between the first
  // result beats of the first and last passes plus the first pass's N. This
  // holds exactly while res_ready stays high around the first and the last
  // pass; the interactions are the nodes kept times the targets of each pass.

  function automatic real interactions_per_tile_cycle(int first_pass, int last_pass);
    longint interactions;
    longint cycles;
    interactions = 0;
    for (int pass = first_pass; pass <= last_pass; pass++) begin
      interactions += longint'(pass_nodes[pass]) * pass_targets[pass];
    end
    cycles = pass_first_cycle[last_pass] - pass_first_cycle[first_pass] + pass_nodes[first_pass];
    return real'(interactions) / (real'(NUM_TILES) * real'(cycles));
  endfunction

  function automatic void clear_pass_records();
    pass_first_cycle.delete();
    pass_nodes.delete();
    pass_targets.delete();
  endfunction

  // ------------------------------------------------------------------
  // Runs

  // Common scenario pieces

  function automatic logic [255:0] node_at(real x, real y, real z, bf16_t mass, bf16_t eps2);
    position_t position;
    position.x = position_of(x);
    position.y = position_of(y);
    position.z = position_of(z);
    return make_node(position, mass, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, eps2);
  endfunction

  function automatic position_t target_at(real x, real y, real z);
    position_t target;
    target.x = position_of(x);
    target.y = position_of(y);
    target.z = position_of(z);
    return target;
  endfunction

  task automatic send_one(logic [255:0] node, position_t target, logic [7:0] scale);
    logic [255:0] list[$];
    position_t group[$];
    list.push_back(node);
    group.push_back(target);
    send_list(list);
    send_group(group, scale);
  endtask

  // A one-node job whose terms of the given components do not fit at any SCALE above -36
  task automatic send_overflow_job(logic [2:0] components);
    send_one(node_at(components[0] ? 1.0 : 0.0, components[1] ? 1.0 : 0.0, components[2] ? 1.0 : 0.0,
                     make_bf16(1'b0, 100, 7'd0), 16'h0000), target_at(0.0, 0.0, 0.0), scale_register);
  endtask

  // A new SCALE for the groups sent from now on: every queued target has been
  // accepted before the write, and the next group starts after it has arrived
  task automatic set_scale(logic [7:0] scale);
    while (target_queue.size() > 0) begin
      @(posedge ck_core);
    end
    register_write(REG_SCALE, {24'd0, scale});
    wait_status(STATUS_SYNC_PENDING, 1'b0, 64, "SCALE transfer");
  endtask

  task automatic send_long_list_job(int nodes, logic [7:0] scale);
    logic [255:0] list[$];
    position_t group[$];
    repeat (nodes) begin
      list.push_back(random_node(64));
    end
    group.push_back(random_target(8));
    send_list(list);
    send_group(group, scale);
  endtask

  task automatic wait_register_bits(logic [4:0] address, logic [31:0] mask, logic [31:0] value, int limit,
                                    string what);
    logic [31:0] data;
    for (int count = 0; count < limit; count++) begin
      register_read(address, data);
      if ((data & mask) === (value & mask)) begin
        return;
      end
    end
    fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // Waits until the condition's counters pass a point, with a limit
  task automatic wait_results_at_least(longint beats, longint limit, string what);
    longint start;
    start = core_cycle;
    while (result_beats_received < beats) begin
      @(posedge ck_core);
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: only %0d of %0d result beats after %0d cycles", what, result_beats_received, beats,
                       limit));
        return;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Sustained workload: lists of 256, groups of 4 x NUM_TILES, no stall anywhere

  task automatic run_workload();
    real ratio;
    start_engine(8'd36);
    clear_pass_records();
    repeat (3) begin
      send_random_job(LIST_LIMIT, 4 * NUM_TILES, 1024, 8'd36);
    end
    wait_drained(3000, "workload");
    if (pass_first_cycle.size() != 12) begin
      fail($sformatf("workload: %0d passes seen at the result port, expected 12", pass_first_cycle.size()));
    end else begin
      ratio = interactions_per_tile_cycle(0, 11);
      $display("FIGURE interactions_per_tile_cycle %0.4f", ratio);
      $display("FIGURE workload_span_cycles %0d", pass_first_cycle[11] - pass_first_cycle[0] + pass_nodes[0]);
      if (ratio < 1.0) begin
        fail($sformatf("interactions per tile cycle %0.4f below the specification's 1.0", ratio));
      end
    end
    settle_and_check("workload");
  endtask

  // ------------------------------------------------------------------
  // Random lists and groups with stalls on every stream

  task automatic run_random();
    logic [7:0] scale;
    int nodes;
    int targets;
    scale = 8'(random_range(20, 40));
    start_engine(scale);
    for (int job = 0; job < 14; job++) begin
      node_valid_percent = random_range(20, 100);
      target_valid_percent = random_range(20, 100);
      result_ready_percent = random_range(10, 100);
      nodes = random_percent(15) ? random_range(200, 300) : random_range(1, 40);
      targets = random_range(1, 20);
      send_random_job(nodes, targets, random_range(2, 4000), scale);
      if ($test$plusargs("verbose")) begin
        $display("BENCH job %0d: %0d nodes, %0d targets, stalls %0d %0d %0d", job, nodes, targets, node_valid_percent,
                 target_valid_percent, result_ready_percent);
      end
      if (random_percent(30)) begin
        wait_drained(4000, "random");
      end else begin
        wait_core_cycles(random_range(0, 200));
      end
    end
    wait_drained(4000, "random");
    node_valid_percent = 100;
    target_valid_percent = 100;
    result_ready_percent = 100;
    settle_and_check("random");
  endtask

  // ------------------------------------------------------------------
  // Result backpressure in sustained traffic

  task automatic run_backpressure();
    real ratio;
    longint held_with_result;
    start_engine(8'd36);
    clear_pass_records();
    repeat (3) begin
      send_random_job(LIST_LIMIT, 4 * NUM_TILES, 1024, 8'd36);
    end

    // Hold res_ready low from the second pass's first beat
    wait_results_at_least(4 * 3 + 1, 4000, "backpressure start");
    result_hold_low = 1'b1;
    held_with_result = 0;
    repeat (600) begin
      @(posedge ck_core);
      if (res_valid === 1'b1) begin
        held_with_result++;
      end
    end
    result_hold_low = 1'b0;
    if (held_with_result < 300) begin
      fail($sformatf("backpressure: a result waited only %0d cycles", held_with_result));
    end

    wait_drained(3000, "backpressure");
    if (pass_first_cycle.size() != 12) begin
      fail($sformatf("backpressure: %0d passes seen, expected 12", pass_first_cycle.size()));
    end else begin
      ratio = interactions_per_tile_cycle(0, 11);
      $display("FIGURE interactions_per_tile_cycle_backpressure %0.4f", ratio);
      $display("FIGURE backpressure_held_cycles %0d", held_with_result);
    end
    settle_and_check("backpressure");
  endtask

  // ------------------------------------------------------------------
  // SCALE written in mid-group

  task automatic scale_case(logic [7:0] old_scale, logic [7:0] new_scale, int old_targets, string what);
    logic [255:0] list[$];
    position_t group[$];
    int groups_before;

    // Both lists in the banks before the groups
    send_random_job(LIST_LIMIT, old_targets, 64, old_scale);
    repeat (LIST_LIMIT) begin
      list.push_back(random_node(64));
    end
    send_list(list);
    groups_before = groups_accepted;

    // Mid-group: the first target accepted, the group still running
    while (group_targets_accepted == 0 && groups_accepted == groups_before) begin
      @(posedge ck_core);
    end
    wait_core_cycles(40);
    if (groups_accepted != groups_before && old_targets > 2 * NUM_TILES) begin
      fail($sformatf("%s: group ended before SCALE was written", what));
    end
    if (expected_beats.size() < 3 * old_targets) begin
      fail($sformatf("%s: results of the running group already left before SCALE was written", what));
    end
    register_write(REG_SCALE, {24'd0, new_scale});
    wait_status(STATUS_SYNC_PENDING, 1'b0, 64, {what, ": SCALE transfer"});
    if (expected_beats.size() == 0) begin
      fail($sformatf("%s: the running group finished before SYNC_PENDING cleared", what));
    end

    // The next group starts now, with the new value
    repeat (4) begin
      group.push_back(random_target(8));
    end
    send_group(group, new_scale);
    wait_drained(6000, what);
  endtask

  task automatic run_scale();
    start_engine(8'd30);
    scale_case(8'd30, 8'd22, 16, "SCALE in mid-group");
    scale_case(8'd22, 8'd34, 4, "SCALE in the last pass");
    scale_case(8'd34, 8'hF8, 8, "negative SCALE");
    scale_case(8'hF8, 8'd26, 4, "from negative SCALE");
    settle_and_check("scale");
  endtask

  // ------------------------------------------------------------------
  // Overflow flags, OVF and write-1-to-clear

  // Sends a job with every term of the given components out of range and one in range
  task automatic send_flag_group(logic [2:0] components, int targets);
    logic [255:0] list[$];
    position_t group[$];
    list.push_back(node_at(4.0, 4.0, 4.0, make_bf16(1'b0, 0, 7'd0), 16'h0000));
    list.push_back(node_at(components[0] ? 1.0 : 0.0, components[1] ? 1.0 : 0.0, components[2] ? 1.0 : 0.0,
                           make_bf16(1'b0, 40, 7'd0), 16'h0000));
    list.push_back(node_at(-3.0, 2.0, 1.0, make_bf16(1'b0, 1, 7'd0), 16'h3F80));
    repeat (targets) begin
      group.push_back(target_at(0.0, 0.0, 0.0));
    end
    send_list(list);
    send_group(group, scale_register);
  endtask

  // Terms that fit, whose sum wraps past 2^63
  task automatic send_wrap_group();
    logic [255:0] list[$];
    position_t group[$];
    repeat (3) begin
      list.push_back(node_at(1.0, -1.0, 0.0, make_bf16(1'b0, 0, 7'h40), 16'h0000));
    end
    group.push_back(target_at(0.0, 0.0, 0.0));
    send_list(list);
    send_group(group, scale_register);
  endtask

  task automatic run_overflow();
    logic [31:0] data;
    logic jitter_paused;
    start_engine(8'd50);

    // Consecutive groups with every beat flagged
    send_flag_group(3'b111, 6);
    send_flag_group(3'b111, 5);
    wait_drained(4000, "overflow groups");
    wait_register_bits(REG_OVF, 32'hFFFF_FFFF, 32'd7, 64, "OVF after flagged groups");
    register_write(REG_OVF, 32'd1);
    register_expect(REG_OVF, 32'hFFFF_FFFF, 32'd6, "OVF after clearing x");
    register_write(REG_OVF, 32'hFFFF_FFF8);
    register_expect(REG_OVF, 32'hFFFF_FFFF, 32'd6, "OVF after writing zeros to its bits");
    register_write(REG_OVF, 32'd6);
    register_expect(REG_OVF, 32'hFFFF_FFFF, 32'd0, "OVF after clearing y and z");

    // A clean group after a flagged one, and single components
    send_flag_group(3'b000, 4);
    send_flag_group(3'b010, 3);
    send_flag_group(3'b000, 4);
    wait_drained(4000, "mixed groups");
    wait_register_bits(REG_OVF, 32'hFFFF_FFFF, 32'd2, 64, "OVF after a y overflow");
    register_write(REG_OVF, 32'd7);

    // Sum wrap with terms in range at SCALE 63, then a clean group right after it
    set_scale(8'd63);
    send_wrap_group();
    send_flag_group(3'b000, 2);
    send_flag_group(3'b101, 1);
    wait_drained(4000, "wrap");
    wait_register_bits(REG_OVF, 32'hFFFF_FFFF, 32'd7, 64, "OVF after wrap");

    // Clear between two groups while the second runs
    set_scale(8'd40);
    register_write(REG_OVF, 32'd7);
    send_flag_group(3'b001, 4);
    send_random_job(200, 8, 1024, 8'd40);
    send_flag_group(3'b100, 4);
    wait_results_at_least(result_beats_received + 12, 4000, "clear in traffic");
    wait_fab_cycles(30);
    register_write(REG_OVF, 32'd1);
    wait_drained(6000, "clear in traffic");
    wait_register_bits(REG_OVF, 32'hFFFF_FFFF, 32'd4, 64, "OVF keeps the later group's z");
    register_write(REG_OVF, 32'd7);

    // An event in the same cycle as the clear. The trials must repeat, so any
    // synchronizer jitter is paused for them.
    jitter_paused = scan_in[18];
    scan_in[18] = 1'b0;
    if (jitter_paused) begin
      $display("BENCH synchronizer jitter paused for the event race trials");
    end
    event_race(1'b0);
    event_race(1'b1);
    scan_in[18] = jitter_paused;
    settle_and_check("overflow");
  endtask

  // ------------------------------------------------------------------
  // Event against write-1-to-clear in the same ck_fab cycle
  //
  // A trial starts at the same phase of both clocks with the engine idle, so
  // the event reaches the register at the same ck_fab edge each time. A first
  // trial finds the read slot where the event shows, a second how many slots
  // after a write its clear shows; the third puts the clear on the event's
  // edge, where the bit must stay set, and a fourth one edge later, where the
  // clear must win.

  function automatic longint greatest_divisor(longint a, longint b);
    longint remainder;
    while (b != 0) begin
      remainder = a % b;
      a = b;
      b = remainder;
    end
    return a;
  endfunction

  task automatic align_clocks();
    longint period_ps;
    longint pattern_ps;
    longint phase_ps;
    real now_ns;
    period_ps = longint'(period_ns * 1000.0);
    pattern_ps = period_ps / greatest_divisor(period_ps, FAB_PERIOD_PS) * FAB_PERIOD_PS;
    phase_ps = longint'(fab_phase_ns * 1000.0);
    @(posedge ck_fab);
    now_ns = $realtime;
    while ((longint'(now_ns * 1000.0) - phase_ps) % pattern_ps != 0) begin
      @(posedge ck_fab);
      now_ns = $realtime;
    end
  endtask

  task automatic event_trial(logic list_event, int slots, int write_slot, output int first_set, output logic final_bit);
    ahb_request_t requests[$];
    logic [4:0] address;
    int bit_index;
    logic [31:0] data;
    address = list_event ? REG_STATUS : REG_OVF;
    bit_index = list_event ? STATUS_LIST_OVF : 0;
    for (int slot = 0; slot < slots; slot++) begin
      if (slot == write_slot) begin
        requests.push_back(ahb_word(1'b1, address, 32'd1 << bit_index));
      end else begin
        requests.push_back(ahb_word(1'b0, address, 32'd0));
      end
    end

    wait_register_bits(address, 32'd1 << bit_index, 32'd0, 64, "event trial start");
    align_clocks();
    if (list_event) begin
      send_long_list_job(LIST_LIMIT + 1, scale_register);
    end else begin
      send_overflow_job(3'b001);
    end
    ahb_sequence(requests);

    first_set = -1;
    for (int slot = 0; slot < slots; slot++) begin
      if (slot != write_slot && ahb_replies[slot].rdata[bit_index] === 1'b1 && first_set < 0) begin
        first_set = slot;
      end
    end
    wait_drained(4000, "event trial");
    wait_fab_cycles(40);
    register_read(address, data);
    final_bit = data[bit_index];

    // Back to a clear bit for the next trial
    register_write(address, 32'd1 << bit_index);
    wait_fab_cycles(10);
  endtask

  task automatic event_race(logic list_event);
    ahb_request_t requests[$];
    logic [4:0] address;
    int bit_index;
    int slots;
    int event_slot;
    int clear_delay;
    int first_set;
    logic final_bit;
    logic on_edge;
    logic after_edge;
    string name;
    string figure;
    address = list_event ? REG_STATUS : REG_OVF;
    bit_index = list_event ? STATUS_LIST_OVF : 0;
    name = list_event ? "LIST_OVF" : "OVF.x";
    figure = list_event ? "list_ovf" : "ovf";
    slots = list_event ? 1200 : 200;

    // Where the event shows
    event_trial(list_event, slots, -1, event_slot, final_bit);
    if (event_slot < 0 || final_bit !== 1'b1) begin
      fail($sformatf("%s race: the event never showed (slot %0d, final %b)", name, event_slot, final_bit));
      return;
    end

    // How many slots after a write its clear shows
    clear_delay = -1;
    for (int slot = 0; slot < 12; slot++) begin
      requests.push_back(slot == 3 ? ahb_word(1'b1, address, 32'd0) : ahb_word(1'b0, address, 32'd0));
    end
    for (int slot = 0; slot < 12; slot++) begin
      requests.push_back(slot == 3 ? ahb_word(1'b1, address, 32'd1 << bit_index) : ahb_word(1'b0, address, 32'd0));
    end
    if (list_event) begin
      send_long_list_job(LIST_LIMIT + 1, scale_register);
    end else begin
      send_overflow_job(3'b001);
    end
    wait_drained(4000, "clear delay");
    wait_register_bits(address, 32'd1 << bit_index, 32'd1 << bit_index, 64, {name, " set for the clear delay"});
    @(posedge ck_fab);
    ahb_sequence(requests);
    for (int slot = 16; slot < 24; slot++) begin
      if (ahb_replies[slot].rdata[bit_index] === 1'b0 && clear_delay < 0) begin
        clear_delay = slot - 15;
      end
    end
    if (ahb_replies[11].rdata[bit_index] !== 1'b1) begin
      fail($sformatf("%s race: a write of 0 cleared the bit", name));
    end
    if (ahb_replies[14].rdata[bit_index] !== 1'b1 || clear_delay < 1) begin
      fail($sformatf("%s race: write of 1 did not clear the bit (delay %0d)", name, clear_delay));
      return;
    end
    wait_fab_cycles(10);

    // The clear on the event's edge, then one edge later
    event_trial(list_event, slots, event_slot - clear_delay, first_set, on_edge);
    event_trial(list_event, slots, event_slot - clear_delay + 1, first_set, after_edge);
    $display("FIGURE %s_race_event_slot %0d", figure, event_slot);
    $display("FIGURE %s_race_clear_delay %0d", figure, clear_delay);
    if (on_edge !== 1'b1) begin
      fail($sformatf("%s race: a clear in the event's cycle (slot %0d) left the bit clear", name,
                     event_slot - clear_delay));
    end
    if (after_edge !== 1'b0) begin
      fail($sformatf("%s race: a clear one cycle after the event left the bit set; the trials did not repeat", name));
    end
    list_ovf_expected = 1'b0;
    ovf_expected = 3'd0;
  endtask

  // ------------------------------------------------------------------
  // ck_core reset in mid-list and mid-group

  // Release rst_core_n between edges of ck_fab and read STATUS in the first ck_fab cycle after it
  task automatic release_core_with_access(string what, logic settings_pending);
    @(posedge ck_fab);
    #(1.7);
    reset_release_core();
    check_core_reset_burst(what, settings_pending);
  endtask

  // Eight STATUS reads from the first ck_fab cycle after a release of either
  // reset. A read whose data phase ends more than six ck_fab cycles after the
  // release, the sixth and later, must find CORE_RESET clear. A settings write
  // made during the reset keeps SYNC_PENDING set while the core is seen in
  // reset.
  task automatic check_core_reset_burst(string what, logic settings_pending);
    ahb_request_t requests[$];
    repeat (8) begin
      requests.push_back(ahb_word(1'b0, REG_STATUS, 32'd0));
    end
    ahb_sequence(requests);
    if (ahb_replies[0].error !== 1'b0) begin
      fail({what, ": AHB read in the first cycle after the reset answered ERROR"});
    end
    for (int slot = 5; slot < 8; slot++) begin
      if (ahb_replies[slot].rdata[STATUS_CORE_RESET] !== 1'b0) begin
        fail($sformatf("%s: STATUS.CORE_RESET still 1 in read %0d after the release", what, slot + 1));
        break;
      end
    end
    for (int slot = 0; slot < 8; slot++) begin
      checks_done++;
      if (settings_pending && ahb_replies[slot].rdata[STATUS_CORE_RESET] === 1'b1
          && ahb_replies[slot].rdata[STATUS_SYNC_PENDING] !== 1'b1) begin
        fail($sformatf("%s: SYNC_PENDING clear in read %0d with the core still in reset", what, slot + 1));
        break;
      end
    end
  endtask

  // The streams offer beats from the release on and must stay closed until ENABLE
  task automatic check_closed_after_reset(string what);
    longint nodes_before;
    longint targets_before;
    nodes_before = node_records_accepted;
    targets_before = targets_accepted;
    wait_core_out_of_reset(what);
    register_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd0, {what, ": CTRL.ENABLE cleared"});
    wait_core_cycles(60);
    if (node_valid !== 1'b1 || tgt_valid !== 1'b1) begin
      fail({what, ": bench sources idle after the reset"});
    end
    if (node_records_accepted != nodes_before || targets_accepted != targets_before) begin
      fail({what, ": beats accepted before ENABLE"});
    end
  endtask

  task automatic run_core_reset();
    int records_at_reset;
    int targets_at_reset;
    start_engine(8'd30);

    // An overflow toggle at 1 with OVF cleared, and LIST_OVF left set
    send_overflow_job(3'b001);
    send_long_list_job(LIST_LIMIT + 4, 8'd30);
    wait_drained(4000, "before core reset");
    wait_register_bits(REG_OVF, 32'hFFFF_FFFF, 32'd1, 64, "OVF before core reset");
    wait_register_bits(REG_STATUS, 32'h100, 32'h100, 64, "LIST_OVF before core reset");
    register_write(REG_OVF, 32'd1);

    // Mid-list and with results in flight
    send_random_job(LIST_LIMIT, 4 * NUM_TILES, 512, 8'd30);
    send_random_job(LIST_LIMIT, 4 * NUM_TILES, 512, 8'd30);
    wait_results_at_least(result_beats_received + 6, 4000, "core reset 1");
    while (list_records_accepted < 20) begin
      @(posedge ck_core);
    end
    records_at_reset = list_records_accepted;
    targets_at_reset = group_targets_accepted;
    #(0.9);
    reset_assert(1'b1, 1'b0);
    $display("BENCH core reset in list at record %0d, group at target %0d", records_at_reset, targets_at_reset);
    fork
      #(reset_length_ns());
      register_expect(REG_STATUS, 32'h1, 32'h1, "STATUS.CORE_RESET during a core reset");
    join

    // New work offered from the first cycle after the release
    send_random_job(40, 6, 512, 8'd30);
    send_random_job(LIST_LIMIT, 8, 512, 8'd30);
    release_core_with_access("core reset 1", 1'b0);
    check_closed_after_reset("core reset 1");
    register_expect(REG_SCALE, 32'hFFFF_FFFF, 32'd30, "SCALE kept over a core reset");
    register_expect(REG_OVF, 32'hFFFF_FFFF, 32'd0, "OVF stays clear over a core reset");
    register_expect(REG_STATUS, 32'h100, 32'h100, "LIST_OVF kept over a core reset");
    register_write(REG_CTRL, 32'd1);
    wait_status(STATUS_SYNC_PENDING, 1'b0, 64, "ENABLE after core reset 1");
    wait_drained(6000, "after core reset 1");
    settle_and_check("after core reset 1");

    // Mid-group with a slow target source, OVF set over the reset
    send_overflow_job(3'b100);
    wait_drained(4000, "overflow before core reset 2");
    wait_register_bits(REG_OVF, 32'hFFFF_FFFF, 32'd4, 64, "OVF before core reset 2");
    target_valid_percent = 15;
    send_random_job(24, 16, 512, 8'd30);
    while (group_targets_accepted < 5) begin
      @(posedge ck_core);
    end
    targets_at_reset = group_targets_accepted;
    #(2.2);
    reset_assert(1'b1, 1'b0);
    $display("BENCH core reset in group at target %0d", targets_at_reset);
    fork
      #(reset_length_ns() + 11.0);
      write_settings_in_reset(8'd26, "core reset 2");
    join
    target_valid_percent = 100;
    send_random_job(3, 5, 512, 8'd26);
    send_random_job(LIST_LIMIT, 4 * NUM_TILES, 512, 8'd26);
    release_core_with_access("core reset 2", 1'b1);
    wait_status(STATUS_SYNC_PENDING, 1'b0, 64, "core reset 2: SCALE written in the reset reaching the core");
    check_closed_after_reset("core reset 2");
    register_expect(REG_SCALE, 32'hFFFF_FFFF, 32'd26, "SCALE written in a core reset");
    register_expect(REG_OVF, 32'hFFFF_FFFF, 32'd4, "OVF kept over a core reset");
    register_write(REG_CTRL, 32'd1);
    wait_status(STATUS_SYNC_PENDING, 1'b0, 64, "ENABLE after core reset 2");
    wait_drained(6000, "after core reset 2");
    settle_and_check("after core reset 2");

    // Settings snapshots in flight at a core reset
    snapshot_in_flight(REG_CTRL, 1'b0, "CTRL snapshot before the core took it");
    snapshot_in_flight(REG_CTRL, 1'b1, "CTRL snapshot taken, acknowledge in flight");
    snapshot_in_flight(REG_SCALE, 1'b0, "SCALE snapshot in flight");

    scan_mode_reset();
  endtask

  // rst_core_n in capture mode, asserted with both clocks stopped while
  // results wait in the tiles' slots. In scan mode every reset pin follows its
  // port. The RTL has no chains (they are stitched after placement), so the
  // ports show the stream ports cleared with the clocks stopped, CORE_RESET
  // following rst_core_n without the synchronizers, and after ENABLE a core
  // and tiles that return no result from before the reset.
  task automatic scan_mode_reset();
    ahb_request_t requests[$];
    @(posedge ck_core);
    #(DRIVE_DELAY_NS);
    scan_mode = 1'b1;

    // Both result slots of every tile taken, and a beat at the port
    result_hold_low = 1'b1;
    send_random_job(40, 12, 512, scale_register);
    wait_core_cycles(600);
    if (res_valid_seen !== 1'b1 || expected_beats.size() != 36) begin
      fail($sformatf("scan-mode reset: no results waiting (valid %b, %0d beats expected)", res_valid_seen,
                     expected_beats.size()));
    end

    // Clocks stopped, then the reset
    clocks_stopped = 1'b1;
    #(2.0 * FAB_PERIOD_PS / 1000.0);
    reset_assert(1'b1, 1'b0);
    #(1.0);
    checks_done++;
    if (node_ready !== 1'b0 || tgt_ready !== 1'b0 || res_valid !== 1'b0) begin
      fail($sformatf("scan-mode reset with the clocks stopped: node_ready %b tgt_ready %b res_valid %b",
                     node_ready, tgt_ready, res_valid));
    end

    // Clocks again for the reset's minimum length, beats offered
    clocks_stopped = 1'b0;
    result_hold_low = 1'b0;
    send_random_job(12, 6, 512, scale_register);
    send_random_job(LIST_LIMIT, 4, 512, scale_register);
    fork
      #(reset_length_ns());
      register_expect(REG_STATUS, 32'h1, 32'h1, "scan-mode reset: STATUS.CORE_RESET in the reset");
    join

    // The first read after the release finds the core out of reset
    @(posedge ck_fab);
    #(1.7);
    reset_release_core();
    requests.push_back(ahb_word(1'b0, REG_STATUS, 32'd0));
    ahb_sequence(requests);
    expect_equal("scan-mode reset: STATUS.CORE_RESET in the first read after the release",
                 64'(ahb_replies[0].rdata[STATUS_CORE_RESET]), 64'd0);
    check_closed_after_reset("scan-mode reset");
    register_write(REG_CTRL, 32'd1);
    wait_status(STATUS_SYNC_PENDING, 1'b0, 64, "scan-mode reset: ENABLE");
    wait_drained(6000, "after the scan-mode reset");
    settle_and_check("after the scan-mode reset");

    @(posedge ck_core);
    #(DRIVE_DELAY_NS);
    scan_mode = 1'b0;
  endtask

  // CTRL and SCALE written while the core is in reset
  task automatic write_settings_in_reset(logic [7:0] scale, string what);
    logic [31:0] data;
    logic error;
    register_write(REG_SCALE, {24'd0, scale});
    register_access(1'b1, REG_CTRL, 32'd1, data, error);
    if (error !== 1'b0) begin
      fail({what, ": CTRL write in the reset answered ERROR"});
    end
    register_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd0, {what, ": ENABLE written in the reset"});
    register_expect(REG_SCALE, 32'hFFFF_FFFF, {24'd0, scale}, {what, ": SCALE written in the reset"});
    register_expect(REG_STATUS, 32'h41, 32'h41, {what, ": CORE_RESET and SYNC_PENDING after writes in the reset"});
  endtask

  // rst_core_n while a CTRL or SCALE snapshot crosses to the core. A CTRL
  // write of ENABLE meets closed streams with beats offered, so the first
  // accepted beat shows when the core took it. The reset falls either three
  // ck_fab edges after the write, with the request still in the core's
  // synchronizer, or on that first beat, before the acknowledge is back.
  task automatic snapshot_in_flight(logic [4:0] address, logic taken, string what);
    ahb_request_t requests[$];
    longint beats_before;
    realtime reset_ns;
    int pending_reads;
    logic [7:0] scale;
    scale = 8'(random_range(20, 34));

    // Closed streams, work offered
    if (address == REG_CTRL) begin
      register_write(REG_CTRL, 32'd0);
      wait_status(STATUS_SYNC_PENDING, 1'b0, 64, {what, ": ENABLE of 0"});
      send_random_job(30, 4, 512, scale_register);
      wait_core_cycles(20);
    end
    beats_before = stream_beats_accepted;

    // Write, reads and reset
    requests.push_back(ahb_word(1'b1, address, address == REG_CTRL ? 32'd1 : {24'd0, scale}));
    repeat (10) begin
      requests.push_back(ahb_word(1'b0, REG_STATUS, 32'd0));
    end
    @(posedge ck_fab);
    fork
      ahb_sequence(requests);
      begin
        if (taken) begin
          for (int count = 0; count < 200 && stream_beats_accepted == beats_before; count++) begin
            @(posedge ck_core);
          end
          if (stream_beats_accepted == beats_before) begin
            fail({what, ": the streams did not open after the CTRL write"});
          end
        end else begin
          repeat (3) @(posedge ck_fab);
          #(5.0);
          if (stream_beats_accepted != beats_before) begin
            fail({what, ": a beat was accepted before the reset"});
          end
        end
        reset_assert(1'b1, 1'b0);
        reset_ns = $realtime;
      end
    join
    if (address == REG_SCALE) begin
      scale_register = scale;
    end

    // Reads before the reset
    pending_reads = 0;
    for (int slot = 1; slot < requests.size(); slot++) begin
      if (ahb_reply_times[slot] <= reset_ns) begin
        checks_done++;
        pending_reads++;
        if (ahb_replies[slot].rdata[STATUS_SYNC_PENDING] !== 1'b1) begin
          fail($sformatf("%s: SYNC_PENDING clear in read %0d, before the reset", what, slot));
        end
      end
    end
    if (pending_reads == 0) begin
      fail({what, ": no read ended before the reset"});
    end
    $display("BENCH %s: reset %0.1f ns after the write's data phase, %0d reads before it", what,
             reset_ns - ahb_reply_times[0], pending_reads);
    #(reset_length_ns());

    // Closed until the next write
    send_random_job(12, 6, 512, scale_register);
    send_random_job(LIST_LIMIT, 4, 512, scale_register);
    release_core_with_access(what, 1'b0);
    check_closed_after_reset(what);
    register_expect(REG_SCALE, 32'hFFFF_FFFF, {24'd0, scale_register}, {what, ": SCALE"});
    register_write(REG_CTRL, 32'd1);
    wait_status(STATUS_SYNC_PENDING, 1'b0, 64, {what, ": the next write"});
    wait_drained(6000, what);
    settle_and_check(what);
  endtask

  // ------------------------------------------------------------------
  // ck_fab reset alone

  task automatic release_fab_with_access(logic write, logic [4:0] address, logic [31:0] data, string what);
    ahb_request_t requests[$];
    reset_release_fab();
    requests.push_back(ahb_word(write, address, data));
    ahb_sequence(requests);
    if (ahb_replies[0].error !== 1'b0) begin
      fail({what, ": AHB access in the first cycle after the ck_fab reset answered ERROR"});
    end
    if (write && address == REG_SCALE) begin
      scale_register = data[7:0];
    end
  endtask

  task automatic expect_reset_registers(string what);
    register_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd0, {what, ": CTRL"});
    register_expect(REG_SCALE, 32'hFFFF_FFFF, {24'd0, scale_register}, {what, ": SCALE"});
    register_expect(REG_LIST_LEN, 32'hFFFF_FFFF, 32'd0, {what, ": LIST_LEN"});
    register_expect(REG_OVF, 32'hFFFF_FFFF, 32'd0, {what, ": OVF"});
    register_expect(REG_STATUS, 32'hFFFF_FFFE, 32'd0, {what, ": STATUS"});
  endtask

  // OVF and LIST_OVF keep the values the bench expects for a while
  task automatic watch_flags_steady(int reads, string what);
    logic [31:0] data;
    for (int count = 0; count < reads; count++) begin
      register_read(count % 2 == 0 ? REG_OVF : REG_STATUS, data);
      checks_done++;
      if (count % 2 == 0 && data[2:0] !== ovf_expected) begin
        fail($sformatf("%s: OVF went from %b to %b", what, ovf_expected, data[2:0]));
        return;
      end
      if (count % 2 == 1 && data[STATUS_LIST_OVF] !== list_ovf_expected) begin
        fail($sformatf("%s: LIST_OVF went from %b to %b", what, list_ovf_expected, data[STATUS_LIST_OVF]));
        return;
      end
    end
  endtask

  // OVF and LIST_OVF read clear for a while
  task automatic watch_no_false_flags(int reads, string what);
    logic [31:0] data;
    for (int count = 0; count < reads; count++) begin
      register_read(count % 2 == 0 ? REG_OVF : REG_STATUS, data);
      if (count % 2 == 0 && data[2:0] !== 3'd0) begin
        fail($sformatf("%s: false OVF %b", what, data[2:0]));
        return;
      end
      if (count % 2 == 1 && data[STATUS_LIST_OVF] !== 1'b0) begin
        fail({what, ": false LIST_OVF"});
        return;
      end
    end
  endtask

  task automatic run_fab_reset();
    logic [31:0] data;
    start_engine(8'd30);

    // After overflow events: every toggle at 1
    send_overflow_job(3'b101);
    send_long_list_job(LIST_LIMIT + 1, 8'd30);
    wait_drained(4000, "before ck_fab reset");
    wait_register_bits(REG_OVF, 32'hFFFF_FFFF, 32'd5, 64, "OVF before ck_fab reset");
    wait_register_bits(REG_STATUS, 32'h100, 32'h100, 64, "LIST_OVF before ck_fab reset");
    #(3.3);
    reset_assert(1'b0, 1'b1);
    #(reset_length_ns());
    release_fab_with_access(1'b0, REG_OVF, 32'd0, "ck_fab reset 1");
    expect_equal("OVF read in the first cycle after the ck_fab reset", 64'(ahb_replies[0].rdata), 64'd0);
    expect_reset_registers("after ck_fab reset 1");
    wait_core_out_of_reset("ck_fab reset 1");
    watch_no_false_flags(100, "after ck_fab reset 1");

    // In mid-traffic: core state discarded, then a write in the first cycle
    start_engine(8'd30);
    send_random_job(LIST_LIMIT, 4 * NUM_TILES, 512, 8'd30);
    send_random_job(LIST_LIMIT, 4 * NUM_TILES, 512, 8'd30);
    send_overflow_job(3'b010);
    wait_results_at_least(result_beats_received + 9, 4000, "ck_fab reset 2");
    while (list_records_accepted < 30) begin
      @(posedge ck_core);
    end
    $display("BENCH ck_fab reset in list at record %0d, group at target %0d", list_records_accepted,
             group_targets_accepted);
    #(1.1);
    reset_assert(1'b0, 1'b1);
    #(reset_length_ns());
    send_random_job(17, 7, 512, 8'd28);
    send_random_job(LIST_LIMIT, 4, 512, 8'd28);
    release_fab_with_access(1'b1, REG_SCALE, 32'd28, "ck_fab reset 2");
    register_expect(REG_SCALE, 32'hFFFF_FFFF, 32'd28, "SCALE written in the first cycle after the ck_fab reset");
    check_closed_after_reset("ck_fab reset 2");
    watch_no_false_flags(20, "after ck_fab reset 2");
    register_write(REG_CTRL, 32'd1);
    wait_status(STATUS_SYNC_PENDING, 1'b0, 64, "ENABLE after ck_fab reset 2");
    wait_drained(6000, "after ck_fab reset 2");
    settle_and_check("after ck_fab reset 2");

    // With results held back by the sink
    send_random_job(60, 12, 512, 8'd28);
    result_hold_low = 1'b1;
    wait_core_cycles(400);
    register_read(REG_STATUS, data);
    expect_equal("STATUS.BUSY with results waiting", 64'(data[STATUS_BUSY]), 64'd1);
    reset_assert(1'b0, 1'b1);
    #(reset_length_ns() + 4.0);
    result_hold_low = 1'b0;
    reset_release_fab();
    check_core_reset_burst("ck_fab reset 3", 1'b0);
    wait_core_out_of_reset("ck_fab reset 3");
    wait_core_cycles(100);
    start_engine(8'd28);
    send_random_job(9, 9, 512, 8'd28);
    wait_drained(4000, "after ck_fab reset 3");
    settle_and_check("after ck_fab reset 3");
  endtask

  // ------------------------------------------------------------------
  // Range extremes and special operands

  // The model against the hand-worked values, then the engine against the model
  task automatic hand_case(logic [255:0] node, position_t target, logic [63:0] x, logic [63:0] y, logic [63:0] z,
                           string what);
    logic [NODE_BITS-1:0] nodes[$];
    result_t result;
    nodes.push_back(node[NODE_BITS-1:0]);
    result = target_result(nodes, target, 8'd24);
    checks_done++;
    if (result.x !== x || result.y !== y || result.z !== z || result.overflow_x || result.overflow_y
        || result.overflow_z) begin
      fail($sformatf("%s: model gives %h %h %h, worked by hand %h %h %h", what, result.x, result.y, result.z, x, y, z));
    end
    send_one(node, target, 8'd24);
  endtask

  // The model's terms against a double-precision evaluation of the formula
  task automatic range_case(logic [255:0] node, position_t target, string what);
    bf16_vector_t term;
    bf16_t component;
    real exact;
    real size;
    term = interaction(node[NODE_BITS-1:0], target);
    for (int index = 0; index < 3; index++) begin
      component = index == 0 ? term.x : index == 1 ? term.y : term.z;
      exact = exact_term(node, target, index);
      size = term_magnitude(node, target, index);
      checks_done++;
      if (bf16_is_nan(component) || bf16_is_inf(component)
          || absolute(bf16_to_real(component) - exact) > size / 16.0) begin
        fail($sformatf("%s: component %0d is %h (%g), double precision gives %g", what, index, component,
                       bf16_to_real(component), exact));
      end
    end
    send_one(node, target, scale_register);
  endtask

  function automatic logic [255:0] with_field(logic [255:0] node, int low_bit, bf16_t value);
    node[low_bit +: 16] = value;
    return node;
  endfunction

  task automatic run_extremes();
    logic [255:0] node;
    logic [255:0] quadrupole;
    logic [255:0] list[$];
    position_t group[$];
    position_t origin;
    origin = target_at(0.0, 0.0, 0.0);
    start_engine(8'd24);

    // Hand-worked cases at SCALE 24
    hand_case(node_at(3.0, 0.0, 0.0, 16'h3F80, 16'h0000), origin, 64'h1C_8000, 64'd0, 64'd0, "x = 3.0");
    hand_case(node_at(1.0, 1.0, 0.0, 16'h4000, 16'h3F00), origin, 64'h82_0000, 64'h82_0000, 64'd0, "softened");
    quadrupole = make_node(target_at(2.5, 1.0, 0.0), 16'h3F80, 16'h3F80, 16'h3F00, 16'h0000, 16'hBF00, 16'h3E80,
                           16'h0000);
    hand_case(quadrupole, target_at(0.5, 0.0, 0.0), 64'h3D_0000, 64'h22_0000, 64'hFFFF_FFFF_FFFE_D400,
              "quadrupole");

    // Zero distance, with and without softening, and its neighbours
    node = with_field(quadrupole, 112, 16'h4100);
    send_one(node, target_at(2.5, 1.0, 0.0), 8'd24);
    range_case(with_field(node, 192, make_bf16(1'b0, -40, 7'd0)), target_at(2.5, 1.0, 0.0), "self at r = 2^-20");
    range_case(with_field(node_at(1.0 / 65536.0, 0.0, 0.0, 16'h3F80, 16'h0000), 112, 16'h3F80), origin,
               "one LSB apart");
    range_case(with_field(node_at(1.0 / 65536.0, 0.0, 0.0, 16'h3F80, make_bf16(1'b0, -40, 7'd0)), 128, 16'h3F00),
               origin, "one LSB apart, softened");
    range_case(node_at(32767.0, 32767.0, 32767.0, make_bf16(1'b0, 30, 7'd0), 16'h0000),
               target_at(-32768.0, -32768.0, -32768.0), "far corner");

    // r = 2^20 from softening, with a quadrupole term that matters
    // (q_x is zero, so a_x is the monopole plus 2.5 times it from dqd)
    node = make_node(target_at(16384.0, 8192.0, 0.0), make_bf16(1'b0, 0, 7'd0), make_bf16(1'b1, 52, 7'd0),
                     make_bf16(1'b0, 53, 7'd0), 16'h0000, 16'h0000, 16'h0000, make_bf16(1'b0, 40, 7'd0));
    range_case(node, origin, "softened to r = 2^20");
    node = make_node(target_at(2.0, 1.0, 0.0), make_bf16(1'b0, 0, 7'd0), make_bf16(1'b1, -2, 7'd0),
                     make_bf16(1'b0, -1, 7'd0), 16'h0000, 16'h0000, 16'h0000, make_bf16(1'b0, -30, 7'd0));
    range_case(node, origin, "small softening with a quadrupole");

    // Products below 2^-126 in every multiply of the quadrupole path
    node = make_node('{x: 32'sd1, y: -32'sd1, z: 32'sd1}, make_bf16(1'b0, -100, 7'd0), make_bf16(1'b0, -120, 7'h11),
                     make_bf16(1'b1, -121, 7'h22), make_bf16(1'b0, -122, 7'h33), make_bf16(1'b1, -119, 7'h44),
                     make_bf16(1'b0, -125, 7'h55), 16'h0000);
    send_one(node, origin, scale_register);
    send_one(with_field(with_field(node, 96, 16'h3F80), 192, 16'h3F80), origin, scale_register);

    // Displacements of a few LSB of either sign, where the low bits survive the rounding
    list = {};
    group = {};
    repeat (24) begin
      list.push_back(make_node('{x: 32'(random_range(-600, 600)), y: 32'(random_range(-600, 600)),
                                 z: 32'(random_range(-600, 600))}, random_positive_bf16(-4, 4), 16'h0000, 16'h0000,
                               16'h0000, 16'h0000, 16'h0000, 16'h0000));
    end
    repeat (4) begin
      group.push_back('{x: 32'(random_range(-3, 3)), y: 32'(random_range(-3, 3)), z: 32'(random_range(-3, 3))});
    end
    send_list(list);
    send_group(group, scale_register);
    list = {};
    group = {};

    // Special operands, each alone so that its flags are its own
    node = node_at(2.0, -1.0, 0.5, 16'h3F80, 16'h0000);
    send_one(with_field(node, 96, 16'h7F80), origin, 8'd24);
    send_one(with_field(node, 96, 16'hFF80), origin, 8'd24);
    send_one(with_field(node, 96, 16'h7FC1), origin, 8'd24);
    send_one(with_field(node, 96, 16'h0001), origin, 8'd24);
    send_one(with_field(node, 96, 16'h8000), origin, 8'd24);
    send_one(with_field(node, 112, 16'h7F80), origin, 8'd24);
    send_one(with_field(node, 144, 16'hFF80), origin, 8'd24);
    send_one(with_field(node, 176, 16'hFFFF), origin, 8'd24);
    send_one(with_field(node, 128, 16'h0042), origin, 8'd24);
    send_one(with_field(node, 192, 16'h7F80), origin, 8'd24);
    send_one(with_field(node, 192, 16'hFF80), origin, 8'd24);
    send_one(with_field(node, 192, 16'h7FC0), origin, 8'd24);
    send_one(with_field(node, 192, 16'hC080), origin, 8'd24);
    send_one(with_field(node, 192, 16'hC0A8), origin, 8'd24);
    send_one(with_field(node, 192, 16'hC100), origin, 8'd24);
    send_one(with_field(node, 192, 16'h0005), origin, 8'd24);
    send_one(with_field(node, 192, 16'h7F7F), origin, 8'd24);
    send_one(with_field(node_at(0.0, 0.0, 0.0, 16'h7F80, 16'h0000), 192, 16'h0000), origin, 8'd24);
    send_one(with_field(node_at(1.0, 0.0, 0.0, 16'h3F80, 16'h0000), 192, 16'hBF80), origin, 8'd24);

    // Largest displacements, both signs
    set_scale(8'd50);
    node = make_node('{x: 32'h7FFF_FFFF, y: 32'h8000_0000, z: 32'h0000_0001}, 16'h4780, 16'h0000, 16'h0000,
                     16'h0000, 16'h0000, 16'h0000, 16'h0000);
    send_one(node, '{x: 32'h8000_0000, y: 32'h7FFF_FFFF, z: 32'h0000_0000}, 8'd50);

    // SCALE limits
    set_scale(8'd127);
    send_one(node_at(3.0, -2.0, 1.0, 16'h3F80, 16'h0000), origin, 8'd127);
    set_scale(8'h80);
    send_one(node_at(3.0, -2.0, 1.0, 16'h3F80, 16'h0000), origin, 8'h80);
    send_one(node_at(3.0, -2.0, 1.0, make_bf16(1'b0, 120, 7'd0), 16'h0000), origin, 8'h80);
    set_scale(8'd0);
    send_one(node_at(1.0, 0.0, 0.0, make_bf16(1'b1, 63, 7'd0), 16'h0000), origin, 8'd0);
    send_one(node_at(1.0, 0.0, 0.0, make_bf16(1'b0, 63, 7'd0), 16'h0000), origin, 8'd0);

    // A mixed list with specials among ordinary nodes: the flag is sticky, the sum goes on
    set_scale(8'd30);
    repeat (20) begin
      list.push_back(random_node(64));
    end
    list[7] = with_field(list[7], 96, 16'h7FC0);
    list[13] = with_field(list[13], 192, 16'hFF80);
    repeat (6) begin
      group.push_back(random_target(8));
    end
    send_list(list);
    send_group(group, 8'd30);
    wait_drained(6000, "extremes");
    settle_and_check("extremes");
  endtask

  // ------------------------------------------------------------------
  // Short lists and groups, and a list of more than 256 nodes

  task automatic run_short();
    int sizes[6];
    sizes = '{1, 2, 3, 5, 8, 13};
    start_engine(8'd32);

    // One node, one target, back to back
    repeat (3) begin
      send_random_job(1, 1, 256, 8'd32);
    end
    wait_drained(2000, "one-node lists");
    settle_and_check("one-node lists");

    // Lists shorter than the pipeline, partial passes
    foreach (sizes[index]) begin
      send_random_job(sizes[index], random_range(1, 9), 256, 8'd32);
    end
    wait_drained(3000, "short lists");
    settle_and_check("short lists");

    // The same with the result stream stalling
    result_ready_percent = 30;
    for (int job = 0; job < 8; job++) begin
      send_random_job(random_range(1, 6), random_range(1, 12), 256, 8'd32);
    end
    wait_drained(4000, "short lists with stalls");
    result_ready_percent = 100;

    // Exactly 256, then more than 256
    send_random_job(LIST_LIMIT, 5, 256, 8'd32);
    wait_drained(4000, "256 nodes");
    settle_and_check("256 nodes");
    send_random_job(LIST_LIMIT + 45, 5, 256, 8'd32);
    wait_drained(4000, "301 nodes");
    settle_and_check("301 nodes");
    register_write(REG_STATUS, 32'h100);
    send_random_job(LIST_LIMIT + 1, 2, 256, 8'd32);
    send_random_job(7, 3, 256, 8'd32);
    wait_drained(4000, "257 nodes");
    settle_and_check("257 then 7 nodes");
  endtask

  // ------------------------------------------------------------------
  // Registers and flow control

  task automatic expect_replies(ahb_request_t requests[$], logic [31:0] expected[$], logic errors[$], string what);
    @(posedge ck_fab);
    ahb_sequence(requests);
    foreach (requests[index]) begin
      expect_equal($sformatf("%s, transfer %0d response", what, index), 64'(ahb_replies[index].error),
                   64'(errors[index]));
      if (!requests[index].write && !errors[index] && requests[index].select && requests[index].trans[1]) begin
        expect_equal($sformatf("%s, transfer %0d data", what, index), 64'(ahb_replies[index].rdata),
                     64'(expected[index]));
      end
    end
  endtask

  function automatic ahb_request_t ahb_sized(logic write, logic [4:0] address, logic [2:0] size, logic [31:0] wdata);
    ahb_request_t request;
    request = ahb_word(write, address, wdata);
    request.size = size;
    return request;
  endfunction

  // Bank states as a pair, either order
  task automatic expect_banks(logic [1:0] first, logic [1:0] second, string what);
    logic [31:0] data;
    register_read(REG_STATUS, data);
    checks_done++;
    if (!((data[3:2] == first && data[5:4] == second) || (data[3:2] == second && data[5:4] == first))) begin
      fail($sformatf("%s: banks %0d and %0d, expected %0d and %0d", what, data[3:2], data[5:4], first, second));
    end
  endtask

  task automatic run_regs();
    ahb_request_t requests[$];
    logic [31:0] expected[$];
    logic errors[$];
    logic [31:0] data;
    logic [255:0] list[$];
    position_t group[$];
    int lists_before;
    int groups_before;
    longint nodes_before;
    longint targets_before;
    longint beats_before;
    int staged;

    // Reset values, before any write
    register_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL reset value");
    register_expect(REG_SCALE, 32'hFFFF_FFFF, 32'd0, "SCALE reset value");
    register_expect(REG_LIST_LEN, 32'hFFFF_FFFF, 32'd0, "LIST_LEN reset value");
    register_expect(REG_STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS after the core left reset");
    register_expect(REG_OVF, 32'hFFFF_FFFF, 32'd0, "OVF reset value");
    for (int address = 5'h14; address <= 5'h1C; address += 4) begin
      register_write(5'(address), 32'hFFFF_FFFF);
      register_expect(5'(address), 32'hFFFF_FFFF, 32'd0, $sformatf("unused address %h", address));
    end

    // Writable bits only
    register_write(REG_SCALE, 32'hFFFF_FF85);
    register_expect(REG_SCALE, 32'hFFFF_FFFF, 32'h85, "SCALE bits");
    register_write(REG_CTRL, 32'hFFFF_FFFE);
    enable_register = 1'b0;
    register_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL bits");
    register_write(REG_LIST_LEN, 32'hFFFF_FFFF);
    register_write(REG_OVF, 32'hFFFF_FFFF);
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    wait_status(STATUS_SYNC_PENDING, 1'b0, 64, "settings transfer");
    register_expect(REG_LIST_LEN, 32'hFFFF_FFFF, 32'd0, "LIST_LEN after a write");
    register_expect(REG_STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS after a write");
    register_expect(REG_OVF, 32'hFFFF_FFFF, 32'd0, "OVF after a write");

    // Back-to-back transfers, each read seeing the write before it
    requests = {ahb_word(1'b1, REG_SCALE, 32'h11), ahb_word(1'b0, REG_SCALE, 0), ahb_word(1'b1, REG_SCALE, 32'h22),
                ahb_word(1'b0, REG_SCALE, 0), ahb_word(1'b0, REG_CTRL, 0), ahb_word(1'b0, REG_STATUS, 0)};
    expected = {32'd0, 32'h11, 32'd0, 32'h22, 32'd0, 32'h40};
    errors = {1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
    expect_replies(requests, expected, errors, "back-to-back writes and reads");
    scale_register = 8'h22;
    wait_status(STATUS_SYNC_PENDING, 1'b0, 64, "settings transfer");

    // ERROR for every size but a word and every unaligned word; nothing changes
    requests = {ahb_sized(1'b1, REG_SCALE, HSIZE_HALF, 32'h44), ahb_word(1'b0, REG_SCALE, 0),
                ahb_sized(1'b1, REG_SCALE, HSIZE_BYTE, 32'h44), ahb_sized(1'b0, REG_CTRL, HSIZE_BYTE, 0),
                ahb_sized(1'b1, REG_CTRL, 3'd3, 32'h1), ahb_word(1'b1, 5'h05, 32'h55), ahb_word(1'b1, 5'h06, 32'h66),
                ahb_word(1'b1, 5'h01, 32'h1), ahb_word(1'b0, 5'h0E, 0), ahb_sized(1'b0, REG_STATUS, HSIZE_HALF, 0),
                ahb_word(1'b0, REG_SCALE, 0), ahb_word(1'b0, REG_CTRL, 0)};
    expected = {32'd0, 32'h22, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'h22, 32'd0};
    errors = {1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0};
    expect_replies(requests, expected, errors, "ERROR responses");
    register_expect(REG_STATUS, 32'h40, 32'd0, "no settings transfer after ERROR writes");

    // IDLE, BUSY, SEQ, and a transfer for another slave
    requests = {ahb_idle(), ahb_word(1'b1, REG_SCALE, 32'h77), ahb_word(1'b1, REG_SCALE, 32'h78),
                ahb_word(1'b0, REG_SCALE, 0), ahb_word(1'b0, REG_SCALE, 0)};
    requests[0].write = 1'b1;
    requests[0].address = REG_SCALE;
    requests[0].wdata = 32'h99;
    requests[1].trans = HTRANS_BUSY;
    requests[2].select = 1'b0;
    requests[4].trans = HTRANS_SEQ;
    expected = {32'd0, 32'd0, 32'd0, 32'h22, 32'h22};
    errors = {1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
    expect_replies(requests, expected, errors, "IDLE, BUSY and unselected transfers");

    // A transfer that is gone when the bus is ready again is never taken
    fab_edge();
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_haddr = REG_SCALE;
    ahb_hsize = HSIZE_WORD;
    other_slave_wait = 1'b1;
    repeat (3) begin
      fab_edge();
      ahb_hwdata = random_word();
    end
    other_slave_wait = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    fab_edge();
    fab_edge();
    register_expect(REG_SCALE, 32'hFFFF_FFFF, 32'h22, "transfer while the bus was not ready");

    // An address phase held while another slave's data phase waits
    fab_edge();
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_haddr = REG_SCALE;
    ahb_hsize = HSIZE_WORD;
    ahb_hwdata = 32'h31;
    other_slave_wait = 1'b1;
    repeat (3) begin
      fab_edge();
      ahb_hwdata = random_word();
    end
    other_slave_wait = 1'b0;
    fab_edge();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = 32'h5A;
    fab_edge();
    ahb_hwdata = 32'h3C;
    scale_register = 8'h5A;
    register_expect(REG_SCALE, 32'hFFFF_FFFF, 32'h5A, "write behind another slave's wait states");
    wait_status(STATUS_SYNC_PENDING, 1'b0, 64, "settings transfer");

    // SYNC_PENDING from a write until the core has the value
    requests = {ahb_word(1'b1, REG_SCALE, 32'd30), ahb_word(1'b0, REG_STATUS, 0)};
    @(posedge ck_fab);
    ahb_sequence(requests);
    register_read(REG_STATUS, data);
    expect_equal("SYNC_PENDING right after a SCALE write", 64'(data[STATUS_SYNC_PENDING]), 64'd1);
    scale_register = 8'd30;
    wait_status(STATUS_SYNC_PENDING, 1'b0, 64, "settings transfer");

    // Bank states, BUSY and LIST_LEN
    register_write(REG_CTRL, 32'd1);
    wait_status(STATUS_SYNC_PENDING, 1'b0, 64, "ENABLE");
    repeat (20) begin
      list.push_back(random_node(64));
    end
    send_list(list);
    wait_core_cycles(200);
    wait_fab_cycles(20);
    expect_banks(2'd2, 2'd0, "a list waiting for its group");
    register_expect(REG_STATUS, 32'h2, 32'h2, "BUSY with a list waiting");
    register_expect(REG_LIST_LEN, 32'hFFFF_FFFF, 32'd20, "LIST_LEN of 20");
    node_valid_percent = 3;
    list = {};
    repeat (LIST_LIMIT) begin
      list.push_back(random_node(64));
    end
    send_list(list);
    wait_core_cycles(300);
    expect_banks(2'd2, 2'd1, "a list filling behind a full bank");
    node_valid_percent = 100;
    repeat (3) begin
      group.push_back(random_target(8));
    end
    send_group(group, 8'd30);
    group = {};
    repeat (16) begin
      group.push_back(random_target(8));
    end
    send_group(group, 8'd30);
    wait_results_at_least(result_beats_received + 3 * 3 + 1, 4000, "bank states");
    wait_core_cycles(100);
    expect_banks(2'd3, 2'd0, "a list replaying");
    register_expect(REG_STATUS, 32'h2, 32'h2, "BUSY while replaying");
    wait_drained(4000, "bank states");
    settle_and_check("bank states");
    register_expect(REG_LIST_LEN, 32'hFFFF_FFFF, 32'd256, "LIST_LEN of 256");

    // Both banks waiting for groups: staging takes at least two records, then node_ready falls
    nodes_before = node_records_accepted;
    for (int index = 0; index < 3; index++) begin
      list = {};
      repeat (index == 2 ? LIST_LIMIT : 30) begin
        list.push_back(random_node(64));
      end
      send_list(list);
    end
    wait_core_cycles(800);
    staged = int'(node_records_accepted - nodes_before) - 60;
    $display("FIGURE staged_records %0d", staged);
    if (staged < 2 || staged >= LIST_LIMIT) begin
      fail($sformatf("with both banks full, %0d records of the next list were taken", staged));
    end
    nodes_before = node_records_accepted;
    wait_core_cycles(200);
    if (node_records_accepted != nodes_before) begin
      fail("node_ready did not stay low with the staging buffer full");
    end
    for (int index = 0; index < 3; index++) begin
      group = {};
      repeat (index + 2) begin
        group.push_back(random_target(8));
      end
      send_group(group, 8'd30);
    end
    wait_drained(6000, "staging");

    // Results held in a tile
    result_hold_low = 1'b1;
    send_random_job(20, 1, 256, 8'd30);
    beats_before = result_beats_received;
    wait_core_cycles(400);
    wait_fab_cycles(20);
    register_expect(REG_STATUS, 32'h7F, 32'h2, "BUSY with only results waiting");

    // Only the last beat, in the port
    result_hold_final = 1'b1;
    result_hold_low = 1'b0;
    wait_results_at_least(beats_before + 2, 400, "BUSY with the last beat held");
    wait_core_cycles(100);
    wait_fab_cycles(20);
    if (res_valid_seen !== 1'b1 || res_last_seen !== 1'b1 || result_beats_received != beats_before + 2) begin
      fail($sformatf("the last beat is not the one waiting: valid %b last %b, %0d beats received",
                     res_valid_seen, res_last_seen, result_beats_received - beats_before));
    end
    register_expect(REG_STATUS, 32'h7F, 32'h2, "BUSY with the last result beat waiting in the port");
    result_hold_final = 1'b0;
    wait_drained(2000, "results after BUSY");
    wait_fab_cycles(20);
    register_expect(REG_STATUS, 32'h7F, 32'h0, "BUSY after the last beat has left");

    // W1C of OVF and LIST_OVF bit by bit
    send_overflow_job(3'b111);
    send_long_list_job(LIST_LIMIT + 2, 8'd30);
    wait_drained(4000, "flags");
    wait_register_bits(REG_OVF, 32'hFFFF_FFFF, 32'd7, 64, "OVF set");
    wait_register_bits(REG_STATUS, 32'h100, 32'h100, 64, "LIST_OVF set");
    register_write(REG_STATUS, 32'hFFFF_FEFF);
    register_expect(REG_STATUS, 32'h100, 32'h100, "LIST_OVF kept by writing zero to it");
    register_write(REG_OVF, 32'd0);
    register_expect(REG_OVF, 32'hFFFF_FFFF, 32'd7, "OVF kept by writing zero");
    register_write(REG_OVF, 32'd4);
    register_expect(REG_OVF, 32'hFFFF_FFFF, 32'd3, "OVF.z cleared");
    register_write(REG_OVF, 32'd2);
    register_expect(REG_OVF, 32'hFFFF_FFFF, 32'd1, "OVF.y cleared");
    register_write(REG_STATUS, 32'h100);
    register_expect(REG_STATUS, 32'h100, 32'h0, "LIST_OVF cleared");
    register_write(REG_OVF, 32'd1);
    register_expect(REG_OVF, 32'hFFFF_FFFF, 32'd0, "OVF.x cleared");

    // ENABLE written to 0 in mid-list and mid-group
    node_valid_percent = 12;
    target_valid_percent = 10;
    send_random_job(100, 12, 256, 8'd30);
    send_random_job(50, 5, 256, 8'd30);
    lists_before = lists_accepted;
    groups_before = groups_accepted;
    while (list_records_accepted < 10 || group_targets_accepted < 1) begin
      @(posedge ck_core);
    end
    register_write(REG_CTRL, 32'd0);
    wait_status(STATUS_SYNC_PENDING, 1'b0, 64, "ENABLE of 0");
    if (lists_accepted != lists_before || groups_accepted != groups_before) begin
      fail("ENABLE of 0: list or group finished before the write reached the core");
    end
    node_valid_percent = 100;
    target_valid_percent = 100;
    for (int count = 0; count < 4000; count++) begin
      if (lists_accepted != lists_before && groups_accepted != groups_before) begin
        break;
      end
      @(posedge ck_core);
    end
    nodes_before = node_records_accepted;
    targets_before = targets_accepted;
    wait_core_cycles(600);
    if (node_records_accepted != nodes_before || targets_accepted != targets_before) begin
      fail($sformatf("ENABLE of 0: %0d records and %0d targets accepted after the boundary",
                     node_records_accepted - nodes_before, targets_accepted - targets_before));
    end
    if (lists_accepted != lists_before + 1 || groups_accepted != groups_before + 1) begin
      fail("ENABLE of 0: the running list or group did not complete");
    end
    if (expected_beats.size() != 3 * 5) begin
      fail($sformatf("ENABLE of 0: %0d result beats outstanding, expected the closed group's 15",
                     expected_beats.size()));
    end
    register_write(REG_CTRL, 32'd1);
    wait_drained(6000, "after ENABLE again");
    settle_and_check("registers");

    status_lag_limits[0] = 1.0e9;
    status_lag_limits[1] = 0.0;
    for (int trial = 0; trial < 8; trial++) begin
      status_lag_trial(trial);
    end
    $display("FIGURE status_lag_min_ns %0.1f", status_lag_limits[0]);
    $display("FIGURE status_lag_max_ns %0.1f", status_lag_limits[1]);
    settle_and_check("status lag");
  endtask

  // ------------------------------------------------------------------
  // Lag of STATUS and LIST_LEN behind the core
  //
  // A change that the core makes at a ck_core edge must not show in a read
  // whose data phase ends at or before the fourth ck_fab edge after the next
  // ck_core edge, and must show in every read whose data phase ends five
  // ck_core and ten ck_fab cycles or more after it. Each trial reads one
  // register in every ck_fab cycle around such a change, at a random phase of
  // the status handshake.

  task automatic check_lag(string what, realtime change_ns, realtime reads_from_ns, logic [31:0] mask,
                           logic [31:0] old_value, logic [31:0] new_value);
    realtime old_until_ns;
    realtime new_from_ns;
    realtime first_new_ns;
    logic [31:0] value;
    logic seen_new;
    logic covered_old;
    logic covered_new;
    old_until_ns = fab_edge_after(change_ns + period_ns) + 3.0 * FAB_PERIOD_PS / 1000.0;
    new_from_ns = change_ns + 5.0 * period_ns + 10.0 * FAB_PERIOD_PS / 1000.0;
    seen_new = 1'b0;
    covered_old = 1'b0;
    covered_new = 1'b0;
    first_new_ns = 0;
    if (change_ns < reads_from_ns) begin
      fail($sformatf("%s: the change at %0.1f ns came before the reads", what, change_ns));
      return;
    end
    foreach (ahb_replies[slot]) begin
      value = ahb_replies[slot].rdata & mask;
      checks_done++;
      if (ahb_reply_times[slot] < old_until_ns + 0.01) begin
        covered_old = 1'b1;
        if (value !== (old_value & mask)) begin
          fail($sformatf("%s: read ending %0.1f ns after the change shows %h, before the lower bound (%0.1f ns)",
                         what, ahb_reply_times[slot] - change_ns, value, old_until_ns - change_ns));
          return;
        end
      end else if (ahb_reply_times[slot] >= new_from_ns) begin
        covered_new = 1'b1;
        if (value !== (new_value & mask)) begin
          fail($sformatf("%s: read ending %0.1f ns after the change shows %h, after the upper bound (%0.1f ns)",
                         what, ahb_reply_times[slot] - change_ns, value, new_from_ns - change_ns));
          return;
        end
      end else if (value !== (old_value & mask) && value !== (new_value & mask)) begin
        fail($sformatf("%s: read ending %0.1f ns after the change shows %h", what,
                       ahb_reply_times[slot] - change_ns, value));
        return;
      end
      if (seen_new && value !== (new_value & mask)) begin
        fail($sformatf("%s: the old value returned %0.1f ns after the change", what,
                       ahb_reply_times[slot] - change_ns));
        return;
      end
      if (!seen_new && value === (new_value & mask)) begin
        seen_new = 1'b1;
        first_new_ns = ahb_reply_times[slot];
      end
    end
    if (!covered_old || !covered_new) begin
      fail($sformatf("%s: the reads did not span both bounds", what));
      return;
    end
    if (first_new_ns - change_ns < status_lag_limits[0]) begin
      status_lag_limits[0] = first_new_ns - change_ns;
    end
    if (first_new_ns - change_ns > status_lag_limits[1]) begin
      status_lag_limits[1] = first_new_ns - change_ns;
    end
  endtask

  // Reads of one register in every ck_fab cycle, and a change started after a delay
  task automatic lag_reads(logic [4:0] address, real delay_ns, int change, int length,
                           output realtime reads_from_ns);
    ahb_request_t requests[$];
    logic [255:0] list[$];
    repeat (40) begin
      requests.push_back(ahb_word(1'b0, address, 32'd0));
    end
    repeat (length) begin
      list.push_back(random_node(64));
    end
    @(posedge ck_fab);
    reads_from_ns = $realtime;
    fork
      ahb_sequence(requests);
      begin
        #(delay_ns);
        if (change == 0) begin
          send_list(list);
        end else begin
          result_hold_low = 1'b0;
        end
      end
    join
  endtask

  task automatic status_lag_trial(int trial);
    position_t group[$];
    realtime reads_from_ns;
    int length;

    // BUSY rises at the edge where an idle core accepts a beat
    lag_reads(REG_STATUS, real'(random_range(0, 800)) / 10.0, 0, 1, reads_from_ns);
    check_lag("BUSY rising", list_first_beat_ns, reads_from_ns, 32'h2, 32'h0, 32'h2);

    // LIST_LEN takes the length two ck_core edges after the last beat
    length = 2 + trial % 2;
    lag_reads(REG_LIST_LEN, real'(random_range(0, 800)) / 10.0, 0, length, reads_from_ns);
    check_lag("LIST_LEN", list_last_beat_ns + 2.0 * period_ns, reads_from_ns, 32'h1FF, 32'd1, 32'(length));

    // BUSY falls at the edge where the last result beat moves
    result_hold_low = 1'b1;
    repeat (2) begin
      group = {random_target(8)};
      send_group(group, scale_register);
    end
    wait_core_cycles(500);
    lag_reads(REG_STATUS, real'(random_range(0, 800)) / 10.0, 1, 0, reads_from_ns);
    check_lag("BUSY falling", result_last_ns, reads_from_ns, 32'h2, 32'h2, 32'h0);
    wait_drained(2000, "status lag");
    wait_fab_cycles(20);
  endtask

  // ------------------------------------------------------------------
  // Minimum-length resets in every cycle of a crossing

  task automatic cross_iteration(logic core, logic fab, logic overflow, real offset_ns, inout int failures_before);
    logic [31:0] data;
    logic [2:0] ovf_after_reset;
    logic [7:0] scale;
    scale = 8'(random_range(20, 34));
    if (overflow) begin
      send_overflow_job(3'b001);
    end else begin
      @(posedge ck_fab);
      if (random_bit()) begin
        register_write(REG_SCALE, {24'd0, scale});
      end else begin
        register_write(REG_CTRL, 32'd1);
      end
    end
    #(offset_ns);
    reset_assert(core, fab);
    #(reset_length_ns());

    // Offer work from the first cycle after the release
    send_random_job(2, 2, 64, scale);
    if (fab) begin
      release_fab_with_access(1'b0, REG_OVF, 32'd0, "crossing reset");
      if (core) begin
        #(3.1);
        reset_release_core();
      end
    end else begin
      release_core_with_access("crossing reset", 1'b0);
    end
    wait_core_out_of_reset("crossing reset");
    register_read(REG_OVF, data);
    ovf_after_reset = data[2:0];
    if (fab && data[2:0] !== 3'd0 || data[2:1] !== 2'd0) begin
      fail($sformatf("crossing reset: OVF %b after the reset", data[2:0]));
    end
    register_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "crossing reset: CTRL");
    if (fab) begin
      register_expect(REG_SCALE, 32'hFFFF_FFFF, 32'd0, "crossing reset: SCALE");
    end

    // The crossings work again, and so does the engine
    start_engine(scale);
    wait_drained(3000, "after a crossing reset");
    wait_fab_cycles(30);
    register_read(REG_OVF, data);
    if (data[2:0] !== ovf_after_reset) begin
      fail($sformatf("crossing reset: OVF went from %b to %b with no overflow", ovf_after_reset, data[2:0]));
    end
    register_read(REG_STATUS, data);
    if (data[STATUS_LIST_OVF] !== 1'b0 || data[6:0] !== 7'd0) begin
      fail($sformatf("crossing reset: STATUS %h when idle", data));
    end
    register_write(REG_OVF, 32'd7);
    if (error_count != failures_before) begin
      $display("BENCH crossing reset core %b fab %b overflow %b at %0.1f ns failed", core, fab, overflow,
               offset_ns);
      failures_before = error_count;
    end
  endtask

  task automatic run_reset_cross();
    logic [31:0] data;
    real transfer_ns;
    longint start;
    real event_ns;
    int failures;
    int iterations;
    start_engine(8'd24);
    failures = error_count;
    iterations = 0;

    // Length of a settings transfer, from the write to SYNC_PENDING read clear
    @(posedge ck_fab);
    register_write(REG_SCALE, 32'd24);
    transfer_ns = $realtime;
    do begin
      register_read(REG_STATUS, data);
    end while (data[STATUS_SYNC_PENDING] && $realtime - transfer_ns < 2000.0);
    transfer_ns = $realtime - transfer_ns;
    $display("FIGURE settings_transfer_ns %0.1f", transfer_ns);

    // Time from an overflow job to its OVF bit
    start = core_cycle;
    send_overflow_job(3'b001);
    wait_drained(2000, "overflow timing");
    event_ns = real'(core_cycle - start) * period_ns;
    wait_register_bits(REG_OVF, 32'd1, 32'd1, 64, "overflow timing");
    register_write(REG_OVF, 32'd7);

    // Each reset kind across the settings transfer and across the overflow event
    for (int kind = 0; kind < 3; kind++) begin
      for (real offset = 0.0; offset < transfer_ns + 20.0; offset += 2.5) begin
        cross_iteration(kind != 1, kind != 0, 1'b0, offset, failures);
        iterations++;
      end
      for (real offset = event_ns - 40.0; offset < event_ns + 80.0; offset += 2.5) begin
        cross_iteration(kind != 1, kind != 0, 1'b1, offset, failures);
        iterations++;
      end
    end
    $display("FIGURE reset_cross_iterations %0d", iterations);
    settle_and_check("crossing resets");
  endtask

  // Each run in its own process, which keeps the compiled processes small
  logic run_go = 1'b0;
  logic run_finished = 1'b0;

  initial begin
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "random") begin
      run_random();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "scale") begin
      run_scale();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "overflow") begin
      run_overflow();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "core_reset") begin
      run_core_reset();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "fab_reset") begin
      run_fab_reset();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "extremes") begin
      run_extremes();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "short") begin
      run_short();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "regs") begin
      run_regs();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_cross") begin
      run_reset_cross();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (!(test_name inside {"workload", "random", "backpressure", "scale", "overflow", "core_reset", "fab_reset",
                            "extremes", "short", "regs", "reset_cross"})) begin
      fail($sformatf("no run named %s", test_name));
      run_finished = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Sequencing, watchdog and verdict

  // The design's assertions wait until the resets have acted. From a random
  // start a reset net derived by a flop can begin low, and its RTL flops are
  // then reset only at their first clock edge, which the assertions sample.
  initial begin
    $assertoff;
  end

  initial begin
    longint watchdog_us;
    string start;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) begin
      watchdog_us = 3000;
    end
    random_seed(seed);
    if ($value$plusargs("sync_jitter=%d", sync_jitter_seed)) begin
      scan_in = {1'b1, 18'(sync_jitter_seed)};
      $display("BENCH synchronizer jitter on, seed %0d", sync_jitter_seed);
    end
    node_random = new(seed, 1);
    target_random = new(seed, 2);
    sink_random = new(seed, 3);
    bus_random = new(seed, 4);
    fork
      begin
        #(real'(watchdog_us) * 1000.0);
        fail($sformatf("watchdog: %s still running after %0d us", test_name, watchdog_us));
        $error("watchdog");
        $finish;
      end
    join_none

    $display("BENCH run %s seed %0d, ck_core %0.3f ns", test_name, seed, period_ns);
    if (!$value$plusargs("start=%s", start)) begin
      power_up();
    end else if (start inside {"core", "fab", "both"}) begin
      power_up_alone(start);
    end else begin
      fail($sformatf("no start named %s", start));
    end
    run_go = 1'b1;
    wait (run_finished);

`ifdef FPE_SYNC_JITTER_REPORT
    // Only RTL builds hold the model's package
    $display("BENCH synchronizer jitter: %0d synchronizers, %0d of %0d changes delayed",
             fpe_sync_jitter_pkg::states.size(), fpe_sync_jitter_pkg::delays, fpe_sync_jitter_pkg::draws);
`endif
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH %s: %0d checks, %0d result beats, %0d failures", test_name, checks_done, result_beats_received,
             error_count);
    if (error_count == 0 && checks_done > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("bench failed");
    end
    $finish;
  end

endmodule
