// FP32 adder, four stages

module vpu_fadd (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Classify
  logic a_zero;
  logic b_zero;
  logic a_top;
  logic b_top;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_top = a[30:23] == 8'hFF;
  assign b_top = b[30:23] == 8'hFF;
  assign a_nan = a_top && a[22:0] != 23'h0;
  assign b_nan = b_top && b[22:0] != 23'h0;
  assign a_inf = a_top && a[22:0] == 23'h0;
  assign b_inf = b_top && b[22:0] == 23'h0;

  // Order by magnitude, subnormals as zero
  logic [30:0] a_key;
  logic [30:0] b_key;
  logic        a_larger;
  logic [30:0] big_key;
  logic [30:0] small_key;
  logic [7:0]  distance;

  assign a_key = a_zero ? 31'h0 : a[30:0];
  assign b_key = b_zero ? 31'h0 : b[30:0];
  assign a_larger = a_key >= b_key;
  assign big_key = a_larger ? a_key : b_key;
  assign small_key = a_larger ? b_key : a_key;
  assign distance = big_key[30:23] - small_key[30:23];

  // Register the ordered operands
  logic [23:0] s1_big;
  logic [23:0] s1_small;
  logic [4:0]  s1_distance;
  logic [7:0]  s1_exponent;
  logic        s1_sign;
  logic        s1_subtract;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_zeros;
  logic        s1_zero_sign;

  always_ff @(posedge clk) begin
    s1_big <= {big_key[30:23] != 8'h00, big_key[22:0]};
    s1_small <= {small_key[30:23] != 8'h00, small_key[22:0]};
    s1_distance <= distance > 8'd31 ? 5'd31 : distance[4:0];
    s1_exponent <= big_key[30:23];
    s1_sign <= a_larger ? a[31] : b[31];
    s1_subtract <= a[31] ^ b[31];
    s1_nan <= a_nan || b_nan || (a_inf && b_inf && a[31] != b[31]);
    s1_inf <= a_inf || b_inf;
    s1_inf_sign <= a_inf ? a[31] : b[31];
    s1_zeros <= a_zero && b_zero;
    s1_zero_sign <= a[31] && b[31];
  end

  // Align with guard, round and sticky bits, then add
  logic [49:0] shifted;
  logic [26:0] aligned;
  logic [27:0] total;

  assign shifted = {s1_small, 26'h0} >> s1_distance;
  assign aligned = {shifted[49:24], shifted[23:0] != 24'h0};
  assign total = s1_subtract ? {1'b0, s1_big, 3'b000} - {1'b0, aligned} : {1'b0, s1_big, 3'b000} + {1'b0, aligned};

  // Register the sum
  logic [27:0] s2_total;
  logic [7:0]  s2_exponent;
  logic        s2_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;
  logic        s2_zeros;
  logic        s2_zero_sign;

  always_ff @(posedge clk) begin
    s2_total <= total;
    s2_exponent <= s1_exponent;
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_zeros <= s1_zeros;
    s2_zero_sign <= s1_zero_sign;
  end

  // Normalize
  logic [4:0]  lead_zeros;
  logic [27:0] normalized;

  always_comb begin
    lead_zeros = 5'd28;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (s2_total[bit_index]) begin
        lead_zeros = 5'(27 - bit_index);
      end
    end
  end

  assign normalized = s2_total << lead_zeros;

  // Register the normalized sum
  logic [27:0] s3_normalized;
  logic [4:0]  s3_lead_zeros;
  logic [7:0]  s3_exponent;
  logic        s3_sign;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_inf_sign;
  logic        s3_zeros;
  logic        s3_zero_sign;

  always_ff @(posedge clk) begin
    s3_normalized <= normalized;
    s3_lead_zeros <= lead_zeros;
    s3_exponent <= s2_exponent;
    s3_sign <= s2_sign;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
    s3_zeros <= s2_zeros;
    s3_zero_sign <= s2_zero_sign;
  end

  // Round to nearest even
  logic              round_up;
  logic [24:0]       rounded;
  logic signed [9:0] exponent;

  assign round_up = s3_normalized[3] && (s3_normalized[2:0] != 3'b000 || s3_normalized[4]);
  assign rounded = {1'b0, s3_normalized[27:4]} + 25'(round_up);
  assign exponent = 10'(s3_exponent) + 10'sd1 - 10'(s3_lead_zeros) + 10'(rounded[24]);

  // Pack
  always_ff @(posedge clk) begin
    if (s3_nan) begin
      sum <= 32'h7FC00000;
    end else if (s3_inf) begin
      sum <= {s3_inf_sign, 8'hFF, 23'h0};
    end else if (s3_zeros) begin
      sum <= {s3_zero_sign, 31'h0};
    end else if (rounded[24:23] == 2'b00) begin
      sum <= 32'h0;
    end else if (exponent >= 10'sd255) begin
      sum <= {s3_sign, 8'hFF, 23'h0};
    end else if (exponent <= 10'sd0) begin
      sum <= {s3_sign, 31'h0};
    end else begin
      sum <= {s3_sign, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
