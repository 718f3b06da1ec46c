// Self-checking testbench of one tile, driven at its own ports and checked against the reference model.
module fpe_tile_tb;

  import fpe_model_pkg::*;
  import fpe_tb_pkg::*;

  localparam real DRIVE_DELAY_NS = 0.2;
  localparam int RESULT_LATENCY = 26;
  localparam int RESULT_SLOTS = 2;
  localparam int MAX_PASS_NODES = 40;
  localparam int NUM_TILES = 4;
  localparam longint POSITION_MAX = 64'sh7FFF_FFFF;
  localparam longint POSITION_MIN = -64'sh8000_0000;
  localparam longint UNIT = 65536;

  // Sustained workload, drawn as the engine's workload run draws it
  localparam int WORKLOAD_LIST_NODES = 768;
  localparam int WORKLOAD_LIST_MIN = 64;
  localparam int WORKLOAD_LIST_MAX = 256;
  localparam int WORKLOAD_PASSES_PER_LIST = 4;
  localparam int WORKLOAD_SPAN_UNITS = 1024;
  localparam int WORKLOAD_TARGET_SPAN_UNITS = WORKLOAD_SPAN_UNITS / 8 + 1;
  localparam logic [7:0] WORKLOAD_SCALE = 8'd36;
  localparam int LOADER_FIRST_WORD_DELAY = 2;

  typedef logic [NODE_BITS-1:0] node_t;

  // One cycle at the tile's inputs
  typedef struct {
    logic node_valid;
    logic node_first;
    logic node_last;
    node_t node;
    logic load_valid;
    logic [1:0] load_word;
    logic [31:0] load_data;
    logic wait_slot;
    int reset_cycles;
  } step_t;

  typedef struct {
    logic [1:0] word;
    logic [31:0] data;
    int delay;
  } load_write_t;

  typedef struct {
    logic [63:0] data;
    logic overflow;
    logic last;
    int pass;
    int component;
    int nodes;
    longint ready_edge;
    logic reported;
  } beat_t;

  typedef struct {
    int pass;
    logic loaded;
    logic ended;
    longint last_edge;
  } open_pass_t;

  // A one-node pass whose terms' classes were worked by hand
  typedef struct {
    logic [NODE_BITS-1:0] node;
    position_t target;
    logic [2:0] special;
    string name;
  } worked_case_t;

  class pass_plan;
    node_t nodes[$];
    position_t target;
    logic [7:0] scale;
  endclass

  // Run settings
  string test_name;
  int unsigned seed;
  real period_ns;
  int error_count = 0;
  longint checks_done = 0;

  // Ports
  logic ck_core = 1'b0;
  logic rst_n = 1'b1;
  logic nd_valid = 1'b0;
  logic nd_first = 1'b0;
  logic nd_last = 1'b0;
  logic [207:0] nd_data = '0;
  logic tl_valid = 1'b0;
  logic [1:0] tl_word = '0;
  logic [31:0] tl_data = '0;
  wire rs_valid;
  logic rs_ready = 1'b0;
  wire [63:0] rs_data;
  wire rs_last;
  wire rs_ovf;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  fpe_tile dut (
    .ck_core(ck_core),
    .rst_n(rst_n),
    .nd_valid(nd_valid),
    .nd_first(nd_first),
    .nd_last(nd_last),
    .nd_data(nd_data),
    .tl_valid(tl_valid),
    .tl_word(tl_word),
    .tl_data(tl_data),
    .rs_valid(rs_valid),
    .rs_ready(rs_ready),
    .rs_data(rs_data),
    .rs_last(rs_last),
    .rs_ovf(rs_ovf),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: stopping after %0d failures", error_count);
      $error("bench failures");
      $finish;
    end
  endfunction

  // ------------------------------------------------------------------
  // Clock and port sampling

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.5;
    end
    forever begin
      #(period_ns / 2.0);
      ck_core = ~ck_core;
    end
  end

  // Outputs are taken at the falling edge and inputs driven just after the rising edge
  logic rs_valid_seen = 1'b0;
  logic [63:0] rs_data_seen = '0;
  logic rs_last_seen = 1'b0;
  logic rs_ovf_seen = 1'b0;
  logic in_reset = 1'b1;

  always @(negedge ck_core) begin
    rs_valid_seen = rs_valid;
    rs_data_seen = rs_data;
    rs_last_seen = rs_last;
    rs_ovf_seen = rs_ovf;
    if (in_reset && rs_valid !== 1'b0) begin
      fail($sformatf("rs_valid %b in reset", rs_valid));
    end
  end

  // Generators of the idle filler and the result sink
  random_source filler_random;
  random_source sink_random;

  // ------------------------------------------------------------------
  // Stimulus plan, built before the run

  class stimulus;

    random_source source;
    step_t script[$];
    load_write_t pending_loads[$];
    worked_case_t worked[$];

    // Shadow target as it stands once every queued word is written
    logic [31:0] future_word [3];
    logic [3:0] future_known;

    function new(int unsigned seed);
      source = new(seed, 0);
      future_known = 4'd0;
    endfunction

    function logic [31:0] random_word();
      return source.word();
    endfunction

    function logic random_bit();
      return source.one_bit();
    endfunction

    function int random_range(int low, int high);
      return source.range(low, high);
    endfunction

    function logic random_percent(int value);
      return source.percent(value);
    endfunction

    function int clamp(int value, int low, int high);
      return value < low ? low : (value > high ? high : value);
    endfunction

    function logic [6:0] random_fraction();
      logic [31:0] bits;
      bits = random_word();
      case (bits[31:28])
        4'd0: return 7'h00;
        4'd1: return 7'h7F;
        4'd2: return 7'h40;
        4'd3: return 7'h01;
        4'd4: return 7'h7E;
        4'd5, 4'd6: return 7'(1 << bits[2:0]) | 7'(1 << bits[6:4]);
        default: return bits[6:0];
      endcase
    endfunction

    function bf16_t random_bf16(int low_exponent_field, int high_exponent_field, int negative_percent);
      return {random_percent(negative_percent), 8'(random_range(low_exponent_field, high_exponent_field)),
              random_fraction()};
    endfunction

    // Exponent fields at both ends of the range and around one
    function bf16_t edge_bf16(int negative_percent);
      int edges[14] = '{0, 1, 2, 3, 125, 126, 127, 128, 129, 251, 252, 253, 254, 255};
      return {random_percent(negative_percent), 8'(edges[random_range(0, 13)]), random_fraction()};
    endfunction

    function bf16_t wild_bf16(int negative_percent);
      if (random_percent(30)) begin
        return edge_bf16(negative_percent);
      end
      return random_bf16(0, 255, negative_percent);
    endfunction

    function bf16_t special_value(int index);
      bf16_t values[12] = '{16'h0000, 16'h8000, 16'h7F80, 16'hFF80, 16'h7FC0, 16'hFF81, 16'h7F7F, 16'hFF7F,
                            16'h0080, 16'h0001, 16'h8041, 16'h3F80};
      return values[index];
    endfunction

    function bf16_t special_bf16();
      return special_value(random_range(0, 11));
    endfunction

    // Field 0 mass, 1 to 5 Q, 6 eps2
    function node_t special_field_node(position_t target, int field_index, int value);
      bf16_t field[7];
      field[0] = random_bf16(120, 134, 10);
      for (int index = 1; index < 6; index++) begin
        field[index] = random_percent(50) ? BF16_ZERO : random_bf16(115, 130, 50);
      end
      field[6] = random_percent(50) ? BF16_ZERO : random_bf16(100, 128, 0);
      field[field_index] = special_value(value);
      return build_node(target, random_percent(20) ? 0 : signed_displacement(random_magnitude(8, 24)),
                        random_percent(20) ? 0 : signed_displacement(random_magnitude(8, 24)),
                        random_percent(20) ? 0 : signed_displacement(random_magnitude(8, 24)), field[0], field[1],
                        field[2], field[3], field[4], field[5], field[6]);
    endfunction

    // Magnitude in LSB with its leading one at a random bit from low_bit to high_bit
    function longint random_magnitude(int low_bit, int high_bit);
      int leading;
      longint rest;
      leading = random_range(low_bit, high_bit);
      rest = {random_word(), random_word()};
      rest = rest & ((64'sd1 << leading) - 1);
      return (64'sd1 << leading) | rest;
    endfunction

    function longint signed_displacement(longint magnitude);
      return random_bit() ? -magnitude : magnitude;
    endfunction

    // Zero, one LSB, a power of two, any size, or the full span
    function longint random_displacement();
      case (random_range(0, 9))
        0, 1: return 0;
        2: return signed_displacement(1);
        3: return signed_displacement(64'sd1 << random_range(0, 31));
        4: return signed_displacement(64'sd4294967295 - random_range(0, 2));
        default: return signed_displacement(random_magnitude(0, 31));
      endcase
    endfunction

    // Node coordinate at a displacement from the target, kept inside the position range
    function logic signed [31:0] place(logic signed [31:0] target, longint displacement);
      longint position;
      position = longint'(target) + displacement;
      if (position > POSITION_MAX || position < POSITION_MIN) begin
        position = longint'(target) - displacement;
      end
      if (position > POSITION_MAX) begin
        position = POSITION_MAX;
      end
      if (position < POSITION_MIN) begin
        position = POSITION_MIN;
      end
      return 32'(position);
    endfunction

    function logic signed [31:0] random_coordinate();
      case (random_range(0, 9))
        0: return 32'sh8000_0000 + 32'(random_range(0, 2));
        1: return 32'sh7FFF_FFFF - 32'(random_range(0, 2));
        2, 3: return 32'(random_range(-16 * 65536, 16 * 65536));
        default: return random_word();
      endcase
    endfunction

    function position_t any_target();
      position_t target;
      target.x = random_coordinate();
      target.y = random_coordinate();
      target.z = random_coordinate();
      return target;
    endfunction

    function node_t build_node(position_t target, longint dx, longint dy, longint dz, bf16_t mass, bf16_t q_xx,
                               bf16_t q_xy, bf16_t q_xz, bf16_t q_yy, bf16_t q_yz, bf16_t eps2);
      position_t position;
      logic [255:0] record;
      position.x = place(target.x, dx);
      position.y = place(target.y, dy);
      position.z = place(target.z, dz);
      record = make_node(position, mass, q_xx, q_xy, q_xz, q_yy, q_yz, eps2);
      return record[NODE_BITS-1:0];
    endfunction

    // Node classes
    localparam int CLASS_NORMAL = 0;
    localparam int CLASS_WILD = 1;
    localparam int CLASS_TINY = 2;
    localparam int CLASS_HUGE = 3;
    localparam int CLASS_EXACT = 4;
    localparam int CLASS_FLAT = 5;
    localparam int CLASS_SPECIAL = 6;
    localparam int CLASS_COUNT = 7;

    function int random_class();
      int pick;
      int bounds[CLASS_COUNT] = '{22, 36, 50, 62, 80, 90, 100};
      pick = random_range(0, 99);
      for (int class_id = 0; class_id < CLASS_COUNT; class_id++) begin
        if (pick < bounds[class_id]) begin
          return class_id;
        end
      end
      return CLASS_NORMAL;
    endfunction

    // A node of a tree walk: moderate mass, small Q, some softening
    function node_t normal_node(position_t target);
      longint d[3];
      bf16_t q[5];
      foreach (d[axis]) begin
        d[axis] = random_percent(10) ? 0 : signed_displacement(random_magnitude(4, 24));
      end
      foreach (q[index]) begin
        q[index] = random_percent(40) ? BF16_ZERO : random_bf16(117, 129, 50);
      end
      return build_node(target, d[0], d[1], d[2], random_bf16(121, 133, 5), q[0], q[1], q[2], q[3], q[4],
                        random_percent(40) ? BF16_ZERO : random_bf16(107, 127, 0));
    endfunction

    // Every field over the whole exponent range, the ends weighted
    function node_t wild_node(position_t target);
      bf16_t q[5];
      foreach (q[index]) begin
        q[index] = random_percent(20) ? BF16_ZERO : wild_bf16(50);
      end
      return build_node(target, random_displacement(), random_displacement(), random_displacement(), wild_bf16(30),
                        q[0], q[1], q[2], q[3], q[4], random_percent(30) ? BF16_ZERO : wild_bf16(15));
    endfunction

    // Close nodes of tiny mass and Q, where products and sums fall to the flush threshold
    function node_t tiny_node(position_t target);
      longint d[3];
      bf16_t q[5];
      foreach (d[axis]) begin
        d[axis] = random_percent(15) ? 0 : signed_displacement(random_magnitude(0, 10));
      end
      foreach (q[index]) begin
        q[index] = random_percent(50) ? BF16_ZERO : random_bf16(1, 45, 50);
      end
      return build_node(target, d[0], d[1], d[2], random_percent(10) ? BF16_ZERO : random_bf16(1, 45, 10), q[0], q[1],
                        q[2], q[3], q[4], random_percent(60) ? BF16_ZERO : random_bf16(1, 40, 0));
    endfunction

    // Far nodes of huge mass and Q, up to the overflow threshold; q_xx + q_yy may overflow
    function node_t huge_node(position_t target);
      longint d[3];
      bf16_t q[5];
      foreach (d[axis]) begin
        d[axis] = signed_displacement(random_magnitude(18, 31));
      end
      foreach (q[index]) begin
        q[index] = random_percent(30) ? BF16_ZERO : random_bf16(200, 254, 50);
      end
      if (random_percent(40)) begin
        q[0] = random_bf16(250, 254, 50);
        q[3] = {q[0][15], 8'(random_range(250, 254)), random_fraction()};
      end
      return build_node(target, d[0], d[1], d[2], random_bf16(200, 254, 10), q[0], q[1], q[2], q[3], q[4],
                        random_percent(50) ? BF16_ZERO : random_bf16(150, 254, 5));
    endfunction

    // Q component whose product with a power-of-two displacement has a chosen exponent field
    function bf16_t exact_component(int product_field, int displacement_field);
      return {random_bit(), 8'(clamp(product_field - displacement_field + 127, 1, 254)), random_fraction()};
    endfunction

    // The negation of source * d_source / d_target, moved by a few units in the last place
    function bf16_t cancelling(bf16_t source, int source_field, int target_field);
      int field;
      int fraction;
      field = int'(source[14:7]) + source_field - target_field;
      fraction = clamp(int'(source[6:0]) + random_range(-2, 2), 0, 127);
      if (field < 1 || field > 254 || source[14:7] == 8'd0) begin
        return source;
      end
      return {~source[15], 8'(field), 7'(fraction)};
    endfunction

    // Power-of-two displacements make every product q*d an exact shift of its Q component, so that the adds
    // of the contraction see operands chosen here: equal exponents, a set distance or a near cancellation.
    function node_t exact_node(position_t target);
      longint d[3];
      int field[3];
      int base;
      int shift;
      bf16_t q_xx, q_xy, q_xz, q_yy, q_yz, q_zz;
      foreach (d[axis]) begin
        if (random_percent(15)) begin
          d[axis] = 0;
          field[axis] = 127;
        end else begin
          shift = random_range(0, 31);
          d[axis] = signed_displacement(64'sd1 << shift);
          field[axis] = 127 + shift - 16;
        end
      end
      case (random_range(0, 3))
        0: base = random_range(1, 24);
        1: base = random_range(231, 254);
        default: base = random_range(100, 154);
      endcase
      q_xx = exact_component(base + (random_percent(40) ? 0 : random_range(-12, 12)), field[0]);
      q_xy = exact_component(base + (random_percent(40) ? 0 : random_range(-12, 12)), field[1]);
      q_xz = exact_component(base + (random_percent(40) ? 0 : random_range(-12, 12)), field[2]);
      q_yy = exact_component(base + (random_percent(40) ? 0 : random_range(-12, 12)), field[1]);
      q_yz = exact_component(base + (random_percent(40) ? 0 : random_range(-12, 12)), field[2]);
      q_zz = bf16_neg(bf16_add(q_xx, q_yy));
      case (random_range(0, 6))
        0: q_xy = cancelling(q_xx, field[0], field[1]);
        1: q_yy = cancelling(q_xy, field[0], field[1]);
        2: q_yz = cancelling(q_xz, field[0], field[1]);
        3: q_xz = cancelling(q_zz, field[2], field[0]);
        4: q_xz = cancelling(q_xx, field[0], field[2]);
        5: q_yz = cancelling(q_xy, field[0], field[2]);
        default: ;
      endcase
      return build_node(target, d[0], d[1], d[2], random_percent(50) ? BF16_ZERO : random_bf16(base - 10, base + 10, 20),
                        q_xx, q_xy, q_xz, q_yy, q_yz, BF16_ZERO);
    endfunction

    // Near cancellation in one add of the contraction, q_k = pair or q_k = first product + third product, with
    // the other product held at zero by a zero displacement. At product exponent fields below 8 the exact
    // difference falls under the flush threshold.
    function node_t cancel_node(position_t target, int row, logic third, int base);
      longint d[3];
      int field[3];
      int shift;
      bf16_t q_xx, q_xy, q_xz, q_yy, q_yz, q_zz;
      foreach (d[axis]) begin
        shift = random_range(0, base + 15 > 31 ? 31 : base + 15);
        d[axis] = signed_displacement(64'sd1 << shift);
        field[axis] = 127 + shift - 16;
      end
      if (third) begin
        d[1] = 0;
      end else begin
        d[2] = 0;
      end
      q_xx = exact_component(base, field[0]);
      q_xy = exact_component(base + random_range(-1, 1), field[0]);
      q_xz = exact_component(base + random_range(-1, 1), field[0]);
      q_yy = exact_component(base + random_range(-1, 1), field[1]);
      q_yz = exact_component(base + random_range(-1, 1), field[2]);
      q_zz = bf16_neg(bf16_add(q_xx, q_yy));
      case ({row[1:0], third})
        3'b000: q_xy = cancelling(q_xx, field[0], field[1]);
        3'b010: q_yy = cancelling(q_xy, field[0], field[1]);
        3'b100: q_yz = cancelling(q_xz, field[0], field[1]);
        3'b001: q_xz = cancelling(q_xx, field[0], field[2]);
        3'b011: q_yz = cancelling(q_xy, field[0], field[2]);
        default: q_xz = cancelling(q_zz, field[2], field[0]);
      endcase
      return build_node(target, d[0], d[1], d[2], random_percent(60) ? BF16_ZERO : random_bf16(1, 20, 10), q_xx,
                        q_xy, q_xz, q_yy, q_yz, BF16_ZERO);
    endfunction

    // One pair add of the contraction, q_xx*dx + q_xy*dy, q_xy*dx + q_yy*dy or q_xz*dx + q_yz*dy, with an
    // exponent distance of 5 to 9 and a smaller operand whose only bit shifted out below the sticky place is
    // its fraction bit 1, so that rounding hangs on the sticky bit alone. With d = (1, 2^-shift, 0) units r2
    // rounds to 1, w = g = 1, and a_k shows q_k to the last place.
    function node_t sticky_node(position_t target, int row, int field_large);
      longint d[3];
      int shift;
      int distance;
      int field_small;
      logic [6:0] fraction;
      bf16_t larger;
      bf16_t smaller;
      bf16_t q[5];
      int x_index;
      int y_index;
      shift = random_range(5, 12);
      d[0] = signed_displacement(UNIT);
      d[1] = signed_displacement(UNIT >> shift);
      d[2] = 0;
      distance = random_range(5, 9);
      field_small = field_large - distance;
      fraction = 7'(random_word()) & ~7'((1 << (distance - 2)) - 1);
      fraction[1] = 1'b1;
      larger = {random_bit(), 8'(field_large), 7'(random_word())};
      smaller = {random_bit(), 8'(field_small), fraction};
      foreach (q[index]) begin
        q[index] = BF16_ZERO;
      end

      // Q index 0 to 4 is q_xx, q_xy, q_xz, q_yy, q_yz; the component on dy is scaled up by 2^shift
      x_index = row;
      y_index = row == 0 ? 1 : row + 2;
      if (random_bit()) begin
        q[x_index] = larger;
        q[y_index] = {smaller[15], 8'(field_small + shift), smaller[6:0]};
      end else begin
        q[x_index] = smaller;
        q[y_index] = {larger[15], 8'(field_large + shift), larger[6:0]};
      end
      return build_node(target, d[0], d[1], d[2], BF16_ZERO, q[0], q[1], q[2], q[3], q[4], BF16_ZERO);
    endfunction

    // dqd exactly zero: no Q, or only q_xy with dy = 0; close nodes give a large w
    function node_t flat_node(position_t target);
      longint d[3];
      bf16_t mass;
      bf16_t q_xy;
      foreach (d[axis]) begin
        d[axis] = random_percent(20) ? 0 : signed_displacement(random_magnitude(0, 16));
      end
      q_xy = BF16_ZERO;
      if (random_percent(30)) begin
        d[1] = 0;
        q_xy = random_bf16(100, 140, 50);
      end
      case (random_range(0, 2))
        0: mass = random_percent(50) ? BF16_ZERO : 16'h8000;
        1: mass = random_bf16(1, 60, 10);
        default: mass = random_bf16(100, 140, 10);
      endcase
      return build_node(target, d[0], d[1], d[2], mass, BF16_ZERO, q_xy, BF16_ZERO, BF16_ZERO, BF16_ZERO,
                        random_percent(60) ? BF16_ZERO : random_bf16(1, 60, 0));
    endfunction

    // Zeros of both signs, infinities, NaNs, the largest and smallest normals and flushed subnormals
    function node_t special_node(position_t target);
      bf16_t field[7];
      foreach (field[index]) begin
        field[index] = random_percent(30) ? special_bf16() : random_bf16(110, 135, 50);
      end
      if (random_percent(20)) begin
        field[6] = random_bf16(100, 160, 100);
      end
      return build_node(target, random_displacement(), random_displacement(), random_displacement(), field[0],
                        field[1], field[2], field[3], field[4], field[5], field[6]);
    endfunction

    function node_t class_node(int class_id, position_t target);
      case (class_id)
        CLASS_WILD: return wild_node(target);
        CLASS_TINY: return tiny_node(target);
        CLASS_HUGE: return huge_node(target);
        CLASS_EXACT: return exact_node(target);
        CLASS_FLAT: return flat_node(target);
        CLASS_SPECIAL: return special_node(target);
        default: return normal_node(target);
      endcase
    endfunction

    // A node that makes one component's term exactly +-term. At d = 1 unit on one axis with no Q and no
    // softening, r2 = 1 gives rinv = w = g = 1, so a_k = mass * d_k.
    function node_t term_node(position_t target, int axis, bf16_t term);
      longint d[3];
      logic signed [31:0] coordinate;
      d = '{0, 0, 0};
      coordinate = axis == 0 ? target.x : (axis == 1 ? target.y : target.z);
      d[axis] = longint'(place(coordinate, random_bit() ? UNIT : -UNIT)) - longint'(coordinate);
      return build_node(target, d[0], d[1], d[2], d[axis] < 0 ? bf16_neg(term) : term, BF16_ZERO, BF16_ZERO,
                        BF16_ZERO, BF16_ZERO, BF16_ZERO, BF16_ZERO);
    endfunction

    // Largest finite non-zero term exponent field of a pass, or -1
    function int largest_term_field(node_t nodes[$], position_t target);
      bf16_vector_t term;
      bf16_t value;
      int largest;
      largest = -1;
      foreach (nodes[index]) begin
        term = interaction(nodes[index], target);
        for (int component = 0; component < 3; component++) begin
          value = component == 0 ? term.x : (component == 1 ? term.y : term.z);
          if (!bf16_is_zero(value) && value[14:7] != 8'hFF && int'(value[14:7]) > largest) begin
            largest = int'(value[14:7]);
          end
        end
      end
      return largest;
    endfunction

    function logic [7:0] clip_scale(int scale);
      return 8'(clamp(scale, -128, 127));
    endfunction

    // SCALE that puts the pass's largest term at 2^top, top drawn from low to high
    function logic [7:0] fitted_scale(node_t nodes[$], position_t target, int low, int high);
      int largest;
      largest = largest_term_field(nodes, target);
      if (largest < 0) begin
        return 8'(random_range(40, 127));
      end
      return clip_scale(random_range(low, high) - (largest - 127));
    endfunction

    function logic [7:0] random_scale(node_t nodes[$], position_t target);
      int pick;
      int edges[6] = '{-128, -127, -1, 0, 126, 127};
      pick = random_range(0, 99);
      if (pick < 80) begin
        return fitted_scale(nodes, target, 0, 63);
      end
      if (pick < 90) begin
        return 8'(random_range(-128, 127));
      end
      return 8'(edges[random_range(0, 5)]);
    endfunction

    static function step_t idle_step(random_source source);
      step_t step;
      step.node_valid = 1'b0;
      step.node_first = source.one_bit();
      step.node_last = source.one_bit();
      for (int index = 0; index < 13; index++) begin
        step.node[16 * index +: 16] = 16'(source.word());
      end
      step.load_valid = 1'b0;
      step.load_word = 2'(source.word());
      step.load_data = source.word();
      step.wait_slot = 1'b0;
      step.reset_cycles = 0;
      return step;
    endfunction

    // Append one cycle, with the next queued target word if it is due
    function void push_step(step_t step);
      if (!step.load_valid && pending_loads.size() > 0) begin
        if (pending_loads[0].delay > 0) begin
          pending_loads[0].delay--;
        end else begin
          step.load_valid = 1'b1;
          step.load_word = pending_loads[0].word;
          step.load_data = pending_loads[0].data;
          void'(pending_loads.pop_front());
        end
      end
      script.push_back(step);
    endfunction

    function void queue_word(logic [1:0] word, logic [31:0] data, int delay);
      load_write_t write;
      write.word = word;
      write.data = data;
      write.delay = delay;
      pending_loads.push_back(write);
      if (word != 2'd3) begin
        future_word[word] = data;
      end
      future_known[word] = 1'b1;
    endfunction

    localparam int LOAD_IN_ORDER = 0;
    localparam int LOAD_SCALE_FIRST = 1;
    localparam int LOAD_SHUFFLED = 2;
    localparam int LOAD_SPREAD = 3;

    // Queue a whole target; the words go out on the next cycles, with a pass or without
    function void queue_target(position_t target, logic [7:0] scale, int style);
      logic [1:0] order[4];
      logic [31:0] data[4];
      int other;
      logic [1:0] swap;
      order = '{2'd0, 2'd1, 2'd2, 2'd3};
      if (style == LOAD_SCALE_FIRST) begin
        order = '{2'd3, 2'd0, 2'd1, 2'd2};
      end else if (style == LOAD_SHUFFLED) begin
        for (int index = 3; index > 0; index--) begin
          other = random_range(0, index);
          swap = order[index];
          order[index] = order[other];
          order[other] = swap;
        end
      end
      data = '{target.x, target.y, target.z, {random_word() & 32'hFFFF_FF00} | {24'd0, scale}};
      foreach (order[index]) begin
        queue_word(order[index], data[order[index]], style == LOAD_SPREAD ? random_range(0, 3) : 0);
      end
    endfunction

    function position_t future_target();
      position_t target;
      target.x = future_word[0];
      target.y = future_word[1];
      target.z = future_word[2];
      return target;
    endfunction

    function void emit_idle(int cycles);
      repeat (cycles) begin
        push_step(idle_step(source));
      end
    endfunction

    function void drain_loads();
      while (pending_loads.size() > 0) begin
        emit_idle(1);
      end
    endfunction

    // A pass on consecutive cycles; the first node waits for a free result slot
    function void emit_pass(node_t nodes[$], logic truncated = 1'b0);
      step_t step;
      foreach (nodes[index]) begin
        step = idle_step(source);
        step.node_valid = 1'b1;
        step.node_first = index == 0;
        step.node_last = index == nodes.size() - 1 && !truncated;
        step.node = nodes[index];
        step.wait_slot = index == 0;
        push_step(step);
      end
    endfunction

    function void emit_reset(int cycles);
      step_t step;
      drain_loads();
      step = idle_step(source);
      step.reset_cycles = cycles;
      script.push_back(step);
      future_known = 4'd0;
    endfunction

    // A loaded pass with its target written just before it
    function void loaded_pass(node_t nodes[$], position_t target, logic [7:0] scale);
      queue_target(target, scale, LOAD_IN_ORDER);
      drain_loads();
      emit_pass(nodes);
      emit_idle(random_range(0, 2));
    endfunction

    function pass_plan class_plan(int class_id, int length);
      pass_plan plan;
      logic mixed;
      plan = new();
      plan.target = any_target();
      mixed = random_percent(10);
      repeat (length) begin
        plan.nodes.push_back(class_node(mixed ? random_range(0, CLASS_COUNT - 1) : class_id, plan.target));
      end
      plan.scale = random_scale(plan.nodes, plan.target);
      return plan;
    endfunction

    // ------------------------------------------------------------------
    // Runs

    // Passes of random classes and lengths, the next target written during the current pass, back to back or
    // with gaps, some unloaded or partly loaded, others with a word in the cycle of nd_first.
    function void plan_random(int passes);
      pass_plan current;
      pass_plan next;
      int choice;
      next = class_plan(random_class(), random_range(1, MAX_PASS_NODES));
      queue_target(next.target, next.scale, random_range(LOAD_IN_ORDER, LOAD_SPREAD));
      drain_loads();
      for (int pass = 0; pass < passes; pass++) begin
        current = next;
        next = class_plan(random_class(), random_range(1, MAX_PASS_NODES));
        choice = random_range(0, 99);
        if (choice < 8) begin
          // next pass unloaded
        end else if (choice < 13) begin
          queue_word(2'd0, next.target.x, 0);
          queue_word(2'd1, next.target.y, random_range(0, 2));
          queue_word(2'd2, next.target.z, 0);
        end else if (choice < 20 && future_known == 4'hF) begin
          next.target = future_target();
          next.scale = random_scale(next.nodes, next.target);
          queue_word(2'd3, {24'd0, next.scale}, random_range(0, 2));
        end else begin
          queue_target(next.target, next.scale, random_range(LOAD_IN_ORDER, LOAD_SPREAD));
        end
        emit_pass(current.nodes);
        emit_idle(random_percent(45) ? 0 : random_range(1, 6));
        if (random_percent(85)) begin
          drain_loads();
        end
      end
      drain_loads();
    endfunction

    // Every term exponent on each axis at a SCALE that keeps it in view, then at the 64-bit limit, rounding
    // amounts and the SCALE ends, then each node class in its own passes.
    function void plan_corners();
      node_t nodes[$];
      position_t target;
      bf16_t term;
      int amount;
      int scale;
      int field;
      int base;
      int edges[8] = '{-128, -127, -64, -1, 0, 1, 126, 127};

      // Term exponents
      for (int axis = 0; axis < 3; axis++) begin
        for (int block = 0; block < 64; block++) begin
          target = any_target();
          nodes = {};
          for (int index = 0; index < 4; index++) begin
            nodes.push_back(term_node(target, axis, {random_bit(), 8'(4 * block + index), random_fraction()}));
          end
          loaded_pass(nodes, target, fitted_scale(nodes, target, 40, 62));
        end
      end

      // Fit limit and rounding
      for (int axis = 0; axis < 3; axis++) begin
        for (int trial = 0; trial < 24; trial++) begin
          amount = trial < 12 ? 63 + random_range(0, 3) : random_range(-2, 10);
          field = random_range(1, 254);
          scale = amount + 125 - field;
          if (scale < -128 || scale > 127) begin
            field = amount + 125 - random_range(-128, 127);
            field = field < 1 ? 1 : (field > 254 ? 254 : field);
            scale = amount + 125 - field;
          end
          target = any_target();
          term = {random_bit(), 8'(field), random_percent(40) ? 7'd0 : random_fraction()};
          nodes = {term_node(target, axis, term)};
          loaded_pass(nodes, target, clip_scale(scale));
        end
      end

      // SCALE ends
      foreach (edges[index]) begin
        target = any_target();
        nodes = {};
        repeat (random_range(1, 12)) begin
          nodes.push_back(random_percent(50) ? normal_node(target) : wild_node(target));
        end
        loaded_pass(nodes, target, 8'(edges[index]));
      end

      // Displacements of zero, one LSB and the full span
      for (int trial = 0; trial < 12; trial++) begin
        target.x = random_bit() ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
        target.y = random_coordinate();
        target.z = random_bit() ? 32'sh8000_0000 : random_coordinate();
        nodes = {};
        repeat (random_range(2, 10)) begin
          nodes.push_back(build_node(target, random_displacement(), random_displacement(), random_displacement(),
                                     random_bf16(120, 134, 10), random_percent(50) ? BF16_ZERO : random_bf16(115, 130, 50),
                                     BF16_ZERO, BF16_ZERO, BF16_ZERO, BF16_ZERO, random_percent(50) ? BF16_ZERO :
                                     random_bf16(100, 130, 0)));
        end
        loaded_pass(nodes, target, fitted_scale(nodes, target, 30, 62));
      end

      // Near cancellation in each add of the contraction
      for (int row = 0; row < 3; row++) begin
        for (int third = 0; third < 2; third++) begin
          repeat (8) begin
            base = random_percent(60) ? random_range(1, 8) : random_range(9, 140);
            target = any_target();
            nodes = {};
            repeat (random_range(3, 8)) begin
              nodes.push_back(cancel_node(target, row, third[0], base));
            end
            loaded_pass(nodes, target, fitted_scale(nodes, target, 40, 62));
          end
        end
      end

      // Rounding on the sticky bit alone in each pair add
      for (int row = 0; row < 3; row++) begin
        repeat (6) begin
          field = random_range(110, 140);
          target = any_target();
          nodes = {};
          repeat (8) begin
            nodes.push_back(sticky_node(target, row, field + random_range(-2, 2)));
          end
          loaded_pass(nodes, target, fitted_scale(nodes, target, 50, 62));
        end
      end

      // Each field at each special value: zeros, infinities, NaNs, the largest and smallest normals and
      // flushed subnormals, with the other fields ordinary. One node a pass, so that no other term's
      // overflow flag hides this one's.
      for (int field_index = 0; field_index < 7; field_index++) begin
        for (int value = 0; value < 12; value++) begin
          target = any_target();
          nodes = {special_field_node(target, field_index, value)};
          loaded_pass(nodes, target, fitted_scale(nodes, target, 30, 62));
        end
      end

      // q_xx + q_yy overflowing, along z alone and with every axis
      for (int trial = 0; trial < 8; trial++) begin
        target = any_target();
        nodes = {};
        repeat (4) begin
          base = random_bit();
          nodes.push_back(build_node(target, trial < 4 ? 0 : random_displacement(), trial < 4 ? 0 : random_displacement(),
                                     signed_displacement(random_magnitude(0, 31)), random_bf16(120, 134, 10),
                                     {base[0], 8'd254, random_fraction()}, random_percent(50) ? BF16_ZERO :
                                     random_bf16(100, 140, 50), random_percent(50) ? BF16_ZERO : random_bf16(100, 140, 50),
                                     {base[0], 8'(random_range(253, 254)), random_fraction()}, random_percent(50) ?
                                     BF16_ZERO : random_bf16(100, 140, 50), BF16_ZERO));
        end
        loaded_pass(nodes, target, fitted_scale(nodes, target, 30, 62));
      end

      // Node on the target with tiny softening: rinv up to 2^63, where h and h*s flush and g overflows
      for (int trial = 0; trial < 16; trial++) begin
        target = any_target();
        nodes = {build_node(target, 0, 0, 0, random_bf16(100, 140, 10), random_percent(50) ? BF16_ZERO :
                            random_bf16(100, 140, 50), BF16_ZERO, BF16_ZERO, BF16_ZERO, BF16_ZERO,
                            random_bf16(1 + 5 * trial, 5 + 5 * trial, 0))};
        loaded_pass(nodes, target, fitted_scale(nodes, target, 30, 62));
      end

      // Products of tiny masses at the flush threshold
      for (int trial = 0; trial < 12; trial++) begin
        target = any_target();
        nodes = {};
        repeat (random_range(3, 10)) begin
          nodes.push_back(build_node(target, random_percent(20) ? 0 : signed_displacement(random_magnitude(0, 12)),
                                     random_percent(20) ? 0 : signed_displacement(random_magnitude(0, 12)),
                                     random_percent(20) ? 0 : signed_displacement(random_magnitude(0, 12)),
                                     random_bf16(1, 40, 10), BF16_ZERO, BF16_ZERO, BF16_ZERO, BF16_ZERO, BF16_ZERO,
                                     BF16_ZERO));
        end
        loaded_pass(nodes, target, fitted_scale(nodes, target, 40, 62));
      end

      // Classes
      for (int class_id = 0; class_id < CLASS_COUNT; class_id++) begin
        repeat (class_id == CLASS_EXACT ? 24 : 10) begin
          pass_plan plan;
          plan = class_plan(class_id, random_range(1, 12));
          loaded_pass(plan.nodes, plan.target, plan.scale);
        end
      end

      plan_zz_threshold();
      plan_g_threshold();
    endfunction

    // A one-node pass, with the components whose terms must be an infinity or NaN
    function void worked_pass(string name, node_t node, position_t target, logic [2:0] special);
      worked_case_t entry;
      node_t nodes[$];
      entry.node = node;
      entry.target = target;
      entry.special = special;
      entry.name = name;
      worked.push_back(entry);
      nodes = {node};
      loaded_pass(nodes, target, fitted_scale(nodes, target, 30, 62));
    endfunction

    // q_xx + q_yy at the overflow threshold: the largest finite sum, the tie that rounds up to 2^128 and one
    // unit either side, the largest sum reached through the carry out of the significand add, and sums of
    // 2^128 or more with a zero and a non-zero fraction. Each pair meets d = (0, 0, 1) and (1, 0, 0) units with
    // eps2 = 2^10. A finite q_zz keeps every term finite, and an infinite q_zz makes all three terms NaN or
    // infinite, also where it is multiplied by dz = 0.
    function void plan_zz_threshold();
      bf16_t q_xx[10] = '{16'h7F7F, 16'h7F7F, 16'h7F7F, 16'h7EFF, 16'h7EFF, 16'h7F00, 16'h7F00, 16'h7F00, 16'h7F7F,
                          16'hFF7F};
      bf16_t q_yy[10] = '{16'h7AFF, 16'h7B00, 16'h7B01, 16'h7EFF, 16'h7F00, 16'h7F00, 16'h7F01, 16'h7F02, 16'h7F7F,
                          16'hFB00};
      logic overflow[10] = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1};
      position_t target;
      foreach (q_xx[index]) begin
        for (int axis = 0; axis < 2; axis++) begin
          target = any_target();
          worked_pass($sformatf("q_xx %h q_yy %h d%s", q_xx[index], q_yy[index], axis == 0 ? "z" : "x"),
                      build_node(target, axis == 0 ? 0 : UNIT, 0, axis == 0 ? UNIT : 0, 16'h3F80, q_xx[index],
                                 BF16_ZERO, BF16_ZERO, q_yy[index], BF16_ZERO, 16'h4480),
                      target, {3{overflow[index]}});
        end
      end
    endfunction

    // g = rinv*w at its overflow threshold, with the node on the target so that r2 = eps2. Every f_k is then
    // zero, so the terms are NaN while g overflows and zero once it is finite. eps2 = 0x14C9 is the largest
    // that overflows g (rinv 0x54CD, w 0x6A24, exponent fields summing to 381 with the product's carry) and
    // 0x14CA gives g = 0x7F7F. From 0x1482 to 0x14C9 the sum is 381 with the carry, and 0x1481 gives 383.
    function void plan_g_threshold();
      bf16_t eps2[9] = '{16'h1481, 16'h1482, 16'h1483, 16'h14C8, 16'h14C9, 16'h14CA, 16'h14CB, 16'h1501, 16'h1502};
      position_t target;
      foreach (eps2[index]) begin
        target = any_target();
        worked_pass($sformatf("eps2 %h", eps2[index]),
                    build_node(target, 0, 0, 0, random_bf16(120, 134, 10), random_bf16(115, 130, 50),
                               random_bf16(115, 130, 50), BF16_ZERO, random_bf16(115, 130, 50), BF16_ZERO,
                               eps2[index]),
                    target, {3{eps2[index] <= 16'h14C9}});
      end
    endfunction

    // Accumulations of exact terms: long runs of ones that a later term carries through, sums that wrap,
    // first terms that do not fit, and mixed-sign passes at every binary point.
    function void plan_carries();
      node_t nodes[$];
      position_t target;
      int high;
      int low;
      int axis;
      pass_plan plan;

      // Runs of ones between bit low and bit high, then carried through
      for (int trial = 0; trial < 60; trial++) begin
        target = any_target();
        axis = trial % 3;
        high = random_range(40, 62);
        low = random_range(0, high - 2);
        nodes = {};
        nodes.push_back(term_node(target, axis, {1'b0, 8'(127 + high), 7'd0}));
        nodes.push_back(term_node(target, axis, {1'b1, 8'(127 + low), 7'd0}));
        nodes.push_back(term_node(target, axis, {1'b0, 8'(127 + low), random_fraction()}));
        nodes.push_back(term_node(target, axis, {1'b1, 8'(127 + random_range(0, high)), random_fraction()}));
        nodes.push_back(term_node(target, axis, {1'b1, 8'(127 + high), 7'd0}));
        nodes.push_back(term_node(target, axis, {random_bit(), 8'(127 + random_range(0, 62)), random_fraction()}));
        loaded_pass(nodes, target, 8'd0);
      end

      // Mixed signs at random magnitudes on all axes
      for (int trial = 0; trial < 40; trial++) begin
        target = any_target();
        high = random_range(8, 62);
        nodes = {};
        repeat (random_range(8, MAX_PASS_NODES)) begin
          nodes.push_back(term_node(target, random_range(0, 2),
                                    {random_bit(), 8'(127 + random_range(high > 24 ? high - 24 : 0, high)),
                                     random_fraction()}));
        end
        loaded_pass(nodes, target, 8'd0);
      end

      // Sums that wrap, and first terms that do not fit
      for (int trial = 0; trial < 12; trial++) begin
        target = any_target();
        nodes = {};
        axis = random_range(0, 2);
        if (trial % 2 == 1) begin
          nodes.push_back(term_node(target, axis, {random_bit(), 8'(127 + 64 + random_range(0, 3)), random_fraction()}));
        end
        repeat (random_range(3, 6)) begin
          nodes.push_back(term_node(target, axis, {trial[2], 8'(127 + 62), random_fraction()}));
          nodes.push_back(term_node(target, random_range(0, 2), {random_bit(), 8'(127 + random_range(40, 62)),
                                                                 random_fraction()}));
        end
        loaded_pass(nodes, target, 8'd0);
      end

      // Tree-walk passes at every binary point
      for (int trial = 0; trial < 40; trial++) begin
        plan = class_plan(random_percent(70) ? CLASS_NORMAL : CLASS_EXACT, random_range(10, MAX_PASS_NODES));
        loaded_pass(plan.nodes, plan.target, fitted_scale(plan.nodes, plan.target, trial + 20 > 63 ? 63 : trial + 20,
                                                           trial + 20 > 63 ? 63 : trial + 20));
      end
    endfunction

    // Displacement of about 2^exponent units on each axis, at least one LSB
    function longint displacement_near(int exponent);
      int leading;
      leading = clamp(exponent + 15, 0, 31);
      return signed_displacement(random_magnitude(leading, leading));
    endfunction

    // One field at a given exponent, with the distance and the other fields chosen so that the terms stay
    // between the flush and overflow thresholds where they can: a_k is about mass/r^2 + Q/r^4, while m*d,
    // dqd (about Q*r^2) and c (about Q/r^2) must not overflow. Above 2^84, eps2 flushes g, and the terms are
    // then exact zeros.
    function node_t field_node(position_t target, int field_index, int exponent_field);
      int exponent;
      int distance;
      longint d[3];
      bf16_t field[7];
      exponent = exponent_field - 127;
      foreach (field[index]) begin
        field[index] = BF16_ZERO;
      end
      field[field_index] = {random_bit(), 8'(exponent_field), random_fraction()};
      if (field_index == 0) begin
        distance = clamp(exponent / 2, -16, 15);
        distance = clamp(distance, (exponent - 124) / 2 + 1, 124 - exponent);
        if (exponent < -100) begin
          distance = (-124 - exponent + (exponent + 124) / 2) / 2;
        end
        if (random_bit()) begin
          field[6] = {1'b0, 8'(clamp(127 + 2 * distance + random_range(-2, 2), 1, 254)), random_fraction()};
        end
      end else if (field_index < 6) begin
        distance = clamp(exponent / 4, -16, 15);
        distance = clamp(distance, (exponent - 122) / 4 + 1, (122 - exponent) / 2);
        if (exponent < -100) begin
          distance = (-124 - exponent + (exponent + 126) / 4) / 2;
        end
        for (int index = 1; index < 6; index++) begin
          if (index != field_index && random_percent(40)) begin
            field[index] = {random_bit(), 8'(clamp(exponent_field + random_range(-3, 3), 1, 254)), random_fraction()};
          end
        end
        if (random_bit()) begin
          field[0] = {1'b0, 8'(clamp(exponent_field - 3 * distance, 1, 254)), random_fraction()};
        end
      end else begin
        field[6][15] = 1'b0;
        if (exponent > 84) begin
          distance = random_range(-4, 8);
          field[0] = random_bf16(120, 134, 10);
        end else begin
          distance = clamp(exponent / 2 + random_range(-1, 0), -16, 15);
          field[0] = {1'b0, 8'(clamp(127 + (3 * (exponent > 2 * distance ? exponent : 2 * distance)) / 2 - distance,
                                     1, 254)), random_fraction()};
        end
      end
      foreach (d[axis]) begin
        d[axis] = displacement_near(distance + random_range(-1, 0));
      end
      return build_node(target, d[0], d[1], d[2], field[0], field[1], field[2], field[3], field[4], field[5],
                        field[6]);
    endfunction

    // Every exponent of every field: mass, the five Q components and eps2
    function void plan_fields();
      node_t nodes[$];
      position_t target;
      for (int field_index = 0; field_index < 7; field_index++) begin
        for (int block = 0; block < 64; block++) begin
          target = any_target();
          nodes = {};
          for (int index = 0; index < 4; index++) begin
            if (4 * block + index >= 1 && 4 * block + index <= 254) begin
              nodes.push_back(field_node(target, field_index, 4 * block + index));
            end
          end
          loaded_pass(nodes, target, fitted_scale(nodes, target, 44, 62));
        end
      end
    endfunction

    // Target words against passes: SCALE first, words 0 to 2 rewritten after word 3, partial loads,
    // words in the cycle of nd_first, unloaded passes, one-node passes back to back with a new SCALE
    // each, both result slots taken under stalls, and a reset in mid-pass and with results waiting.
    function void plan_targets();
      node_t nodes[$];
      position_t target;
      position_t other;
      logic [7:0] scale;
      pass_plan plan;

      for (int round = 0; round < 3; round++) begin
        // SCALE first, then the positions
        plan = class_plan(CLASS_NORMAL, random_range(1, 8));
        queue_target(plan.target, plan.scale, LOAD_SCALE_FIRST);
        drain_loads();
        emit_pass(plan.nodes);
        emit_idle(2);

        // Positions rewritten after word 3; the target stays loaded with its SCALE
        plan = class_plan(CLASS_NORMAL, random_range(1, 8));
        other = any_target();
        queue_target(other, plan.scale, LOAD_IN_ORDER);
        queue_word(2'd0, plan.target.x, 0);
        queue_word(2'd2, plan.target.z, 1);
        queue_word(2'd1, plan.target.y, 0);
        drain_loads();
        emit_pass(plan.nodes);
        emit_idle(1);

        // No new target: unloaded
        plan = class_plan(CLASS_NORMAL, random_range(1, 8));
        emit_pass(plan.nodes);
        emit_idle(random_range(0, 1));

        // Words 0 to 2 only: unloaded, then word 3 alone loads those positions
        plan = class_plan(CLASS_NORMAL, random_range(1, 8));
        queue_word(2'd0, plan.target.x, 0);
        queue_word(2'd1, plan.target.y, 0);
        queue_word(2'd2, plan.target.z, 0);
        drain_loads();
        emit_pass(plan.nodes);
        emit_idle(1);
        plan.scale = fitted_scale(plan.nodes, plan.target, 30, 62);
        queue_word(2'd3, {24'd0, plan.scale}, 0);
        drain_loads();
        emit_pass(plan.nodes);

        // Word 3 in the cycle of nd_first belongs to the next pass
        plan = class_plan(CLASS_NORMAL, random_range(1, 8));
        queue_word(2'd3, {24'd0, plan.scale}, 0);
        emit_pass(plan.nodes);
        emit_pass(plan.nodes);
        emit_idle(random_range(0, 1));

        // Words 0 to 2 in the cycles of nd_first: the running pass keeps the old positions
        plan = class_plan(CLASS_NORMAL, random_range(1, 8));
        other = any_target();
        queue_target(plan.target, plan.scale, LOAD_IN_ORDER);
        drain_loads();
        queue_word(2'd0, other.x, 0);
        emit_pass(plan.nodes);
        queue_word(2'd1, other.y, 0);
        emit_pass(plan.nodes);
        queue_word(2'd2, other.z, 0);
        emit_pass(plan.nodes);
        queue_word(2'd3, {24'd0, plan.scale}, 0);
        drain_loads();
        emit_pass(plan.nodes);
        emit_idle(3);

        // One-node passes back to back, word 3 with a new SCALE in every cycle
        plan = class_plan(CLASS_NORMAL, 1);
        queue_target(plan.target, plan.scale, LOAD_IN_ORDER);
        drain_loads();
        for (int pass = 0; pass < 8; pass++) begin
          scale = fitted_scale(plan.nodes, plan.target, 10, 62);
          queue_word(2'd3, {24'd0, scale}, 0);
          emit_pass(plan.nodes);
        end
        drain_loads();
        emit_idle(2);

        // Two loaded passes, then an unloaded one, in turn
        for (int pass = 0; pass < 6; pass++) begin
          plan = class_plan(random_class(), random_range(1, 4));
          if (pass % 3 != 2) begin
            queue_target(plan.target, plan.scale, random_range(LOAD_IN_ORDER, LOAD_SPREAD));
            drain_loads();
          end
          emit_pass(plan.nodes);
        end

        // Reset in mid-pass with results waiting, then a pass before any target word
        plan = class_plan(CLASS_NORMAL, 6);
        loaded_pass(plan.nodes, plan.target, plan.scale);
        plan = class_plan(CLASS_NORMAL, 30);
        queue_target(plan.target, plan.scale, LOAD_IN_ORDER);
        drain_loads();
        emit_pass(plan.nodes, 1'b1);
        emit_reset(random_range(1, 4));
        plan = class_plan(CLASS_NORMAL, 3);
        emit_pass(plan.nodes);
        emit_idle(2);
        plan = class_plan(CLASS_NORMAL, random_range(1, 8));
        queue_target(plan.target, plan.scale, random_range(LOAD_IN_ORDER, LOAD_SPREAD));
        drain_loads();
        emit_pass(plan.nodes);
        emit_idle(1);
      end
    endfunction

    // The target loader writes the four words of one tile on consecutive cycles, tile after tile
    function void queue_loader_target(position_t target, int delay);
      queue_word(2'd0, target.x, delay);
      queue_word(2'd1, target.y, 0);
      queue_word(2'd2, target.z, 0);
      queue_word(2'd3, {24'd0, WORKLOAD_SCALE}, 0);
    endfunction

    // The loader's registers hold the last word between writes
    function void hold_target_bus(int from);
      for (int index = from + 1; index < script.size(); index++) begin
        if (!script[index].load_valid) begin
          script[index].load_word = script[index - 1].load_word;
          script[index].load_data = script[index - 1].load_data;
        end
      end
    endfunction

    // The engine's sustained workload as this tile sees it. Each list is replayed once for every pass of a
    // group of 4 x NUM_TILES targets, the passes back to back with a node in every cycle. The next target
    // is written during the current pass, from the loader's first write after nd_first plus four cycles
    // for each tile ahead of this one.
    function void plan_workload(int place);
      node_t nodes[$];
      logic [255:0] record;
      int remaining;
      int length;
      int start;

      // First target before the first pass
      start = script.size();
      queue_loader_target(source.target(WORKLOAD_TARGET_SPAN_UNITS), 4 * place);
      drain_loads();

      // Lists and their passes
      remaining = WORKLOAD_LIST_NODES;
      while (remaining > 0) begin
        length = remaining;
        if (remaining > WORKLOAD_LIST_MAX) begin
          length = random_range(WORKLOAD_LIST_MIN, clamp(remaining - WORKLOAD_LIST_MIN, WORKLOAD_LIST_MIN,
                                                         WORKLOAD_LIST_MAX));
        end
        remaining -= length;
        nodes = {};
        repeat (length) begin
          record = source.node(WORKLOAD_SPAN_UNITS);
          nodes.push_back(record[NODE_BITS-1:0]);
        end
        for (int pass = 0; pass < WORKLOAD_PASSES_PER_LIST; pass++) begin
          if (remaining > 0 || pass < WORKLOAD_PASSES_PER_LIST - 1) begin
            queue_loader_target(source.target(WORKLOAD_TARGET_SPAN_UNITS), LOADER_FIRST_WORD_DELAY + 4 * place);
          end
          emit_pass(nodes);
        end
      end
      hold_target_bus(start);
    endfunction

  endclass

  stimulus plan;

  // ------------------------------------------------------------------
  // Result sink

  int ready_percent = 100;
  int stall_permille = 0;
  int stall_longest = 0;
  int stall_left = 0;

  function automatic logic next_ready();
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (stall_permille > 0 && sink_random.range(0, 999) < stall_permille) begin
      stall_left = sink_random.range(1, stall_longest);
      return 1'b0;
    end
    return sink_random.percent(ready_percent);
  endfunction

  // ------------------------------------------------------------------
  // Prediction: the tile's target registers and passes as the ports define them

  longint edge_count = 0;
  logic [31:0] shadow_word [3];
  logic [7:0] shadow_scale;
  logic shadow_loaded = 1'b0;
  logic [3:0] shadow_known = 4'd0;
  position_t active_target;
  logic [7:0] active_scale;
  logic active_loaded = 1'b0;
  logic pass_open = 1'b0;
  node_t pass_nodes[$];
  open_pass_t open_passes[$];
  beat_t expected[$];
  int passes_started = 0;
  int passes_loaded = 0;
  longint nodes_sent = 0;
  longint beats_received = 0;
  int most_outstanding = 0;
  int words_at_first = 0;
  longint stalled_cycles = 0;
  longint first_node_edge = -1;
  longint last_node_edge = -1;

  function automatic void close_pass();
    result_t result;
    beat_t beat;
    pass_open = 1'b0;
    open_passes[open_passes.size() - 1].ended = 1'b1;
    open_passes[open_passes.size() - 1].last_edge = edge_count;
    if (!active_loaded) begin
      return;
    end
    passes_loaded++;
    result = target_result(pass_nodes, active_target, active_scale);
    beat.pass = passes_started - 1;
    beat.nodes = pass_nodes.size();
    beat.reported = 1'b0;
    for (int component = 0; component < 3; component++) begin
      beat.component = component;
      beat.data = component == 0 ? result.x : (component == 1 ? result.y : result.z);
      beat.overflow = component == 0 ? result.overflow_x : (component == 1 ? result.overflow_y : result.overflow_z);
      beat.last = component == 2;
      beat.ready_edge = component == 0 ? edge_count + RESULT_LATENCY : 0;
      expected.push_back(beat);
    end
  endfunction

  // The step that the tile took at this edge
  function automatic void take_step(step_t step);
    open_pass_t record;
    if (step.node_valid) begin
      nodes_sent++;
      if (first_node_edge < 0) begin
        first_node_edge = edge_count;
      end
      last_node_edge = edge_count;
      if (step.node_first) begin
        if (pass_open) begin
          fail("bench: a pass opened inside another");
        end
        active_target.x = shadow_word[0];
        active_target.y = shadow_word[1];
        active_target.z = shadow_word[2];
        active_scale = shadow_scale;
        active_loaded = shadow_loaded;
        if (shadow_loaded && shadow_known != 4'hF) begin
          fail("bench: a loaded target with words never written");
        end
        shadow_loaded = 1'b0;
        pass_open = 1'b1;
        pass_nodes = {};
        record.pass = passes_started;
        record.loaded = active_loaded;
        record.ended = 1'b0;
        record.last_edge = 0;
        open_passes.push_back(record);
        passes_started++;
        if (open_passes.size() > most_outstanding) begin
          most_outstanding = open_passes.size();
        end
      end
      if (!pass_open) begin
        fail("bench: a node outside a pass");
      end
      pass_nodes.push_back(step.node);
      if (step.node_last) begin
        close_pass();
      end
    end

    // A word in the cycle of nd_first belongs to the next pass
    if (step.load_valid && step.node_valid && step.node_first) begin
      words_at_first++;
    end
    if (step.load_valid) begin
      if (step.load_word == 2'd3) begin
        shadow_scale = step.load_data[7:0];
        shadow_loaded = 1'b1;
      end else begin
        shadow_word[step.load_word] = step.load_data;
      end
      shadow_known[step.load_word] = 1'b1;
    end
  endfunction

  // An unloaded pass frees its place when its results would have been written
  function automatic void retire_unloaded();
    while (open_passes.size() > 0 && !open_passes[0].loaded && open_passes[0].ended &&
           edge_count >= open_passes[0].last_edge + RESULT_LATENCY) begin
      void'(open_passes.pop_front());
    end
  endfunction

  function automatic void check_results();
    string names[3];
    names = '{"acc_x", "acc_y", "acc_z"};
    if (rs_valid_seen !== 1'b0 && rs_valid_seen !== 1'b1) begin
      fail($sformatf("rs_valid is %b", rs_valid_seen));
      return;
    end
    if (rs_valid_seen) begin
      if (expected.size() == 0) begin
        fail($sformatf("result beat %h ovf %b last %b with none expected", rs_data_seen, rs_ovf_seen, rs_last_seen));
        return;
      end
      if (!expected[0].reported && edge_count < expected[0].ready_edge) begin
        expected[0].reported = 1'b1;
        fail($sformatf("pass %0d %s offered %0d edges early", expected[0].pass, names[expected[0].component],
                       expected[0].ready_edge - edge_count));
      end
      if (!expected[0].reported && (rs_data_seen !== expected[0].data || rs_ovf_seen !== expected[0].overflow ||
                                    rs_last_seen !== expected[0].last)) begin
        expected[0].reported = 1'b1;
        fail($sformatf("pass %0d %s (%0d nodes): got %h ovf %b last %b, expected %h ovf %b last %b",
                       expected[0].pass, names[expected[0].component], expected[0].nodes, rs_data_seen, rs_ovf_seen,
                       rs_last_seen, expected[0].data, expected[0].overflow, expected[0].last));
      end
      if (!rs_ready) begin
        stalled_cycles++;
      end
      if (rs_ready) begin
        checks_done++;
        beats_received++;
        if (expected[0].last) begin
          if (open_passes.size() == 0 || open_passes[0].pass != expected[0].pass) begin
            fail($sformatf("bench: pass %0d finished out of order", expected[0].pass));
          end else begin
            void'(open_passes.pop_front());
          end
        end
        void'(expected.pop_front());
        if (expected.size() > 0 && expected[0].ready_edge < edge_count + 1) begin
          expected[0].ready_edge = edge_count + 1;
        end
      end
    end else if (expected.size() > 0 && edge_count >= expected[0].ready_edge && !expected[0].reported) begin
      expected[0].reported = 1'b1;
      fail($sformatf("pass %0d %s not offered %0d edges after it was due", expected[0].pass,
                     names[expected[0].component], edge_count - expected[0].ready_edge));
    end
  endfunction

  function automatic void check_worked(worked_case_t entry);
    bf16_vector_t term;
    logic [2:0] special;
    term = interaction(entry.node, entry.target);
    special = {term.z[14:7] == 8'hFF, term.y[14:7] == 8'hFF, term.x[14:7] == 8'hFF};
    checks_done++;
    if (special !== entry.special) begin
      fail($sformatf("model: %s gives terms %h %h %h, expected non-finite zyx %b", entry.name, term.x, term.y,
                     term.z, entry.special));
    end
  endfunction

  function automatic void drive(step_t step);
    nd_valid = step.node_valid;
    nd_first = step.node_first;
    nd_last = step.node_last;
    nd_data = step.node;
    tl_valid = step.load_valid;
    tl_word = step.load_word;
    tl_data = step.load_data;
  endfunction

  // Everything in the tile is lost; the shadow words are written again before they are used
  task automatic apply_reset(int cycles);
    drive(stimulus::idle_step(filler_random));
    #(period_ns * 0.3);
    rst_n = 1'b0;
    in_reset = 1'b1;
    #(0.1);
    if (rs_valid !== 1'b0) begin
      fail("rs_valid stays high after the reset asserts");
    end
    expected = {};
    open_passes = {};
    pass_open = 1'b0;
    shadow_loaded = 1'b0;
    shadow_known = 4'd0;
    active_loaded = 1'b0;
    repeat (cycles) begin
      @(posedge ck_core);
      edge_count++;
      #(DRIVE_DELAY_NS);
      drive(stimulus::idle_step(filler_random));
    end
    rst_n = 1'b1;
    in_reset = 1'b0;
  endtask

  task automatic run_script();
    step_t current;
    step_t marker;
    int tail;
    current = stimulus::idle_step(filler_random);
    tail = 0;
    while (tail < RESULT_LATENCY + 8) begin
      @(posedge ck_core);
      edge_count++;
      check_results();
      take_step(current);
      retire_unloaded();
      if (plan.script.size() == 0 && expected.size() == 0 && open_passes.size() == 0) begin
        tail++;
      end
      #(DRIVE_DELAY_NS);
      if (plan.script.size() > 0 && plan.script[0].reset_cycles > 0) begin
        marker = plan.script.pop_front();
        apply_reset(marker.reset_cycles);
        current = stimulus::idle_step(filler_random);
      end else if (plan.script.size() > 0 && (!plan.script[0].wait_slot || open_passes.size() < RESULT_SLOTS)) begin
        current = plan.script.pop_front();
      end else begin
        current = stimulus::idle_step(filler_random);
      end
      drive(current);
      rs_ready = next_ready();
    end
  endtask

  // ------------------------------------------------------------------
  // Sequencing, watchdog and verdict

  initial begin
    longint watchdog_us;
    int place;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) begin
      watchdog_us = 2000;
    end
    plan = new(seed);
    filler_random = new(seed, 11);
    sink_random = new(seed, 12);
    fork
      begin
        #(real'(watchdog_us) * 1000.0);
        fail($sformatf("watchdog: %s still running after %0d us", test_name, watchdog_us));
        $error("watchdog");
        $finish;
      end
    join_none

    case (test_name)
      "workload": begin
        place = plan.random_range(0, NUM_TILES - 1);
        plan.plan_workload(place);
        $display("BENCH workload: tile %0d of %0d in the loader's order", place, NUM_TILES);
      end
      "random": begin
        plan.plan_random(400);
        ready_percent = seed % 2 == 1 ? 75 : 100;
        stall_permille = 8;
        stall_longest = seed % 2 == 1 ? 120 : 400;
      end
      "corners": begin
        plan.plan_corners();
        ready_percent = 90;
        stall_permille = 4;
        stall_longest = 60;
      end
      "fields": begin
        plan.plan_fields();
        ready_percent = 80;
      end
      "carries": begin
        plan.plan_carries();
      end
      "targets": begin
        plan.plan_targets();
        ready_percent = 60;
        stall_permille = 15;
        stall_longest = 200;
      end
      default: begin
        fail($sformatf("no run named %s", test_name));
      end
    endcase
    $display("BENCH run %s seed %0d, ck_core %0.3f ns, %0d cycles planned", test_name, seed, period_ns,
             plan.script.size());

    // The model against the classes worked by hand
    foreach (plan.worked[index]) begin
      check_worked(plan.worked[index]);
    end

    // Reset
    #(1.0);
    rst_n = 1'b0;
    in_reset = 1'b1;
    repeat (4) begin
      @(posedge ck_core);
    end
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    in_reset = 1'b0;

    run_script();

    // Node traffic without a gap, every pass loaded
    if (test_name == "workload") begin
      $display("FIGURE workload_span_cycles %0d", last_node_edge - first_node_edge + 1);
      if (last_node_edge - first_node_edge + 1 != nodes_sent) begin
        fail($sformatf("workload: %0d nodes over %0d cycles", nodes_sent, last_node_edge - first_node_edge + 1));
      end
      if (passes_loaded != passes_started) begin
        fail($sformatf("workload: %0d of %0d passes loaded", passes_loaded, passes_started));
      end
    end

    $display("BENCH %s: %0d passes (%0d loaded), %0d nodes, %0d result beats, %0d cycles", test_name, passes_started,
             passes_loaded, nodes_sent, beats_received, edge_count);
    $display("BENCH %s: at most %0d passes outstanding, %0d target words in a cycle of nd_first, %0d beats held",
             test_name, most_outstanding, words_at_first, stalled_cycles);
    if (error_count == 0 && checks_done > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("bench failed");
    end
    $finish;
  end

endmodule
