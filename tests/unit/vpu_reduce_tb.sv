// Reduction tree and result port unit test

module vpu_reduce_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        res_issue_valid = 1'b0;
  logic [1:0]  res_issue_kind = 2'd0;
  logic        res_issue_thread = 1'b0;
  logic [7:0]  res_issue_data = 8'h0;
  logic        red_valid = 1'b0;
  logic [31:0] red_data [4];
  logic        res_valid;
  logic        res_thread;
  logic [31:0] res_data;
  logic        res_ready = 1'b0;
  logic        res_credit;

  vpu_reduce dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .res_issue_valid  (res_issue_valid),
    .res_issue_kind   (res_issue_kind),
    .res_issue_thread (res_issue_thread),
    .res_issue_data   (res_issue_data),
    .red_valid        (red_valid),
    .red_data0        (red_data[0]),
    .red_data1        (red_data[1]),
    .red_data2        (red_data[2]),
    .red_data3        (red_data[3]),
    .res_valid        (res_valid),
    .res_thread       (res_thread),
    .res_data         (res_data),
    .res_ready        (res_ready),
    .res_credit       (res_credit)
  );

  always #5 clk = !clk;

  int passed = 0;
  int failed = 0;

  task automatic expect_true(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("vpu_reduce_tb: FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  // Small integers are exact in FP32, so their sums are known exactly
  function automatic logic [31:0] to_float(input int value);
    logic [31:0] magnitude;
    int          top;
    if (value == 0) begin
      return 32'h0;
    end
    magnitude = value < 0 ? 32'(-value) : 32'(value);
    top = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (magnitude[bit_index]) begin
        top = bit_index;
      end
    end
    return {value < 0, 8'(127 + top), 23'(magnitude << (23 - top))};
  endfunction

  typedef struct {
    logic        thread;
    logic [31:0] data;
  } result_t;

  result_t     expected [$];
  logic [31:0] scheduled [int][4];
  int          cycle = 0;
  int          credits = 4;
  int          issue_percent = 50;
  int          ready_percent = 50;
  int          issued = 0;
  int          received = 0;
  int          credit_pulses = 0;
  int          kinds [3];
  bit          force_negative_zero = 1'b0;
  logic        held_valid = 1'b0;
  logic        held_thread;
  logic [31:0] held_data;

  // Issue as the sequencer would, and drive the partials eight cycles later
  always @(negedge clk) begin
    cycle++;
    res_issue_valid <= 1'b0;
    red_valid <= 1'b0;
    res_ready <= 32'($urandom % 100) < ready_percent;
    if (scheduled.exists(cycle)) begin
      red_valid <= 1'b1;
      for (int pair = 0; pair < 4; pair++) begin
        red_data[pair] <= scheduled[cycle][pair];
      end
      scheduled.delete(cycle);
    end else begin
      for (int pair = 0; pair < 4; pair++) begin
        red_data[pair] <= 32'($urandom);
      end
    end
    if (rst_n && credits > 0 && 32'($urandom % 100) < issue_percent) begin
      result_t    result;
      logic [1:0] kind;
      logic [7:0] mask;
      int         partials [4];
      kind = 2'($urandom % 3);
      mask = 8'($urandom);
      result.thread = 1'($urandom);
      for (int pair = 0; pair < 4; pair++) begin
        partials[pair] = int'($urandom % 2001) - 1000;
      end
      res_issue_valid <= 1'b1;
      res_issue_kind <= kind;
      res_issue_thread <= result.thread;
      res_issue_data <= mask;
      if (kind == 2'd0) begin
        for (int pair = 0; pair < 4; pair++) begin
          scheduled[cycle + 8][pair] = force_negative_zero ? 32'h80000000 : to_float(partials[pair]);
        end
        result.data = force_negative_zero ? 32'h80000000 : to_float(partials[0] + partials[1] + partials[2] + partials[3]);
      end else if (kind == 2'd1) begin
        for (int pair = 0; pair < 4; pair++) begin
          scheduled[cycle + 8][pair] = 32'($urandom);
        end
        result.data = scheduled[cycle + 8][0] + scheduled[cycle + 8][1] + scheduled[cycle + 8][2] + scheduled[cycle + 8][3];
      end else begin
        result.data = {24'h0, mask};
      end
      expected.push_back(result);
      credits--;
      issued++;
      kinds[kind]++;
    end
  end

  // Results leave in issue order, held until taken
  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid) begin
        expect_true(res_valid && res_thread == held_thread && res_data == held_data, "result held until taken");
      end
      if (res_credit) begin
        credits++;
        credit_pulses++;
      end
      if (res_valid && res_ready) begin
        expect_true(expected.size() != 0, "no result without an issue");
        if (expected.size() != 0) begin
          result_t want;
          want = expected.pop_front();
          expect_true(res_thread == want.thread && res_data == want.data,
                      $sformatf("result %0d: thread %0d data %h, expected thread %0d data %h",
                                received, res_thread, res_data, want.thread, want.data));
        end
        received++;
      end
      held_valid = res_valid && !res_ready;
      held_thread = res_thread;
      held_data = res_data;
    end else begin
      held_valid = 1'b0;
    end
  end

  task automatic drain();
    int cycles;
    issue_percent = 0;
    cycles = 0;
    while ((expected.size() != 0 || credits != 4) && cycles < 500) begin
      @(posedge clk);
      cycles++;
    end
    expect_true(expected.size() == 0 && credits == 4, $sformatf("drained with %0d results and %0d credits", expected.size(), credits));
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Mixed results at several issue and ready rates
    for (int phase = 0; phase < 6; phase++) begin
      issue_percent = phase % 2 == 0 ? 90 : 30;
      ready_percent = phase < 2 ? 100 : phase < 4 ? 50 : 10;
      repeat (600) @(posedge clk);
      drain();
      $display("vpu_reduce_tb: phase %0d done, %0d results, %0d passed, %0d failed", phase, received, passed, failed);
    end

    // Inactive lanes everywhere give -0.0
    force_negative_zero = 1'b1;
    issue_percent = 50;
    ready_percent = 100;
    repeat (100) @(posedge clk);
    drain();
    force_negative_zero = 1'b0;

    // A core reset empties the tree and the queue
    issue_percent = 90;
    ready_percent = 0;
    repeat (40) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    issue_percent = 0;
    expected.delete();
    scheduled.delete();
    repeat (5) @(negedge clk);
    expect_true(!res_valid, "no result in reset");
    credits = 4;
    rst_n = 1'b1;
    repeat (30) @(posedge clk);
    expect_true(!res_valid, "no stale result after reset");
    issue_percent = 60;
    ready_percent = 60;
    repeat (300) @(posedge clk);
    drain();

    expect_true(credit_pulses == received, $sformatf("%0d credits for %0d results", credit_pulses, received));
    $display("vpu_reduce_tb: %0d issued (%0d VREDF, %0d VREDI, %0d MRD), %0d received", issued, kinds[0], kinds[1], kinds[2], received);
    $display("vpu_reduce_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
