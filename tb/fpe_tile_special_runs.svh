// Special operands at every tile, included into the copy of fpe_tb that holds the counter's runs

  // One node on four targets at one place, so that every tile works the same case
  task automatic send_to_every_tile(logic [255:0] node, position_t target, logic [7:0] scale);
    logic [255:0] list[$];
    position_t group[$];
    list.push_back(node);
    repeat (NUM_TILES) begin
      group.push_back(target);
    end
    send_list(list);
    send_group(group, scale);
  endtask

  // A case that misses the operand it is written for proves nothing
  function automatic void expect_operand(string what, bf16_t got, bf16_t expected);
    checks_done++;
    if (got !== expected) begin
      fail($sformatf("%s: the model gives %h, the case needs %h", what, got, expected));
    end
  endfunction

  task automatic run_tile_specials();
    logic [255:0] node;
    position_t origin;
    position_t place;
    bf16_vector_t term;
    bf16_t dx, dy, dz, q_xx, q_zz, r2, rinv, w;
    int fields[17];
    bf16_t values[17];
    origin = target_at(0.0, 0.0, 0.0);
    start_engine(8'd24);

    // The extremes run's special operands: infinities, NaNs and subnormals in
    // mass, Q and eps2, and a negative r2
    fields = '{96, 96, 96, 96, 96, 112, 144, 176, 128, 192, 192, 192, 192, 192, 192, 192, 192};
    values = '{16'h7F80, 16'hFF80, 16'h7FC1, 16'h0001, 16'h8000, 16'h7F80, 16'hFF80, 16'hFFFF, 16'h0042,
               16'h7F80, 16'hFF80, 16'h7FC0, 16'hC080, 16'hC0A8, 16'hC100, 16'h0005, 16'h7F7F};
    node = node_at(2.0, -1.0, 0.5, 16'h3F80, 16'h0000);
    foreach (fields[index]) begin
      send_to_every_tile(with_field(node, fields[index], values[index]), origin, 8'd24);
    end
    send_to_every_tile(node_at(0.0, 0.0, 0.0, 16'h7F80, 16'h0000), origin, 8'd24);
    send_to_every_tile(with_field(node_at(1.0, 0.0, 0.0, 16'h3F80, 16'h0000), 192, 16'hBF80), origin, 8'd24);

    // A NaN mass on a node in a plane of the target, where m·d_k meets a zero
    send_to_every_tile(node_at(2.0, -1.0, 0.0, 16'h7FC1, 16'h0000), origin, 8'd24);
    send_to_every_tile(node_at(2.0, 0.0, 0.5, 16'h7FC1, 16'h0000), origin, 8'd24);
    send_to_every_tile(node_at(0.0, -1.0, 0.5, 16'h7FC1, 16'h0000), origin, 8'd24);

    // Cancellation in q_y = (q_xy·dx + q_yy·dy) + q_yz·dz with the difference
    // k·2^-7 for k = 1 to 64, so that the raw sum's leading one is at bit 3 to
    // bit 9, on the exact shift path below bit 9
    for (int k = 1; k <= 64; k *= 2) begin
      node = make_node(target_at(0.0, 1.0, 1.0), 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h3F80 + 16'(k),
                       16'hBF80, 16'h4000);
      expect_operand($sformatf("q_yy·dy for k = %0d", k), bf16_mul(node[175:160], 16'h3F80), 16'h3F80 + 16'(k));
      expect_operand($sformatf("q_y for k = %0d", k),
                     bf16_add(bf16_mul(node[175:160], 16'h3F80), bf16_mul(node[191:176], 16'h3F80)),
                     bf16_round(real'(k) / 128.0));
      send_to_every_tile(node, origin, 8'd24);
    end

    // w·q_x and w·q_z of exactly -2^96 and 2^96 (exponent field 223), at
    // d = ±(1, 0, 1) with eps2 = 2^20, so that r2 = 2^20, w = 2^-20 and dqd = 0.
    // SCALE -16 keeps the terms of ±2^66 inside the sum.
    set_scale(8'hF0);
    for (int side = 0; side < 2; side++) begin
      place = target_at(side == 0 ? 1.0 : -1.0, 0.0, side == 0 ? 1.0 : -1.0);
      q_xx = make_bf16(1'b1, 116, 7'd0);
      node = make_node(place, 16'h3F80, q_xx, 16'h0000, 16'h0000, 16'h0000, 16'h0000, make_bf16(1'b0, 20, 7'd0));
      dx = fixed_to_bf16(33'(place.x));
      dy = fixed_to_bf16(33'(place.y));
      dz = fixed_to_bf16(33'(place.z));
      r2 = bf16_add(bf16_add(bf16_add(bf16_mul(dx, dx), bf16_mul(dy, dy)), bf16_mul(dz, dz)), node[207:192]);
      rinv = bf16_rsqrt(r2);
      w = bf16_mul(rinv, rinv);
      q_zz = bf16_neg(bf16_add(q_xx, 16'h0000));
      expect_operand("w", w, make_bf16(1'b0, -20, 7'd0));
      expect_operand("w·q_x", bf16_mul(w, bf16_mul(q_xx, dx)), side == 0 ? 16'hEF80 : 16'h6F80);
      expect_operand("w·q_z", bf16_mul(w, bf16_mul(q_zz, dz)), side == 0 ? 16'h6F80 : 16'hEF80);
      term = interaction(node[NODE_BITS-1:0], origin);
      expect_operand("a_x", term.x, side == 0 ? 16'h6080 : 16'hE080);
      expect_operand("a_z", term.z, side == 0 ? 16'hE080 : 16'h6080);
      send_to_every_tile(node, origin, 8'hF0);
    end

    wait_drained(3000, "special operands at every tile");
    settle_and_check("special operands at every tile");
  endtask

  initial begin
    wait (run_go);
    if (test_name == "tile_specials") begin
      run_tile_specials();
      run_finished = 1'b1;
    end
  end
