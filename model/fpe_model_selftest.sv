// Checks the reference model against the hand-worked cases.
module fpe_model_selftest;

  import fpe_model_pkg::*;

  string path;
  string line;
  string kind;
  int file;
  int fields;
  int cases;
  int errors;

  task automatic check(string what, logic [191:0] got, logic [191:0] expected);
    cases++;
    if (got !== expected) begin
      errors++;
      $display("MISMATCH %s: got %h expected %h", what, got, expected);
    end
  endtask

  task automatic run_line(string text);
    bf16_t a, b, expected;
    logic [32:0] displacement;
    logic [7:0] scale;
    logic [63:0] fixed, expected_fixed, sum, expected_sum;
    logic no_fit, expected_no_fit, first, flag, expected_flag;
    logic [31:0] node_x, node_y, node_z, target_x, target_y, target_z;
    bf16_t mass, q_xx, q_xy, q_xz, q_yy, q_yz, eps2;
    bf16_t term_x, term_y, term_z;
    logic [63:0] sum_x, sum_y, sum_z;
    bf16_vector_t term;
    result_t result;
    logic [2:0] flags;
    logic [NODE_BITS-1:0] nodes[$];
    position_t target;

    fields = $sscanf(text, "%s", kind);
    if (fields < 1 || kind.substr(0, 0) == "#") begin
      return;
    end

    case (kind)
      "mul": begin
        fields = $sscanf(text, "%s %h %h %h", kind, a, b, expected);
        check(text, 192'(bf16_mul(a, b)), 192'(expected));
      end
      "add": begin
        fields = $sscanf(text, "%s %h %h %h", kind, a, b, expected);
        check(text, 192'(bf16_add(a, b)), 192'(expected));
      end
      "rsqrt": begin
        fields = $sscanf(text, "%s %h %h", kind, a, expected);
        check(text, 192'(bf16_rsqrt(a)), 192'(expected));
      end
      "disp": begin
        fields = $sscanf(text, "%s %h %h", kind, displacement, expected);
        check(text, 192'(fixed_to_bf16(displacement)), 192'(expected));
      end
      "fixed": begin
        fields = $sscanf(text, "%s %h %h %h %h", kind, a, scale, expected_fixed, expected_no_fit);
        bf16_to_fixed(a, scale, fixed, no_fit);
        check(text, 192'({fixed, no_fit}), 192'({expected_fixed, expected_no_fit}));
      end
      "acc": begin
        fields = $sscanf(text, "%s %h %h %h %h %h %h %h", kind, first, fixed, no_fit, sum, flag,
                         expected_sum, expected_flag);
        accumulate(first, fixed, no_fit, sum, flag);
        check(text, 192'({sum, flag}), 192'({expected_sum, expected_flag}));
      end
      "term": begin
        fields = $sscanf(text, "%s %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                         kind, node_x, node_y, node_z, mass, q_xx, q_xy, q_xz, q_yy, q_yz, eps2,
                         target_x, target_y, target_z, scale, term_x, term_y, term_z, sum_x, sum_y, sum_z,
                         flags);
        if (fields != 22) begin
          errors++;
          $display("UNPARSED %s", text);
          return;
        end
        target = '{x: target_x, y: target_y, z: target_z};
        nodes.push_back(NODE_BITS'(make_node('{x: node_x, y: node_y, z: node_z}, mass, q_xx, q_xy, q_xz,
                                             q_yy, q_yz, eps2)));
        term = interaction(nodes[0], target);
        check({text, " terms"}, 192'(term), 192'({term_x, term_y, term_z}));
        result = target_result(nodes, target, scale);
        check({text, " sums"}, {result.x, result.y, result.z}, {sum_x, sum_y, sum_z});
        check({text, " flags"}, 192'({result.overflow_z, result.overflow_y, result.overflow_x}), 192'(flags));
      end
      default: begin
        errors++;
        $display("UNPARSED %s", text);
      end
    endcase
  endtask

  initial begin
    cases = 0;
    errors = 0;
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/model_cases.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot open %s", path);
      $finish;
    end

    // Each line is one case
    while ($fgets(line, file) > 0) begin
      run_line(line);
    end
    $fclose(file);

    $display("MODEL CASES %0d checked, %0d wrong", cases, errors);
    if (errors != 0 || cases == 0) begin
      $error("MODEL FAIL");
    end else begin
      $display("MODEL PASS");
    end
    $finish;
  end

endmodule
