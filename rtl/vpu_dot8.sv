// INT8 dot product

module vpu_dot8 #(
  parameter int INT8_MACS = 2
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        first_load,
  input  logic        pass,
  input  logic        result_load,
  input  logic        high,
  input  logic        keep,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result
);

  logic               first_clk;
  logic               result_clk;
  logic               pick_low;
  logic               pick_high;
  logic signed [7:0]  a_low;
  logic signed [7:0]  b_low;
  logic signed [7:0]  a_high;
  logic signed [7:0]  b_high;
  logic signed [15:0] product_low;
  logic [31:0]        addend;
  logic [31:0]        sum;

  // Gate the two stages
  vpu_clock_gate u_gate_first (
    .clk_in      (clk),
    .enable      (first_load),
    .test_enable (test_enable),
    .clk_out     (first_clk)
  );

  vpu_clock_gate u_gate_result (
    .clk_in      (clk),
    .enable      (result_load),
    .test_enable (test_enable),
    .clk_out     (result_clk)
  );

  // Pick the byte pair
  // Both selects stay low until the first stage is due to load, so the multipliers hold at
  // zero without a gate beyond the byte mux.
  assign pick_low = pass && !high;
  assign pick_high = pass && high;
  assign a_low = ({8{pick_high}} & a[23:16]) | ({8{pick_low}} & a[7:0]);
  assign b_low = ({8{pick_high}} & b[23:16]) | ({8{pick_low}} & b[7:0]);
  assign a_high = ({8{pick_high}} & a[31:24]) | ({8{pick_low}} & a[15:8]);
  assign b_high = ({8{pick_high}} & b[31:24]) | ({8{pick_low}} & b[15:8]);
  assign product_low = a_low * b_low;

  generate
    if (INT8_MACS == 2) begin : g_two_macs
      logic signed [15:0] product_high;
      logic [15:0]        product_low_q;
      logic [15:0]        product_high_q;

      // Multiply both bytes in the first stage
      assign product_high = a_high * b_high;

      always_ff @(posedge first_clk) begin
        product_low_q <= product_low;
        product_high_q <= product_high;
        addend <= c;
      end

      // Add both products in the second stage
      assign sum = addend + {{16{product_low_q[15]}}, product_low_q} + {{16{product_high_q[15]}}, product_high_q};
    end else begin : g_one_mac
      logic [31:0]        partial;
      logic [31:0]        c_pass;
      logic signed [7:0]  a_high_q;
      logic signed [7:0]  b_high_q;
      logic signed [15:0] product_high;

      // Accumulate the low byte in the first stage
      // TDOT8 issues a DOT8 every cycle, so each stage still needs a multiplier of its own.
      assign c_pass = c & {32{pass}};

      always_ff @(posedge first_clk) begin
        partial <= c_pass + {{16{product_low[15]}}, product_low};
        a_high_q <= a_high;
        b_high_q <= b_high;
        addend <= c;
      end

      // Accumulate the high byte in the second stage
      assign product_high = a_high_q * b_high_q;
      assign sum = partial + {{16{product_high[15]}}, product_high};
    end
  endgenerate

  // Keep C in an inactive lane
  always_ff @(posedge result_clk) begin
    if (keep) begin
      result <= addend;
    end else begin
      result <= sum;
    end
  end

endmodule
