// Register crossing through resets

module vpu_ring_cdc_tb;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic        core_rst_n;
  logic        ring_rst_core_n;
  logic        both_rst;
  logic        ring_rst_ring_n;
  logic        core_rst_ring_n;

  logic        want = 1'b0;
  logic        start;
  logic        idle;
  logic        done;
  logic        done_err;
  logic [31:0] done_data;
  logic        req_valid;
  logic        req_write;
  logic [3:0]  req_reg;
  logic [31:0] req_data;
  logic        resp_valid;
  logic        resp_err;
  logic [31:0] resp_data;

  localparam logic [3:0] REG_SCRATCH = 4'd4;
  localparam logic [31:0] SCRATCH_VALUE = 32'hFFFF_FFFF;

  vpu_reset_ctrl u_reset (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .core_rst_n      (core_rst_n),
    .ring_rst_core_n (ring_rst_core_n),
    .both_rst        (both_rst),
    .ring_rst_ring_n (ring_rst_ring_n),
    .core_rst_ring_n (core_rst_ring_n)
  );

  // Start as the node does, from an idle crossing outside a core reset
  assign start = want && idle && core_rst_ring_n;

  vpu_ring_cdc u_cdc (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_ring_n),
    .core_rst_ring_n (core_rst_ring_n),
    .start           (start),
    .start_write     (1'b0),
    .start_reg       (REG_SCRATCH),
    .start_data      (32'h0),
    .idle            (idle),
    .done            (done),
    .done_err        (done_err),
    .done_data       (done_data),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_core_n (ring_rst_core_n),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_reg         (req_reg),
    .req_data        (req_data),
    .resp_valid      (resp_valid),
    .resp_err        (resp_err),
    .resp_data       (resp_data)
  );

  always #588 clk = !clk;

  initial begin
    #7300;
    forever #10000 ring_clk = !ring_clk;
  end

  // Answer one cycle after the request, SCRATCH read only
  always @(posedge clk) begin
    resp_valid <= core_rst_n && req_valid;
    if (req_valid) begin
      resp_err <= req_write || req_reg != REG_SCRATCH;
      resp_data <= req_write || req_reg != REG_SCRATCH ? 32'h0 : SCRATCH_VALUE;
    end
  end

  always @(posedge ring_clk) begin
    if (start) begin
      want <= 1'b0;
    end
  end

  int passed = 0;
  int failed = 0;
  int shown = 0;

  task automatic expect_true(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      shown++;
      if (shown <= 25) begin
        $display("vpu_ring_cdc_tb: FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  // Watch the answer words from the acknowledge until the request falls
  bit          watching = 1'b0;
  realtime     watch_start;
  logic        held_err;
  logic [31:0] held_data;
  int          word_changes = 0;
  int          windows = 0;
  string       trial = "setup";

  always @(posedge u_cdc.acknowledge) begin
    if (u_cdc.request === 1'b1 && !watching) begin
      watching = 1'b1;
      watch_start = $realtime;
      windows++;
      #1;
      held_err = u_cdc.answer_err;
      held_data = u_cdc.answer_data;
    end
  end

  always @(negedge u_cdc.request) begin
    watching = 1'b0;
  end

  always @(u_cdc.answer_err or u_cdc.answer_data) begin
    if (watching && $realtime > watch_start + 1 && u_cdc.request === 1'b1) begin
      word_changes++;
      expect_true(1'b0, $sformatf("%s: answer words changed from err %0d data 0x%08x to err %0d data 0x%08x while the request is up",
                                  trial, held_err, held_data, u_cdc.answer_err, u_cdc.answer_data));
    end
  end

  // Check every answer that the ring half reports
  int dones = 0;
  int refused = 0;

  always @(posedge ring_clk) begin
    if (done === 1'b1) begin
      dones++;
      refused += int'(done_err === 1'b1);
      expect_true((done_err === 1'b0 && done_data === SCRATCH_VALUE) || (done_err === 1'b1 && done_data === 32'h0),
                  $sformatf("%s: answer err %b data 0x%08x", trial, done_err, done_data));
    end
  end

  realtime ring_rise = 0;

  always @(posedge ring_clk) begin
    ring_rise = $realtime;
  end

  function automatic bit quiet();
    return rst_n && ring_rst_n && core_rst_n && ring_rst_core_n && core_rst_ring_n && ring_rst_ring_n
           && idle && !u_cdc.acknowledge && !u_cdc.request && !want;
  endfunction

  task automatic wait_quiet();
    int waited;
    waited = 0;
    while (!quiet() && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    expect_true(quiet(), $sformatf("%s: crossing idle again", trial));
  endtask

  // Read SCRATCH once with no reset
  task automatic plain_read();
    int count;
    int waited;
    count = dones;
    @(negedge ring_clk);
    want = 1'b1;
    waited = 0;
    while (dones == count && waited < 20) begin
      @(posedge ring_clk);
      waited++;
    end
    expect_true(dones == count + 1, $sformatf("%s: plain read answered", trial));
    #1;
    expect_true(done_err === 1'b0 && done_data === SCRATCH_VALUE,
                $sformatf("%s: plain read gave err %b data 0x%08x", trial, done_err, done_data));
    wait_quiet();
  endtask

  // Pulse ring_rst_n for about 4 ns with no ring_clk edge inside
  // The pulse is cut short before a near ring_clk edge, or moved past it when less than 1.3 ns is left,
  // so that the core half sees it and the ring half does not.
  task automatic ring_pulse();
    realtime next_rise;
    realtime length;
    next_rise = ring_rise + 20000;
    length = next_rise - $realtime - 200;
    if (length < 1300) begin
      @(posedge ring_clk);
      #300;
      length = 4000;
    end else if (length > 4000) begin
      length = 4000;
    end
    ring_rst_n = 1'b0;
    #(length);
    ring_rst_n = 1'b1;
  endtask

  // Read with a reset at the given clk offset from the acknowledge
  // The acknowledge rises at the fourth clk edge after the first one that sees the request up.
  // Returns whether the request was still up when the reset came.
  task automatic reset_trial(input bit core, input int offset, output bit in_window);
    int count;
    int waited;
    trial = $sformatf("%s reset at offset %0d", core ? string'("core") : string'("ring"), offset);
    count = dones;
    @(negedge ring_clk);
    want = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      #300;
      waited++;
    end while (u_cdc.request !== 1'b1 && waited < 200);
    expect_true(u_cdc.request === 1'b1, $sformatf("%s: request raised", trial));

    // Apply the reset 300 ps after the chosen edge
    repeat (4 + offset) @(posedge clk);
    #300;
    in_window = u_cdc.request === 1'b1;
    if (core) begin
      rst_n = 1'b0;
      repeat (6) @(posedge clk);
      #300;
      rst_n = 1'b1;
    end else begin
      ring_pulse();
    end

    // Let the access end by an answer or by the ring half's reset
    waited = 0;
    while (waited < 400 && !(want == 1'b0 && !u_cdc.request && quiet())) begin
      @(posedge clk);
      waited++;
      if (!core_rst_ring_n || !ring_rst_ring_n) begin
        want = 1'b0;
      end
    end
    wait_quiet();
    expect_true(dones - count <= 1, $sformatf("%s: %0d answers to one request", trial, dones - count));
    plain_read();
  endtask

  task automatic sweep(input bit core);
    bit in_window;
    int outside;
    int offset;
    int failed_before;
    int refused_before;
    failed_before = failed;
    refused_before = refused;
    shown = 0;
    outside = 0;
    offset = -4;
    while (outside < 3 && offset < 200) begin
      reset_trial(core, offset, in_window);
      outside = in_window || offset < 0 ? 0 : outside + 1;
      if (offset % 10 == 0) begin
        $display("vpu_ring_cdc_tb: %s resets: offset %0d, %0d passed, %0d failed", core ? string'("core") : string'("ring"),
                 offset, passed, failed);
      end
      offset++;
    end
    expect_true(offset > 10, $sformatf("%s resets: window of %0d clk cycles", core ? string'("core") : string'("ring"), offset));
    $display("vpu_ring_cdc_tb: %s resets at offsets -4 to %0d: %s, %0d refused, %0d passed, %0d failed",
             core ? string'("core") : string'("ring"), offset - 1, failed == failed_before ? string'("ok") : string'("failed"),
             refused - refused_before, passed, failed);
  endtask

  initial begin
    repeat (10) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_quiet();
    plain_read();
    $display("vpu_ring_cdc_tb: plain read done, %0d passed, %0d failed", passed, failed);

    for (int round = 0; round < 2; round++) begin
      sweep(1'b1);
      sweep(1'b0);
    end
    expect_true(windows > 0, "acknowledge windows watched");
    $display("vpu_ring_cdc_tb: %0d acknowledge windows, %0d answer word changes inside them", windows, word_changes);
    $display("vpu_ring_cdc_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100000000;
    $display("vpu_ring_cdc_tb: timeout");
    $display("vpu_ring_cdc_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
