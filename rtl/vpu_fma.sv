// Lane FMA unit

module vpu_fma (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic        in_bf16,
  input  logic        in_neg_prod,
  input  logic        in_neg_c,
  input  logic        in_keep,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  output logic [31:0] out_result
);

  // FP32, or the upper BF16 half with the lower fraction bits cleared
  logic [31:0] wide_a;
  logic [31:0] wide_b;
  logic [31:0] wide_c;
  logic wide_valid;
  logic [31:0] wide_result;

  assign wide_a = in_bf16 ? {in_a[31:16], 16'h0000} : in_a;
  assign wide_b = in_bf16 ? {in_b[31:16], 16'h0000} : in_b;
  assign wide_c = in_bf16 ? {in_c[31:16], 16'h0000} : in_c;
  assign wide_valid = in_valid & ~in_keep;

  vpu_fma_core #(
    .FRAC (23)
  ) u_wide (
    .clk         (clk),
    .in_valid    (wide_valid),
    .in_narrow   (in_bf16),
    .in_neg_prod (in_neg_prod),
    .in_neg_c    (in_neg_c),
    .in_a        (wide_a),
    .in_b        (wide_b),
    .in_c        (wide_c),
    .result      (wide_result)
  );

  // Lower BF16 half
  logic low_valid;
  logic [15:0] low_result;

  assign low_valid = in_valid & in_bf16 & ~in_keep;

  vpu_fma_core #(
    .FRAC (7)
  ) u_low (
    .clk         (clk),
    .in_valid    (low_valid),
    .in_narrow   (1'b0),
    .in_neg_prod (in_neg_prod),
    .in_neg_c    (in_neg_c),
    .in_a        (in_a[15:0]),
    .in_b        (in_b[15:0]),
    .in_c        (in_c[15:0]),
    .result      (low_result)
  );

  // Operation flags
  logic e1_valid;
  logic e2_valid;
  logic e3_valid;
  logic e1_keep;
  logic e2_keep;
  logic e3_keep;
  logic e1_bf16;
  logic e2_bf16;
  logic e3_bf16;

  always_ff @(posedge clk) begin
    e1_valid <= in_valid;
    e2_valid <= e1_valid;
    e3_valid <= e2_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      e1_keep <= in_keep;
      e1_bf16 <= in_bf16;
    end
    if (e1_valid) begin
      e2_keep <= e1_keep;
      e2_bf16 <= e1_bf16;
    end
    if (e2_valid) begin
      e3_keep <= e2_keep;
      e3_bf16 <= e2_bf16;
    end
  end

  // Addend of a predicated-off lane
  logic e1_hold;
  logic e2_hold;
  logic e3_hold;
  logic e1_held_clk;
  logic e2_held_clk;
  logic e3_held_clk;
  logic [31:0] e1_held_c;
  logic [31:0] e2_held_c;
  logic [31:0] e3_held_c;

  // Gate each stage with its load
  assign e1_hold = in_valid && in_keep;
  assign e2_hold = e1_valid && e1_keep;
  assign e3_hold = e2_valid && e2_keep;

  vpu_clock_gate u_gate_held1 (
    .clk_in      (clk),
    .enable      (e1_hold),
    .test_enable (test_enable),
    .clk_out     (e1_held_clk)
  );

  vpu_clock_gate u_gate_held2 (
    .clk_in      (clk),
    .enable      (e2_hold),
    .test_enable (test_enable),
    .clk_out     (e2_held_clk)
  );

  vpu_clock_gate u_gate_held3 (
    .clk_in      (clk),
    .enable      (e3_hold),
    .test_enable (test_enable),
    .clk_out     (e3_held_clk)
  );

  always_ff @(posedge e1_held_clk) begin
    e1_held_c <= in_c;
  end

  always_ff @(posedge e2_held_clk) begin
    e2_held_c <= e1_held_c;
  end

  always_ff @(posedge e3_held_clk) begin
    e3_held_c <= e2_held_c;
  end

  // Result register
  always_ff @(posedge clk) begin
    if (e3_valid) begin
      if (e3_keep) begin
        out_result <= e3_held_c;
      end else if (e3_bf16) begin
        out_result <= {wide_result[31:16], low_result};
      end else begin
        out_result <= wide_result;
      end
    end
  end

endmodule
