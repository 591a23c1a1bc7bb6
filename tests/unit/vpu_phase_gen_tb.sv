// Phase generator and root gates unit test

module vpu_phase_gen_tb;

  logic       clk = 1'b0;
  logic       test_mode = 1'b0;
  logic       test_mode_sync;
  logic [4:0] phase;
  logic [4:0] domain_clk;

  vpu_phase_gen dut (
    .clk            (clk),
    .test_mode      (test_mode),
    .test_mode_sync (test_mode_sync),
    .phase          (phase)
  );

  for (genvar domain = 0; domain < 5; domain++) begin : gen_gate
    vpu_clock_gate u_root_gate (
      .clk_in      (clk),
      .enable      (phase[domain]),
      .test_enable (1'b0),
      .clk_out     (domain_clk[domain])
    );
  end

  always #5 clk = !clk;

  // Record the domains clocked at each edge of clk
  int edges [5];
  int last_domain = -1;
  int order_errors = 0;

  for (genvar domain = 0; domain < 5; domain++) begin : gen_count
    always @(posedge domain_clk[domain]) begin
      edges[domain]++;
      if (test_mode_sync && phase != 5'b11111) begin
        if (last_domain >= 0 && domain != (last_domain + 1) % 5) begin
          order_errors++;
        end
        last_domain = domain;
      end
    end
  end

  int passed = 0;
  int failed = 0;

  task automatic expect_true(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("vpu_phase_gen_tb: FAIL %s (phase %05b)", what, phase);
    end
  endtask

  task automatic clear_counts();
    for (int domain = 0; domain < 5; domain++) begin
      edges[domain] = 0;
    end
  endtask

  initial begin
    // Functional mode: every domain on every edge
    repeat (4) @(posedge clk);
    @(negedge clk);
    clear_counts();
    for (int cycle = 0; cycle < 20; cycle++) begin
      @(posedge clk);
      #1;
      expect_true(phase == 5'b11111, "all enables in functional mode");
    end
    for (int domain = 0; domain < 5; domain++) begin
      expect_true(edges[domain] == 20, $sformatf("domain %0d clocked every cycle, %0d edges", domain, edges[domain]));
    end
    $display("vpu_phase_gen_tb: functional mode done, %0d passed, %0d failed", passed, failed);

    // Test mode: one-hot rotation after the synchronizer
    @(negedge clk);
    test_mode = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    expect_true(phase == 5'b00001, "rotation starts at domain 0");
    @(negedge clk);
    clear_counts();
    for (int cycle = 1; cycle <= 50; cycle++) begin
      @(posedge clk);
      #1;
      expect_true(phase == 5'b00001 << (cycle % 5), $sformatf("rotation step %0d", cycle));
    end
    @(negedge clk);
    for (int domain = 0; domain < 5; domain++) begin
      expect_true(edges[domain] == 10, $sformatf("domain %0d clocked once in five, %0d edges", domain, edges[domain]));
    end
    expect_true(order_errors == 0, "domains clocked in order 0 to 4");
    $display("vpu_phase_gen_tb: rotation done, %0d passed, %0d failed", passed, failed);

    // Every state that is not one-hot returns to domain 0
    for (int state = 0; state < 32; state++) begin
      if (state == 1 || state == 2 || state == 4 || state == 8 || state == 16) begin
        continue;
      end
      @(negedge clk);
      force dut.phase = 5'(state);
      #1;
      release dut.phase;
      @(posedge clk);
      #1;
      expect_true(phase == 5'b00001, $sformatf("recovery from %05b", 5'(state)));
    end
    last_domain = -1;
    $display("vpu_phase_gen_tb: recovery done, %0d passed, %0d failed", passed, failed);

    // Back to functional mode
    @(negedge clk);
    test_mode = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    expect_true(phase == 5'b11111, "functional mode again");

    $display("vpu_phase_gen_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
