// FMA datapath, one format

module vpu_fma_core #(
  parameter int FRAC = 23
) (
  input  logic            clk,
  input  logic            in_valid,
  input  logic            in_narrow,
  input  logic            in_neg_prod,
  input  logic            in_neg_c,
  input  logic [FRAC+8:0] in_a,
  input  logic [FRAC+8:0] in_b,
  input  logic [FRAC+8:0] in_c,
  output logic [FRAC+8:0] result
);

  localparam int P = FRAC + 1;
  localparam int WINDOW = 3 * P + 2;
  localparam int SUM = WINDOW + 2;
  localparam int ALIGN = WINDOW + P;
  localparam int LZ_W = $clog2(SUM + 1);
  localparam int EXP_W = 11;
  localparam int NARROW_DROP = P - 8;

  // Operand fields
  logic [7:0] a_exponent;
  logic [7:0] b_exponent;
  logic [7:0] c_exponent;
  logic [FRAC-1:0] a_fraction;
  logic [FRAC-1:0] b_fraction;
  logic [FRAC-1:0] c_fraction;

  assign a_exponent = in_a[FRAC +: 8];
  assign b_exponent = in_b[FRAC +: 8];
  assign c_exponent = in_c[FRAC +: 8];
  assign a_fraction = in_a[FRAC-1:0];
  assign b_fraction = in_b[FRAC-1:0];
  assign c_fraction = in_c[FRAC-1:0];

  // Classify
  logic a_zero;
  logic b_zero;
  logic c_zero;
  logic a_inf;
  logic b_inf;
  logic c_inf;
  logic a_nan;
  logic b_nan;
  logic c_nan;

  assign a_zero = a_exponent == 8'h00;
  assign b_zero = b_exponent == 8'h00;
  assign c_zero = c_exponent == 8'h00;
  assign a_inf = a_exponent == 8'hFF && a_fraction == '0;
  assign b_inf = b_exponent == 8'hFF && b_fraction == '0;
  assign c_inf = c_exponent == 8'hFF && c_fraction == '0;
  assign a_nan = a_exponent == 8'hFF && a_fraction != '0;
  assign b_nan = b_exponent == 8'hFF && b_fraction != '0;
  assign c_nan = c_exponent == 8'hFF && c_fraction != '0;

  // Signs and special results
  logic prod_sign;
  logic addend_sign;
  logic prod_zero;
  logic prod_inf;
  logic special_nan;
  logic special_inf;
  logic special_sign;
  logic zero_sign;
  logic subtract;

  assign prod_sign = in_a[FRAC+8] ^ in_b[FRAC+8] ^ in_neg_prod;
  assign addend_sign = in_c[FRAC+8] ^ in_neg_c;
  assign subtract = prod_sign ^ addend_sign;
  assign prod_zero = a_zero | b_zero;
  assign prod_inf = a_inf | b_inf;
  assign special_nan = a_nan | b_nan | c_nan | (prod_inf & prod_zero) | (prod_inf & c_inf & subtract);
  assign special_inf = prod_inf | c_inf;
  assign special_sign = prod_inf ? prod_sign : addend_sign;
  assign zero_sign = prod_zero & c_zero & prod_sign & addend_sign;

  // Significand product
  // The hidden bit is set even for zero and subnormal operands. E2 clears the
  // product instead, which keeps the zero test off the multiplier path.
  logic [2*P-1:0] product;

  assign product = {1'b1, a_fraction} * {1'b1, b_fraction};

  // Addend alignment
  // The addend starts two bits above the top of the product and shifts right.
  // Bits that leave the window fold into one sticky bit half a unit below the
  // product, which is safe because the guard bit always lies above it.
  logic signed [EXP_W-1:0] align_raw;
  logic addend_on_top;
  logic addend_below;
  logic [LZ_W-1:0] align_shift;
  logic [P-1:0] c_mantissa;
  logic [ALIGN-1:0] aligned;
  logic [SUM-2:0] addend;
  logic signed [EXP_W-1:0] exp_base;

  assign align_raw = EXP_W'(a_exponent) + EXP_W'(b_exponent) - EXP_W'(c_exponent) - EXP_W'(124 - P);
  assign addend_on_top = prod_zero || align_raw <= 0;
  assign addend_below = align_raw >= EXP_W'(WINDOW);
  assign align_shift = addend_on_top ? '0 : addend_below ? LZ_W'(WINDOW) : align_raw[LZ_W-1:0];
  assign c_mantissa = c_zero ? '0 : {1'b1, c_fraction};
  assign aligned = {c_mantissa, {WINDOW{1'b0}}} >> align_shift;
  assign addend = {aligned[ALIGN-1:P], |aligned[P-1:0]};

  // Biased exponent of the sum's top bit, which E3 lowers by the leading zeros
  assign exp_base = addend_on_top && !c_zero
    ? EXP_W'(c_exponent) + EXP_W'(1)
    : EXP_W'(a_exponent) + EXP_W'(b_exponent) + EXP_W'(P - 123);

  // E1 registers
  logic e1_valid;
  logic [2*P-1:0] e1_product;
  logic [SUM-2:0] e1_addend;
  logic signed [EXP_W-1:0] e1_exp_base;
  logic e1_prod_zero;
  logic e1_prod_sign;
  logic e1_addend_sign;
  logic e1_subtract;
  logic e1_nan;
  logic e1_inf;
  logic e1_special_sign;
  logic e1_zero_sign;
  logic e1_narrow;

  always_ff @(posedge clk) begin
    e1_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      e1_product <= product;
      e1_addend <= addend;
      e1_exp_base <= exp_base;
      e1_prod_zero <= prod_zero;
      e1_prod_sign <= prod_sign;
      e1_addend_sign <= addend_sign;
      e1_subtract <= subtract;
      e1_nan <= special_nan;
      e1_inf <= special_inf;
      e1_special_sign <= special_sign;
      e1_zero_sign <= zero_sign;
      e1_narrow <= in_narrow;
    end
  end

  // Add or subtract
  logic [SUM-1:0] prod_term;
  logic [SUM-1:0] addend_term;
  logic [SUM-1:0] total;
  logic [SUM-1:0] difference;
  logic [SUM-1:0] reverse_difference;
  logic negative;
  logic [SUM-1:0] magnitude;
  logic sum_sign;

  assign prod_term = e1_prod_zero ? '0 : {{(P + 3){1'b0}}, e1_product, 1'b0};
  assign addend_term = {1'b0, e1_addend};
  assign total = prod_term + addend_term;
  assign difference = prod_term - addend_term;
  assign reverse_difference = addend_term - prod_term;
  assign negative = difference[SUM-1];
  assign magnitude = !e1_subtract ? total : negative ? reverse_difference : difference;
  assign sum_sign = e1_subtract && negative ? e1_addend_sign : e1_prod_sign;

  // Leading zeros
  logic [LZ_W-1:0] lead_zeros;

  always_comb begin
    lead_zeros = LZ_W'(SUM);
    for (int i = 0; i < SUM; i++) begin
      if (magnitude[i]) begin
        lead_zeros = LZ_W'(SUM - 1 - i);
      end
    end
  end

  // E2 registers
  logic e2_valid;
  logic [SUM-1:0] e2_magnitude;
  logic [LZ_W-1:0] e2_lead_zeros;
  logic signed [EXP_W-1:0] e2_exp_base;
  logic e2_sign;
  logic e2_nan;
  logic e2_inf;
  logic e2_special_sign;
  logic e2_zero_sign;
  logic e2_narrow;

  always_ff @(posedge clk) begin
    e2_valid <= e1_valid;
  end

  always_ff @(posedge clk) begin
    if (e1_valid) begin
      e2_magnitude <= magnitude;
      e2_lead_zeros <= lead_zeros;
      e2_exp_base <= e1_exp_base;
      e2_sign <= sum_sign;
      e2_nan <= e1_nan;
      e2_inf <= e1_inf;
      e2_special_sign <= e1_special_sign;
      e2_zero_sign <= e1_zero_sign;
      e2_narrow <= e1_narrow;
    end
  end

  // Normalize
  logic [SUM-1:0] normalized;
  logic [P-1:0] significand;
  logic guard;
  logic sticky;
  logic narrow_guard;
  logic narrow_sticky;

  assign normalized = e2_magnitude << e2_lead_zeros;
  assign significand = normalized[SUM-1 -: P];
  assign guard = normalized[SUM-1-P];
  assign sticky = |normalized[SUM-2-P:0];
  assign narrow_guard = normalized[SUM-9];
  assign narrow_sticky = |normalized[SUM-10:0];

  // Leading bit exponent
  logic signed [EXP_W-1:0] lead_exponent;
  logic zero_sum;

  assign lead_exponent = e2_exp_base - EXP_W'(e2_lead_zeros);
  assign zero_sum = e2_lead_zeros == LZ_W'(SUM);

  // E3 registers
  logic [P-1:0] e3_significand;
  logic e3_guard;
  logic e3_sticky;
  logic e3_narrow_guard;
  logic e3_narrow_sticky;
  logic signed [EXP_W-1:0] e3_lead_exponent;
  logic e3_sign;
  logic e3_zero_sum;
  logic e3_nan;
  logic e3_inf;
  logic e3_special_sign;
  logic e3_zero_sign;
  logic e3_narrow;

  always_ff @(posedge clk) begin
    if (e2_valid) begin
      e3_significand <= significand;
      e3_guard <= guard;
      e3_sticky <= sticky;
      e3_narrow_guard <= narrow_guard;
      e3_narrow_sticky <= narrow_sticky;
      e3_lead_exponent <= lead_exponent;
      e3_sign <= e2_sign;
      e3_zero_sum <= zero_sum;
      e3_nan <= e2_nan;
      e3_inf <= e2_inf;
      e3_special_sign <= e2_special_sign;
      e3_zero_sign <= e2_zero_sign;
      e3_narrow <= e2_narrow;
    end
  end

  // Round to nearest even
  // Narrow mode rounds at bit 16 and leaves the bits below it as they are,
  // because only the upper half of the result is used.
  logic round_up;
  logic [P:0] increment;
  logic [P:0] rounded;
  logic signed [EXP_W-1:0] exponent;
  logic underflow;
  logic overflow;

  assign round_up = e3_narrow
    ? e3_narrow_guard & (e3_narrow_sticky | e3_significand[NARROW_DROP])
    : e3_guard & (e3_sticky | e3_significand[0]);
  assign increment = e3_narrow ? (P + 1)'(1 << NARROW_DROP) : (P + 1)'(1);
  assign rounded = {1'b0, e3_significand} + (round_up ? increment : '0);
  assign exponent = e3_lead_exponent + EXP_W'(rounded[P]);
  assign underflow = exponent <= 0;
  assign overflow = exponent >= 255;

  // Pack
  always_comb begin
    if (e3_nan) begin
      result = {1'b0, 8'hFF, 1'b1, {(FRAC - 1){1'b0}}};
    end else if (e3_inf) begin
      result = {e3_special_sign, 8'hFF, {FRAC{1'b0}}};
    end else if (e3_zero_sum) begin
      result = {e3_zero_sign, 8'h00, {FRAC{1'b0}}};
    end else if (underflow) begin
      result = {e3_sign, 8'h00, {FRAC{1'b0}}};
    end else if (overflow) begin
      result = {e3_sign, 8'hFF, {FRAC{1'b0}}};
    end else begin
      result = {e3_sign, exponent[7:0], rounded[FRAC-1:0]};
    end
  end

endmodule
