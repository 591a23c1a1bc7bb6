// FP32 adder unit test

module vpu_fadd_tb;

  localparam int LATENCY = 4;
  localparam int MAX_VECTORS = 65536;

  logic        clk = 1'b0;
  logic [31:0] a = 32'h0;
  logic [31:0] b = 32'h0;
  logic [31:0] sum;

  vpu_fadd dut (
    .clk (clk),
    .a   (a),
    .b   (b),
    .sum (sum)
  );

  always #5 clk = !clk;

  logic [31:0] words [3 * MAX_VECTORS + 1];
  string       path;
  int          count;
  int          passed = 0;
  int          failed = 0;

  // Apply one vector a cycle and check each sum LATENCY edges later
  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fadd_vectors.hex";
    end
    $readmemh(path, words);
    count = int'(words[0]);
    $display("vpu_fadd_tb: %0d vectors from %s", count, path);
    if (count == 0 || count > MAX_VECTORS) begin
      $display("vpu_fadd_tb: no vectors read");
      $display("vpu_fadd_tb: 0 passed, 1 failed");
      $finish;
    end

    for (int index = 0; index < count + LATENCY; index++) begin
      if (index < count) begin
        a = words[3 * index + 1];
        b = words[3 * index + 2];
      end
      @(posedge clk);
      #1;
      if (index >= LATENCY - 1 && index - (LATENCY - 1) < count) begin
        check(index - (LATENCY - 1));
      end
      if (index > 0 && index % 5000 == 0) begin
        $display("vpu_fadd_tb: %0d applied, %0d passed, %0d failed", index, passed, failed);
      end
    end

    $display("vpu_fadd_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  task automatic check(input int index);
    logic [31:0] expected;
    expected = words[3 * index + 3];
    if (sum === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("vpu_fadd_tb: vector %0d: %08h + %08h gave %08h, expected %08h",
                 index, words[3 * index + 1], words[3 * index + 2], sum, expected);
      end
    end
  endtask

endmodule
