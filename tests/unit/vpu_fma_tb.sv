// Lane FMA unit testbench

module vpu_fma_tb;

  localparam int MAX_VECTORS = 32768;
  localparam int FIELDS = 5;
  localparam int LATENCY = 4;
  localparam int GAP_VECTORS = 4000;
  localparam int MAX_REPORTS = 50;
  localparam int HISTORY = 8;

  logic clk;
  logic in_valid;
  logic in_bf16;
  logic in_neg_prod;
  logic in_neg_c;
  logic in_keep;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [31:0] in_c;
  logic [31:0] out_result;

  vpu_fma dut (
    .clk         (clk),
    .test_enable (1'b0),
    .in_valid    (in_valid),
    .in_bf16     (in_bf16),
    .in_neg_prod (in_neg_prod),
    .in_neg_c    (in_neg_c),
    .in_keep     (in_keep),
    .in_a        (in_a),
    .in_b        (in_b),
    .in_c        (in_c),
    .out_result  (out_result)
  );

  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
  end

  logic [31:0] vectors [FIELDS * MAX_VECTORS];
  int vector_count;
  int gap_count;
  int passed;
  int failed;
  int cycle;
  int issued [HISTORY];
  string path;

  // Compare the result of the operation issued LATENCY cycles ago
  task automatic check_result();
    int index;
    logic [31:0] expected;
    if (cycle < LATENCY) begin
      return;
    end
    index = issued[(cycle - LATENCY) % HISTORY];
    if (index < 0) begin
      return;
    end
    expected = vectors[FIELDS * index + 4];
    if (out_result === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= MAX_REPORTS) begin
        $error("vector %0d: a %08h b %08h c %08h flags %0h: got %08h, expected %08h",
               index, vectors[FIELDS * index], vectors[FIELDS * index + 1],
               vectors[FIELDS * index + 2], vectors[FIELDS * index + 3], out_result, expected);
      end
    end
  endtask

  // Drive one vector, or an idle cycle with random operands when index is negative
  task automatic drive(int index);
    logic [3:0] flags;
    issued[cycle % HISTORY] = index;
    if (index < 0) begin
      flags = 4'($urandom);
      in_valid = 1'b0;
      in_a = $urandom;
      in_b = $urandom;
      in_c = $urandom;
    end else begin
      flags = vectors[FIELDS * index + 3][3:0];
      in_valid = 1'b1;
      in_a = vectors[FIELDS * index];
      in_b = vectors[FIELDS * index + 1];
      in_c = vectors[FIELDS * index + 2];
    end
    in_bf16 = flags[0];
    in_neg_prod = flags[1];
    in_neg_c = flags[2];
    in_keep = flags[3];
  endtask

  // Check the output, then drive the next operation
  task automatic step(int index);
    @(negedge clk);
    check_result();
    drive(index);
    cycle++;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fma_vectors.hex";
    end
    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[FIELDS * i + 3] = 32'hFFFF_FFFF;
    end
    $readmemh(path, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[FIELDS * vector_count + 3] != 32'hFFFF_FFFF) begin
      vector_count++;
    end
    if (vector_count == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end
    $display("read %0d vectors from %s", vector_count, path);

    passed = 0;
    failed = 0;
    cycle = 0;
    for (int i = 0; i < HISTORY; i++) begin
      issued[i] = -1;
    end

    // Back to back
    for (int i = 0; i < vector_count; i++) begin
      step(i);
      if ((i + 1) % 2000 == 0) begin
        $display("back to back: %0d of %0d issued, %0d passed, %0d failed", i + 1, vector_count, passed, failed);
      end
    end

    // Random idle cycles between operations
    gap_count = GAP_VECTORS < vector_count ? GAP_VECTORS : vector_count;
    for (int i = 0; i < gap_count; i++) begin
      while ($urandom_range(3) == 0) begin
        step(-1);
      end
      step((i * 7) % vector_count);
    end
    $display("with idle cycles: %0d issued, %0d passed, %0d failed", gap_count, passed, failed);

    // Drain
    for (int i = 0; i < LATENCY; i++) begin
      step(-1);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != vector_count + gap_count) begin
      $fatal(1, "vpu_fma unit test failed");
    end
    $finish;
  end

endmodule
