// Lane-pair partition

module vpu_pair #(
  parameter int INT8_MACS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        uop_valid,
  input  logic [5:0]  uop_op,
  input  logic [1:0]  uop_fmt,
  input  logic        uop_thread,
  input  logic [4:0]  uop_rd,
  input  logic [4:0]  uop_ra,
  input  logic [4:0]  uop_rb,
  input  logic [4:0]  uop_rc,
  input  logic [2:0]  uop_sel_a,
  input  logic [2:0]  uop_sel_b,
  input  logic [2:0]  uop_sel_c,
  input  logic [1:0]  uop_mask,
  input  logic        uop_wen,
  input  logic [15:0] uop_imm,
  input  logic [31:0] uop_scalar,

  input  logic        row_valid,
  input  logic [63:0] row_data,

  output logic        st_valid,
  output logic [63:0] st_data,
  output logic        red_valid,
  output logic [31:0] red_data,
  output logic        cmp_valid,
  output logic [1:0]  cmp_bits,

  input  logic        scan_en,
  // The chains are stitched after placement, so scan_in has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  logic        reset_n_q;
  logic        reset;
  logic        scan_en_q;
  logic        uop_valid_q;
  logic [5:0]  uop_op_q;
  logic [1:0]  uop_fmt_q;
  logic        uop_thread_q;
  logic [4:0]  uop_rd_q;
  logic [4:0]  uop_ra_q;
  logic [4:0]  uop_rb_q;
  logic [4:0]  uop_rc_q;
  logic [2:0]  uop_sel_a_q;
  logic [2:0]  uop_sel_b_q;
  logic [2:0]  uop_sel_c_q;
  logic [1:0]  uop_mask_q;
  logic        uop_wen_q;
  logic [15:0] uop_imm_q;
  logic [31:0] uop_scalar_q;
  logic        row_valid_q;
  logic        immediate_load;
  logic        scalar_load;
  logic        immediate_clk;
  logic        scalar_clk;
  logic        row_clk;
  logic [63:0] row_data_q;

  logic        row_load;
  logic        read_enable_a;
  logic        read_enable_b;
  logic        read_enable_c;
  logic [63:0] rf_a;
  logic [63:0] rf_b;
  logic [63:0] rf_c;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [1:0]  write_lanes;
  logic        rf_read_a;
  logic        rf_read_b;
  logic        rf_read_c;
  logic        rf_write;
  logic [63:0] rf_mask;

  logic [9:0]  select_a0;
  logic [4:0]  select_b0;
  logic [7:0]  select_c0;
  logic [4:0]  select_a1;
  logic [4:0]  select_b1;
  logic [6:0]  select_c1;
  logic [31:0] fixed_a;
  logic [31:0] fixed_b;
  logic [31:0] fixed_c;
  logic        load_a;
  logic        load_b;
  logic        load_c;
  logic [31:0] next_a0;
  logic [31:0] next_b0;
  logic [31:0] next_c0;
  logic [31:0] next_a1;
  logic [31:0] next_b1;
  logic [31:0] next_c1;

  logic [5:0]  unit_op;
  logic [7:0]  unit_imm;
  logic        unit_load;
  logic        unit_pass;
  logic        unit_seed;
  logic [1:0]  unit_keep;
  logic        compare_load;
  logic [1:0]  compare_mask;
  logic        dot_first_load;
  logic        dot_pass;
  logic        dot_result_load;
  logic [1:0]  dot_keep;
  logic [1:0]  fma_valid;
  logic [1:0]  fma_keep;
  logic        fma_bf16;
  logic        fma_neg_prod;
  logic        fma_neg_c;
  logic        due_unit;
  logic        due_dot;
  logic        due_fma;
  logic        write_back_load;
  logic        store_load;
  logic        reduce_load;
  logic        reduce_integer;

  logic [31:0] operand_b0;
  logic [31:0] operand_b1;
  logic        compare0;
  logic        compare1;
  logic [31:0] fma_result0;
  logic [31:0] fma_result1;
  logic [31:0] result0;
  logic [31:0] result1;
  logic [31:0] write_back0;
  logic [31:0] write_back1;

  logic        store_clk;
  logic        reduce_clk;

  // Register the pins
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    scan_en_q <= scan_en;
    uop_valid_q <= uop_valid;
    uop_op_q <= uop_op;
    uop_fmt_q <= uop_fmt;
    uop_thread_q <= uop_thread;
    uop_rd_q <= uop_rd;
    uop_ra_q <= uop_ra;
    uop_rb_q <= uop_rb;
    uop_rc_q <= uop_rc;
    uop_sel_a_q <= uop_sel_a;
    uop_sel_b_q <= uop_sel_b;
    uop_sel_c_q <= uop_sel_c;
    uop_mask_q <= uop_mask;
    uop_wen_q <= uop_wen;
    row_valid_q <= row_valid;
  end

  assign reset = !reset_n_q;

  // Register the immediate and scalar pins
  // Only selects 5 to 7, DOT8 and VPERM read the immediate, and only select 4 the scalar. A new
  // reader of either must be added to its load.
  assign immediate_load = uop_valid && (uop_sel_a > 3'd4 || uop_sel_b > 3'd4 || uop_sel_c > 3'd4 ||
                                        uop_op == 6'h09 || uop_op == 6'h1E);
  assign scalar_load = uop_valid && (uop_sel_a == 3'd4 || uop_sel_b == 3'd4 || uop_sel_c == 3'd4);

  vpu_clock_gate u_gate_immediate (
    .clk_in      (clk),
    .enable      (immediate_load),
    .test_enable (scan_en_q),
    .clk_out     (immediate_clk)
  );

  vpu_clock_gate u_gate_scalar (
    .clk_in      (clk),
    .enable      (scalar_load),
    .test_enable (scan_en_q),
    .clk_out     (scalar_clk)
  );

  always_ff @(posedge immediate_clk) begin
    uop_imm_q <= uop_imm;
  end

  always_ff @(posedge scalar_clk) begin
    uop_scalar_q <= uop_scalar;
  end

  vpu_clock_gate u_gate_row (
    .clk_in      (clk),
    .enable      (row_load),
    .test_enable (scan_en_q),
    .clk_out     (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data_q <= row_data;
  end

  // Run the control pipeline
  vpu_pair_ctrl u_ctrl (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (scan_en_q),
    .uop_valid       (uop_valid_q),
    .uop_op          (uop_op_q),
    .uop_fmt         (uop_fmt_q),
    .uop_thread      (uop_thread_q),
    .uop_rd          (uop_rd_q),
    .uop_sel_a       (uop_sel_a_q),
    .uop_sel_b       (uop_sel_b_q),
    .uop_sel_c       (uop_sel_c_q),
    .uop_mask        (uop_mask_q),
    .uop_wen         (uop_wen_q),
    .uop_imm         (uop_imm_q),
    .uop_scalar      (uop_scalar_q),
    .row_valid       (row_valid_q),
    .row_load        (row_load),
    .read_enable_a   (read_enable_a),
    .read_enable_b   (read_enable_b),
    .read_enable_c   (read_enable_c),
    .select_a0       (select_a0),
    .select_b0       (select_b0),
    .select_c0       (select_c0),
    .select_a1       (select_a1),
    .select_b1       (select_b1),
    .select_c1       (select_c1),
    .fixed_a         (fixed_a),
    .fixed_b         (fixed_b),
    .fixed_c         (fixed_c),
    .load_a          (load_a),
    .load_b          (load_b),
    .load_c          (load_c),
    .store_load      (store_load),
    .unit_op         (unit_op),
    .unit_imm        (unit_imm),
    .unit_load       (unit_load),
    .unit_pass       (unit_pass),
    .unit_seed       (unit_seed),
    .unit_keep       (unit_keep),
    .compare_load    (compare_load),
    .compare_mask    (compare_mask),
    .dot_first_load  (dot_first_load),
    .dot_pass        (dot_pass),
    .dot_result_load (dot_result_load),
    .dot_keep        (dot_keep),
    .fma_valid       (fma_valid),
    .fma_keep        (fma_keep),
    .fma_bf16        (fma_bf16),
    .fma_neg_prod    (fma_neg_prod),
    .fma_neg_c       (fma_neg_c),
    .due_unit        (due_unit),
    .due_dot         (due_dot),
    .due_fma         (due_fma),
    .write_back_load (write_back_load),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_lanes     (write_lanes),
    .reduce_load     (reduce_load),
    .reduce_integer  (reduce_integer)
  );

  // Read and write the three register file copies
  // The macros are not on the chains, so they stay idle while the scan enable is set.
  assign rf_read_a = read_enable_a && !scan_en_q;
  assign rf_read_b = read_enable_b && !scan_en_q;
  assign rf_read_c = read_enable_c && !scan_en_q;
  assign rf_write = write_enable && !scan_en_q;
  assign rf_mask = {{32{write_lanes[1]}}, {32{write_lanes[0]}}};

  vpu_rf_ram u_rf_a (
    .clk           (clk),
    .read_enable   (rf_read_a),
    .read_address  ({uop_thread_q, uop_ra_q}),
    .read_data     (rf_a),
    .write_enable  (rf_write),
    .write_address (write_address),
    .write_mask    (rf_mask),
    .write_data    ({result1, result0})
  );

  vpu_rf_ram u_rf_b (
    .clk           (clk),
    .read_enable   (rf_read_b),
    .read_address  ({uop_thread_q, uop_rb_q}),
    .read_data     (rf_b),
    .write_enable  (rf_write),
    .write_address (write_address),
    .write_mask    (rf_mask),
    .write_data    ({result1, result0})
  );

  vpu_rf_ram u_rf_c (
    .clk           (clk),
    .read_enable   (rf_read_c),
    .read_address  ({uop_thread_q, uop_rc_q}),
    .read_data     (rf_c),
    .write_enable  (rf_write),
    .write_address (write_address),
    .write_mask    (rf_mask),
    .write_data    ({result1, result0})
  );

  // Bypass into the operand registers
  vpu_operand_mux #(
    .SOURCES (10)
  ) u_mux_a0 (
    .select (select_a0),
    .source ({NEGATIVE_ZERO, row_data_q[63:32], write_back1, result1, rf_a[63:32],
              fixed_a, row_data_q[31:0], write_back0, result0, rf_a[31:0]}),
    .value  (next_a0)
  );

  vpu_operand_mux #(
    .SOURCES (5)
  ) u_mux_b0 (
    .select (select_b0),
    .source ({fixed_b, row_data_q[31:0], write_back0, result0, rf_b[31:0]}),
    .value  (next_b0)
  );

  vpu_operand_mux #(
    .SOURCES (8)
  ) u_mux_c0 (
    .select (select_c0),
    .source ({NEGATIVE_ZERO, fixed_a, rf_a[31:0],
              fixed_c, row_data_q[31:0], write_back0, result0, rf_c[31:0]}),
    .value  (next_c0)
  );

  vpu_operand_mux #(
    .SOURCES (5)
  ) u_mux_a1 (
    .select (select_a1),
    .source ({fixed_a, row_data_q[63:32], write_back1, result1, rf_a[63:32]}),
    .value  (next_a1)
  );

  vpu_operand_mux #(
    .SOURCES (5)
  ) u_mux_b1 (
    .select (select_b1),
    .source ({fixed_b, row_data_q[63:32], write_back1, result1, rf_b[63:32]}),
    .value  (next_b1)
  );

  vpu_operand_mux #(
    .SOURCES (7)
  ) u_mux_c1 (
    .select (select_c1),
    .source ({fixed_a, rf_a[63:32],
              fixed_c, row_data_q[63:32], write_back1, result1, rf_c[63:32]}),
    .value  (next_c1)
  );

  // Run the two lanes
  vpu_lane #(
    .INT8_MACS (INT8_MACS)
  ) u_lane0 (
    .clk             (clk),
    .test_enable     (scan_en_q),
    .load_a          (load_a),
    .load_b          (load_b),
    .load_c          (load_c),
    .next_a          (next_a0),
    .next_b          (next_b0),
    .next_c          (next_c0),
    .unit_op         (unit_op),
    .unit_imm        (unit_imm),
    .unit_load       (unit_load),
    .unit_pass       (unit_pass),
    .unit_seed       (unit_seed),
    .unit_keep       (unit_keep[0]),
    .partner_b       (operand_b1),
    .dot_first_load  (dot_first_load),
    .dot_pass        (dot_pass),
    .dot_result_load (dot_result_load),
    .dot_keep        (dot_keep[0]),
    .fma_valid       (fma_valid[0]),
    .fma_bf16        (fma_bf16),
    .fma_neg_prod    (fma_neg_prod),
    .fma_neg_c       (fma_neg_c),
    .fma_keep        (fma_keep[0]),
    .due_unit        (due_unit),
    .due_dot         (due_dot),
    .due_fma         (due_fma),
    .write_back_load (write_back_load),
    .operand_b       (operand_b0),
    .compare         (compare0),
    .fma_result      (fma_result0),
    .result          (result0),
    .write_back      (write_back0)
  );

  vpu_lane #(
    .INT8_MACS (INT8_MACS)
  ) u_lane1 (
    .clk             (clk),
    .test_enable     (scan_en_q),
    .load_a          (load_a),
    .load_b          (load_b),
    .load_c          (load_c),
    .next_a          (next_a1),
    .next_b          (next_b1),
    .next_c          (next_c1),
    .unit_op         (unit_op),
    .unit_imm        (unit_imm),
    .unit_load       (unit_load),
    .unit_pass       (unit_pass),
    .unit_seed       (unit_seed),
    .unit_keep       (unit_keep[1]),
    .partner_b       (operand_b0),
    .dot_first_load  (dot_first_load),
    .dot_pass        (dot_pass),
    .dot_result_load (dot_result_load),
    .dot_keep        (dot_keep[1]),
    .fma_valid       (fma_valid[1]),
    .fma_bf16        (fma_bf16),
    .fma_neg_prod    (fma_neg_prod),
    .fma_neg_c       (fma_neg_c),
    .fma_keep        (fma_keep[1]),
    .due_unit        (due_unit),
    .due_dot         (due_dot),
    .due_fma         (due_fma),
    .write_back_load (write_back_load),
    .operand_b       (operand_b1),
    .compare         (compare1),
    .fma_result      (fma_result1),
    .result          (result1),
    .write_back      (write_back1)
  );

  // Capture the store operands
  vpu_clock_gate u_gate_store (
    .clk_in      (clk),
    .enable      (store_load),
    .test_enable (scan_en_q),
    .clk_out     (store_clk)
  );

  always_ff @(posedge store_clk) begin
    st_data <= {next_a1, next_a0};
  end

  // Add the partial sums
  // PSUMI passes both words through the FMAs in keep mode, so that it leaves in the
  // same cycle as PSUMF and the results stay in issue order.
  vpu_clock_gate u_gate_reduce (
    .clk_in      (clk),
    .enable      (reduce_load),
    .test_enable (scan_en_q),
    .clk_out     (reduce_clk)
  );

  always_ff @(posedge reduce_clk) begin
    if (reduce_integer) begin
      red_data <= fma_result0 + fma_result1;
    end else begin
      red_data <= fma_result0;
    end
  end

  // Capture the compare bits
  always_ff @(posedge clk) begin
    if (compare_load) begin
      cmp_bits <= {compare1 && compare_mask[1], compare0 && compare_mask[0]};
    end
  end

  // Raise the output valids
  always_ff @(posedge clk) begin
    if (reset) begin
      st_valid <= 1'b0;
      red_valid <= 1'b0;
      cmp_valid <= 1'b0;
    end else begin
      st_valid <= store_load;
      red_valid <= reduce_load;
      cmp_valid <= compare_load;
    end
  end

  assign scan_out = '0;

endmodule
