// Vector lane

module vpu_lane #(
  parameter int INT8_MACS = 2
) (
  input  logic        clk,
  input  logic        test_enable,

  input  logic        load_a,
  input  logic        load_b,
  input  logic        load_c,
  input  logic [31:0] next_a,
  input  logic [31:0] next_b,
  input  logic [31:0] next_c,

  input  logic [5:0]  unit_op,
  input  logic [7:0]  unit_imm,
  input  logic        unit_load,
  input  logic        unit_pass,
  input  logic        unit_seed,
  input  logic        unit_keep,
  input  logic [31:0] partner_b,

  input  logic        dot_first_load,
  input  logic        dot_pass,
  input  logic        dot_result_load,
  input  logic        dot_keep,

  input  logic        fma_valid,
  input  logic        fma_bf16,
  input  logic        fma_neg_prod,
  input  logic        fma_neg_c,
  input  logic        fma_keep,

  input  logic        due_unit,
  input  logic        due_dot,
  input  logic        due_fma,
  input  logic        write_back_load,

  output logic [31:0] operand_b,
  output logic        compare,
  output logic [31:0] fma_result,
  output logic [31:0] result,
  output logic [31:0] write_back
);

  logic        a_clk;
  logic        b_clk;
  logic        c_clk;
  logic        unit_clk;
  logic        write_back_clk;
  logic [31:0] operand_a;
  logic [31:0] operand_c;
  logic [31:0] unit_a;
  logic [31:0] unit_b;
  logic [31:0] alu_result;
  logic [31:0] seed;
  logic [31:0] unit_result;
  logic [31:0] dot_result;

  // Gate the operand registers
  vpu_clock_gate u_gate_a (
    .clk_in      (clk),
    .enable      (load_a),
    .test_enable (test_enable),
    .clk_out     (a_clk)
  );

  vpu_clock_gate u_gate_b (
    .clk_in      (clk),
    .enable      (load_b),
    .test_enable (test_enable),
    .clk_out     (b_clk)
  );

  vpu_clock_gate u_gate_c (
    .clk_in      (clk),
    .enable      (load_c),
    .test_enable (test_enable),
    .clk_out     (c_clk)
  );

  // Load the operands
  always_ff @(posedge a_clk) begin
    operand_a <= next_a;
  end

  always_ff @(posedge b_clk) begin
    operand_b <= next_b;
  end

  always_ff @(posedge c_clk) begin
    operand_c <= next_c;
  end

  // Isolate the one-stage units
  // The FMA takes the operand registers directly, because its first stage is the critical path.
  assign unit_a = operand_a & {32{unit_pass}};
  assign unit_b = operand_b & {32{unit_pass}};

  // Compute the one-stage units
  vpu_alu u_alu (
    .op        (unit_op),
    .perm      (unit_imm),
    .a         (unit_a),
    .b         (unit_b),
    .partner_b (partner_b),
    .result    (alu_result),
    .compare   (compare)
  );

  vpu_seed u_seed (
    .op   (unit_op[1:0]),
    .x    (unit_b),
    .seed (seed)
  );

  vpu_clock_gate u_gate_unit (
    .clk_in      (clk),
    .enable      (unit_load),
    .test_enable (test_enable),
    .clk_out     (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (unit_keep) begin
      unit_result <= operand_c;
    end else if (unit_seed) begin
      unit_result <= seed;
    end else begin
      unit_result <= alu_result;
    end
  end

  // Compute the dot product
  vpu_dot8 #(
    .INT8_MACS (INT8_MACS)
  ) u_dot8 (
    .clk         (clk),
    .test_enable (test_enable),
    .first_load  (dot_first_load),
    .pass        (dot_pass),
    .result_load (dot_result_load),
    .high        (unit_imm[0]),
    .keep        (dot_keep),
    .a           (operand_a),
    .b           (operand_b),
    .c           (operand_c),
    .result      (dot_result)
  );

  // Compute the fused multiply-add
  vpu_fma u_fma (
    .clk         (clk),
    .test_enable (test_enable),
    .in_valid    (fma_valid),
    .in_bf16     (fma_bf16),
    .in_neg_prod (fma_neg_prod),
    .in_neg_c    (fma_neg_c),
    .in_keep     (fma_keep),
    .in_a        (operand_a),
    .in_b        (operand_b),
    .in_c        (operand_c),
    .out_result  (fma_result)
  );

  // Select the result due in this cycle
  assign result = ({32{due_unit}} & unit_result) | ({32{due_dot}} & dot_result) | ({32{due_fma}} & fma_result);

  // Hold the result for one more cycle
  vpu_clock_gate u_gate_write_back (
    .clk_in      (clk),
    .enable      (write_back_load),
    .test_enable (test_enable),
    .clk_out     (write_back_clk)
  );

  always_ff @(posedge write_back_clk) begin
    write_back <= result;
  end

endmodule
