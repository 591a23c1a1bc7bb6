// Integer, swizzle and compare unit

module vpu_alu (
  input  logic [5:0]  op,
  input  logic [7:0]  perm,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] partner_b,
  output logic [31:0] result,
  output logic        compare
);

  logic signed [31:0] a_signed;
  logic [31:0]        shift_arith;
  logic [31:0]        permuted;
  logic               less_signed;
  logic               less_unsigned;
  logic               a_nan;
  logic               b_nan;
  logic [31:0]        a_flushed;
  logic [31:0]        b_flushed;
  logic               fp_equal;
  logic               fp_less;

  // Shift right arithmetic
  assign a_signed = a;
  assign shift_arith = a_signed >>> b[4:0];

  // Compare as integers
  assign less_unsigned = a < b;
  assign less_signed = {~a[31], a[30:0]} < {~b[31], b[30:0]};

  // Pick bytes of B
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      permuted[8*index +: 8] = b[8*perm[2*index +: 2] +: 8];
    end
  end

  // Select the integer result
  always_comb begin
    case (op)
      6'h10: result = a + b;
      6'h11: result = a - b;
      6'h12: result = a & b;
      6'h13: result = a | b;
      6'h14: result = a ^ b;
      6'h15: result = a << b[4:0];
      6'h16: result = a >> b[4:0];
      6'h17: result = shift_arith;
      6'h18: result = less_signed ? a : b;
      6'h19: result = less_signed ? b : a;
      6'h1A: result = less_unsigned ? a : b;
      6'h1B: result = less_unsigned ? b : a;
      6'h1C: result = b;
      6'h1D: result = partner_b;
      6'h1E: result = permuted;
      default: result = b;
    endcase
  end

  // Flush subnormals and signed zeros to +0
  assign a_nan = a[30:23] == 8'hFF && a[22:0] != '0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != '0;
  assign a_flushed = a[30:23] == 8'h00 ? '0 : a;
  assign b_flushed = b[30:23] == 8'h00 ? '0 : b;

  // Compare as FP32
  always_comb begin
    case ({a_flushed[31], b_flushed[31]})
      2'b00: fp_less = a_flushed[30:0] < b_flushed[30:0];
      2'b11: fp_less = b_flushed[30:0] < a_flushed[30:0];
      2'b10: fp_less = 1'b1;
      default: fp_less = 1'b0;
    endcase
  end

  assign fp_equal = a_flushed == b_flushed;

  // Select the compare result
  always_comb begin
    case (op)
      6'h20: compare = a == b;
      6'h21: compare = less_signed;
      6'h22: compare = less_unsigned;
      6'h23: compare = fp_equal && !a_nan && !b_nan;
      6'h24: compare = fp_less && !a_nan && !b_nan;
      6'h25: compare = (fp_less || fp_equal) && !a_nan && !b_nan;
      default: compare = 1'b0;
    endcase
  end

endmodule
