// Lane-pair control pipeline

module vpu_pair_ctrl (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        uop_valid,
  input  logic [5:0]  uop_op,
  input  logic [1:0]  uop_fmt,
  input  logic        uop_thread,
  input  logic [4:0]  uop_rd,
  input  logic [2:0]  uop_sel_a,
  input  logic [2:0]  uop_sel_b,
  input  logic [2:0]  uop_sel_c,
  input  logic [1:0]  uop_mask,
  input  logic        uop_wen,
  input  logic [15:0] uop_imm,
  input  logic [31:0] uop_scalar,
  input  logic        row_valid,

  output logic        row_load,
  output logic        read_enable_a,
  output logic        read_enable_b,
  output logic        read_enable_c,

  output logic [9:0]  select_a0,
  output logic [4:0]  select_b0,
  output logic [7:0]  select_c0,
  output logic [4:0]  select_a1,
  output logic [4:0]  select_b1,
  output logic [6:0]  select_c1,
  output logic [31:0] fixed_a,
  output logic [31:0] fixed_b,
  output logic [31:0] fixed_c,
  output logic        load_a,
  output logic        load_b,
  output logic        load_c,
  output logic        store_load,

  output logic [5:0]  unit_op,
  output logic [7:0]  unit_imm,
  output logic        unit_load,
  output logic        unit_pass,
  output logic        unit_seed,
  output logic [1:0]  unit_keep,
  output logic        compare_load,
  output logic [1:0]  compare_mask,
  output logic        dot_first_load,
  output logic        dot_pass,
  output logic        dot_result_load,
  output logic [1:0]  dot_keep,
  output logic [1:0]  fma_valid,
  output logic [1:0]  fma_keep,
  output logic        fma_bf16,
  output logic        fma_neg_prod,
  output logic        fma_neg_c,

  output logic        due_unit,
  output logic        due_dot,
  output logic        due_fma,
  output logic        write_back_load,
  output logic        write_enable,
  output logic [5:0]  write_address,
  output logic [1:0]  write_lanes,
  output logic        reduce_load,
  output logic        reduce_integer
);

  // Source order of a select: RF, R, WB, row, fixed value
  function automatic logic [4:0] source_of(input logic [2:0] select);
    source_of = {select[2], select == 3'd3, select == 3'd2, select == 3'd1, select == 3'd0};
  endfunction

  function automatic logic [31:0] fixed_of(input logic [2:0] select, input logic [15:0] imm, input logic [31:0] scalar);
    case (select)
      3'd4: fixed_of = scalar;
      3'd5: fixed_of = {{16{imm[15]}}, imm};
      3'd6: fixed_of = {imm, imm};
      default: fixed_of = {imm, 16'h0};
    endcase
  endfunction

  localparam logic [8:0] NO_WRITE = 9'h000;

  logic        is_fma;
  logic        is_psumf;
  logic        is_psumi;
  logic        is_dot;
  logic        is_alu;
  logic        is_compare;
  logic        is_seed;
  logic        is_store;
  logic        need_a;
  logic        need_b;
  logic        need_c;
  logic [4:0]  source_a;
  logic [4:0]  source_b;
  logic [4:0]  source_c;
  logic        force_one_b;
  logic        force_zero_c;
  logic [31:0] one;
  logic [31:0] minus_zero;
  logic        psum;
  logic        cross_a0;
  logic        take_a0;
  logic        take_a1;
  logic [9:0]  next_select_a0;
  logic [7:0]  next_select_c0;
  logic [6:0]  next_select_c1;

  logic        data_clk;
  logic        fixed_load_a;
  logic        fixed_load_b;
  logic        fixed_load_c;
  logic        fixed_clk_a;
  logic        fixed_clk_b;
  logic        fixed_clk_c;
  logic        s2_fma;
  logic        s2_psumf;
  logic        s2_psumi;
  logic        s2_dot;
  logic        s2_unit;
  logic        s2_compare;
  logic        s2_issue;
  logic [5:0]  s2_op;
  logic [1:0]  s2_fmt;
  logic [7:0]  s2_imm;
  logic [8:0]  s2_write;
  logic [9:0]  s2_select_a0;
  logic [7:0]  s2_select_c0;
  logic [4:0]  s2_select_a1;
  logic [4:0]  s2_select_b;
  logic [6:0]  s2_select_c1;

  logic        unit_data_clk;
  logic        s3_fma;
  logic        s3_psumf;
  logic        s3_psumi;
  logic [8:0]  s3_write;

  logic        s4_dot;
  logic        s4_fma;
  logic        s5_fma;
  logic        s6_fma;
  logic [1:0]  s4_psum;
  logic [1:0]  s5_psum;
  logic [1:0]  s6_psum;
  logic [1:0]  s7_psum;
  logic [8:0]  s4_write;
  logic [8:0]  s5_write;
  logic [8:0]  s6_write;
  logic [8:0]  s7_write;
  logic [8:0]  due_write;

  // Classify the micro-op
  assign is_fma = (uop_op >= 6'h01 && uop_op <= 6'h04) || uop_op == 6'h07 || uop_op == 6'h08 || uop_op == 6'h0A;
  assign is_psumf = uop_op == 6'h05;
  assign is_psumi = uop_op == 6'h06;
  assign is_dot = uop_op == 6'h09;
  assign is_alu = uop_op >= 6'h10 && uop_op <= 6'h1E;
  assign is_compare = uop_op >= 6'h20 && uop_op <= 6'h25;
  assign is_seed = uop_op >= 6'h30 && uop_op <= 6'h32;
  assign is_store = uop_op == 6'h3B;

  // Supply the constants of FMUL, FADD, FSUB and PSUMF
  // These replace the operand whatever its select says, so the instruction's
  // immediate stays free for the other operand.
  assign force_one_b = uop_op == 6'h05 || uop_op == 6'h08 || uop_op == 6'h0A;
  assign force_zero_c = uop_op == 6'h07;
  assign one = uop_fmt == 2'd1 && !is_psumf ? 32'h3F80_3F80 : 32'h3F80_0000;
  assign minus_zero = uop_fmt == 2'd1 ? 32'h8000_8000 : 32'h8000_0000;

  // Find the operands in use
  assign need_a = is_fma || is_psumf || is_psumi || is_dot || is_alu || is_compare || is_store;
  assign need_b = is_fma || is_psumf || is_dot || is_alu || is_compare || is_seed;
  assign need_c = is_fma || is_dot || is_alu || is_seed;

  // Read only the selected macros
  assign read_enable_a = uop_valid && need_a && uop_sel_a == 3'd0;
  assign read_enable_b = uop_valid && need_b && uop_sel_b == 3'd0 && !force_one_b;
  assign read_enable_c = uop_valid && need_c && uop_sel_c == 3'd0 && !force_zero_c;
  assign row_load = uop_valid && (uop_sel_a == 3'd3 || uop_sel_b == 3'd3 || uop_sel_c == 3'd3);

  // Decode the operand selects
  assign source_a = source_of(uop_sel_a);
  assign source_b = force_one_b ? 5'b10000 : source_of(uop_sel_b);
  assign source_c = force_zero_c ? 5'b10000 : source_of(uop_sel_c);

  // Route the partial sums across the lanes
  // PSUMF feeds A of lane 1 into A of lane 0 and A of lane 0 into C of lane 0. PSUMI feeds
  // each lane's A into its own C. An inactive lane gives -0 to PSUMF and 0 to PSUMI.
  assign psum = is_psumf || is_psumi;
  assign cross_a0 = is_psumf && uop_mask[1];
  assign take_a0 = psum && uop_mask[0];
  assign take_a1 = is_psumi && uop_mask[1];

  // Lane 0 A takes its own five sources, lane 1's RF, R, WB and row, or -0
  assign next_select_a0[3:0] = source_a[3:0] & {4{!is_psumf}};
  assign next_select_a0[4] = source_a[4] && (!is_psumf || uop_mask[1]);
  assign next_select_a0[8:5] = source_a[3:0] & {4{cross_a0}};
  assign next_select_a0[9] = is_psumf && !uop_mask[1];

  // Lane 0 C takes its own five sources, A's RF word or fixed value, or -0
  assign next_select_c0[0] = source_c[0] && !psum;
  assign next_select_c0[3:1] = (source_c[3:1] & {3{!psum}}) | (source_a[3:1] & {3{take_a0}});
  assign next_select_c0[4] = source_c[4] && !psum;
  assign next_select_c0[5] = source_a[0] && take_a0;
  assign next_select_c0[6] = source_a[4] && take_a0;
  assign next_select_c0[7] = is_psumf && !uop_mask[0];

  // Lane 1 C takes its own five sources, or A's RF word or fixed value
  assign next_select_c1[0] = source_c[0] && !is_psumi;
  assign next_select_c1[3:1] = (source_c[3:1] & {3{!is_psumi}}) | (source_a[3:1] & {3{take_a1}});
  assign next_select_c1[4] = source_c[4] && !is_psumi;
  assign next_select_c1[5] = source_a[0] && take_a1;
  assign next_select_c1[6] = source_a[4] && take_a1;

  // Register the decoded micro-op
  always_ff @(posedge clk) begin
    if (reset) begin
      s2_fma <= 1'b0;
      s2_psumf <= 1'b0;
      s2_psumi <= 1'b0;
      s2_dot <= 1'b0;
      s2_unit <= 1'b0;
      s2_compare <= 1'b0;
      s2_issue <= 1'b0;
      store_load <= 1'b0;
      load_a <= 1'b0;
      load_b <= 1'b0;
      load_c <= 1'b0;
    end else begin
      s2_fma <= uop_valid && is_fma;
      s2_psumf <= uop_valid && is_psumf;
      s2_psumi <= uop_valid && is_psumi;
      s2_dot <= uop_valid && is_dot;
      s2_unit <= uop_valid && (is_alu || is_seed);
      s2_compare <= uop_valid && is_compare;
      s2_issue <= uop_valid && (is_fma || psum || is_dot || is_alu || is_seed || is_compare);
      store_load <= uop_valid && is_store;
      load_a <= uop_valid && (is_fma || is_psumf || is_dot || is_alu || is_compare);
      load_b <= uop_valid && need_b;
      load_c <= uop_valid && (need_c || psum);
    end
  end

  vpu_clock_gate u_gate_data (
    .clk_in      (clk),
    .enable      (uop_valid),
    .test_enable (test_enable),
    .clk_out     (data_clk)
  );

  always_ff @(posedge data_clk) begin
    s2_op <= uop_op;
    s2_fmt <= uop_fmt;
    s2_imm <= uop_imm[7:0];
    s2_write <= {uop_wen, uop_thread, uop_rd, uop_mask};
    s2_select_b <= source_b;
    s2_select_a1 <= source_a;
    s2_select_a0 <= next_select_a0;
    s2_select_c0 <= next_select_c0;
    s2_select_c1 <= next_select_c1;
  end

  // Load a fixed value only when selected
  assign fixed_load_a = uop_valid && source_a[4];
  assign fixed_load_b = uop_valid && source_b[4];
  assign fixed_load_c = uop_valid && source_c[4];

  vpu_clock_gate u_gate_fixed_a (
    .clk_in      (clk),
    .enable      (fixed_load_a),
    .test_enable (test_enable),
    .clk_out     (fixed_clk_a)
  );

  vpu_clock_gate u_gate_fixed_b (
    .clk_in      (clk),
    .enable      (fixed_load_b),
    .test_enable (test_enable),
    .clk_out     (fixed_clk_b)
  );

  vpu_clock_gate u_gate_fixed_c (
    .clk_in      (clk),
    .enable      (fixed_load_c),
    .test_enable (test_enable),
    .clk_out     (fixed_clk_c)
  );

  always_ff @(posedge fixed_clk_a) begin
    fixed_a <= fixed_of(uop_sel_a, uop_imm, uop_scalar);
  end

  always_ff @(posedge fixed_clk_b) begin
    fixed_b <= force_one_b ? one : fixed_of(uop_sel_b, uop_imm, uop_scalar);
  end

  always_ff @(posedge fixed_clk_c) begin
    fixed_c <= force_zero_c ? minus_zero : fixed_of(uop_sel_c, uop_imm, uop_scalar);
  end

  // Take the row slice only when it arrived
  assign select_a0 = {s2_select_a0[9], s2_select_a0[8] && row_valid, s2_select_a0[7:4], s2_select_a0[3] && row_valid, s2_select_a0[2:0]};
  assign select_b0 = {s2_select_b[4], s2_select_b[3] && row_valid, s2_select_b[2:0]};
  assign select_c0 = {s2_select_c0[7:4], s2_select_c0[3] && row_valid, s2_select_c0[2:0]};
  assign select_a1 = {s2_select_a1[4], s2_select_a1[3] && row_valid, s2_select_a1[2:0]};
  assign select_b1 = select_b0;
  assign select_c1 = {s2_select_c1[6:4], s2_select_c1[3] && row_valid, s2_select_c1[2:0]};

  // Start the units
  always_ff @(posedge clk) begin
    if (reset) begin
      s3_fma <= 1'b0;
      s3_psumf <= 1'b0;
      s3_psumi <= 1'b0;
      dot_first_load <= 1'b0;
      unit_load <= 1'b0;
      compare_load <= 1'b0;
      fma_valid <= 2'b00;
    end else begin
      s3_fma <= s2_fma;
      s3_psumf <= s2_psumf;
      s3_psumi <= s2_psumi;
      dot_first_load <= s2_dot;
      unit_load <= s2_unit;
      compare_load <= s2_compare;
      fma_valid <= {s2_fma || s2_psumi, s2_fma || s2_psumf || s2_psumi};
    end
  end

  vpu_clock_gate u_gate_unit_data (
    .clk_in      (clk),
    .enable      (s2_issue),
    .test_enable (test_enable),
    .clk_out     (unit_data_clk)
  );

  always_ff @(posedge unit_data_clk) begin
    unit_op <= s2_op;
    unit_imm <= s2_imm;
    unit_seed <= s2_op[5:4] == 2'b11;
    s3_write <= s2_write;
    fma_keep[0] <= (s2_fma && !s2_write[0]) || s2_psumi;
    fma_keep[1] <= (s2_fma && !s2_write[1]) || s2_psumi;
    fma_bf16 <= s2_fma && s2_fmt == 2'd1;
    fma_neg_prod <= s2_fma && (s2_op == 6'h03 || s2_op == 6'h04);
    fma_neg_c <= s2_fma && (s2_op == 6'h02 || s2_op == 6'h04 || s2_op == 6'h0A);
  end

  assign unit_keep = ~s3_write[1:0];
  assign compare_mask = s3_write[1:0];

  // Open the unit inputs a cycle before they load
  // Test mode keeps them open, so that capture sees the unit logic.
  assign unit_pass = unit_load || compare_load || test_enable;
  assign dot_pass = dot_first_load || test_enable;

  // Track each micro-op to its write slot
  always_ff @(posedge clk) begin
    if (reset) begin
      due_unit <= 1'b0;
      s4_dot <= 1'b0;
      due_dot <= 1'b0;
      s4_fma <= 1'b0;
      s5_fma <= 1'b0;
      s6_fma <= 1'b0;
      due_fma <= 1'b0;
      s4_psum <= 2'b00;
      s5_psum <= 2'b00;
      s6_psum <= 2'b00;
      s7_psum <= 2'b00;
    end else begin
      due_unit <= unit_load;
      s4_dot <= dot_first_load;
      due_dot <= s4_dot;
      s4_fma <= s3_fma;
      s5_fma <= s4_fma;
      s6_fma <= s5_fma;
      due_fma <= s6_fma;
      s4_psum <= {s3_psumi, s3_psumf};
      s5_psum <= s4_psum;
      s6_psum <= s5_psum;
      s7_psum <= s6_psum;
    end
  end

  always_ff @(posedge clk) begin
    s4_write <= s3_write;
    s5_write <= s4_write;
    s6_write <= s5_write;
    s7_write <= s6_write;
  end

  assign dot_result_load = s4_dot;
  assign dot_keep = ~s4_write[1:0];

  // Drive the write port
  always_comb begin
    if (due_unit) begin
      due_write = s4_write;
    end else if (due_dot) begin
      due_write = s5_write;
    end else if (due_fma) begin
      due_write = s7_write;
    end else begin
      due_write = NO_WRITE;
    end
  end

  assign write_enable = due_write[8];
  assign write_address = due_write[7:2];
  assign write_lanes = due_write[1:0];
  assign write_back_load = due_unit || due_dot || due_fma;

  // Deliver the partial sums
  assign reduce_load = s7_psum[0] || s7_psum[1];
  assign reduce_integer = s7_psum[1];

endmodule
