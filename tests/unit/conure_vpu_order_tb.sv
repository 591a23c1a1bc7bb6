// Line transfer order within a thread

module conure_vpu_order_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         iss_valid = 1'b0;
  logic         iss_ready;
  logic         iss_thread = 1'b0;
  logic [63:0]  iss_instr = '0;
  logic [31:0]  iss_scalar = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic         res_thread;
  logic [31:0]  res_data;
  logic         fill_req_valid;
  logic         fill_req_ready = 1'b1;
  logic [25:0]  fill_req_addr;
  logic [3:0]   fill_req_tag;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [3:0]   fill_tag = '0;
  logic [511:0] fill_data = '0;
  logic         store_valid;
  logic         store_ready = 1'b1;
  logic [25:0]  store_addr;
  logic [511:0] store_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [47:0]  ring_out_frame;
  logic [39:0]  scan_out;
  logic         scan_mark;

  conure_vpu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .iss_valid      (iss_valid),
    .iss_ready      (iss_ready),
    .iss_thread     (iss_thread),
    .iss_instr      (iss_instr),
    .iss_scalar     (iss_scalar),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_thread     (res_thread),
    .res_data       (res_data),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_req_tag   (fill_req_tag),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_tag       (fill_tag),
    .fill_data      (fill_data),
    .store_valid    (store_valid),
    .store_ready    (store_ready),
    .store_addr     (store_addr),
    .store_data     (store_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_frame  (48'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_frame (ring_out_frame),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (40'h0),
    .scan_out       (scan_out),
    .scan_mark      (scan_mark)
  );

  always #588 clk = !clk;
  always #10000 ring_clk = !ring_clk;

  localparam logic [5:0] OP_MRD = 6'h2D;
  localparam logic [5:0] OP_TLOAD = 6'h3C;
  localparam logic [5:0] OP_TSTORE = 6'h3D;
  localparam logic [5:0] OP_VSYNC = 6'h3E;

  int passed = 0;
  int failed = 0;

  task automatic expect_true(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("conure_vpu_order_tb: FAIL at %0t: %s", $time, what);
    end
  endtask

  function automatic logic [63:0] transfer(input logic [5:0] op, input int row, input int count);
    return {op, 2'b00, 5'd0, 5'd0, 5'd0, 5'd0, 1'b0, 3'd0, 2'd0, 7'(row), 7'(count), 16'h0};
  endfunction

  // Give every line a pattern of its own
  function automatic logic [511:0] line_data(input logic [25:0] address);
    logic [511:0] line;
    for (int word = 0; word < 16; word++) begin
      line[32*word +: 32] = {2'b10, address, 4'(word)} ^ 32'h3C00_0000;
    end
    return line;
  endfunction

  // Answer fills after fill_latency cycles and hold stores off with store_hold
  typedef struct {
    logic [25:0] address;
    logic [3:0]  tag;
    longint      due;
  } fill_t;

  fill_t        fill_queue [$];
  logic [511:0] stored [logic [25:0]];
  int           store_count [logic [25:0]];
  int           stores = 0;
  int           results = 0;
  longint       cycle = 0;
  int           fill_latency = 1;
  bit           store_hold = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (fill_req_valid && fill_req_ready) begin
      fill_queue.push_back('{fill_req_addr, fill_req_tag, cycle + longint'(fill_latency)});
    end

    // Drive the line seen at the edge after the due one
    if (fill_valid && fill_ready) begin
      fill_valid <= 1'b0;
    end else if (!fill_valid) begin
      foreach (fill_queue[index]) begin
        if (fill_queue[index].due <= cycle + 1) begin
          fill_valid <= 1'b1;
          fill_tag <= fill_queue[index].tag;
          fill_data <= line_data(fill_queue[index].address);
          fill_queue.delete(index);
          break;
        end
      end
    end

    if (store_valid && store_ready) begin
      stored[store_addr] = store_data;
      store_count[store_addr] = store_count.exists(store_addr) ? store_count[store_addr] + 1 : 1;
      stores++;
    end
    if (res_valid && res_ready) begin
      results++;
    end
    store_ready <= !store_hold;
  end

  // Issue one instruction and leave the port to the next call
  task automatic issue(input bit thread, input logic [63:0] word, input logic [31:0] scalar,
                       output longint taken);
    int waited;
    iss_valid <= 1'b1;
    iss_thread <= thread;
    iss_instr <= word;
    iss_scalar <= scalar;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!iss_ready && waited < 1000);
    taken = cycle;
    @(negedge clk);
    iss_valid <= 1'b0;
  endtask

  // Wait for VSYNC through the result of an MRD behind it
  task automatic sync(input bit thread, input string what);
    longint taken;
    int seen;
    int waited;
    @(negedge clk);
    seen = results;
    issue(thread, transfer(OP_VSYNC, 0, 0), 32'h0, taken);
    issue(thread, transfer(OP_MRD, 0, 0), 32'h0, taken);
    waited = 0;
    while (results == seen && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    expect_true(results > seen, $sformatf("%s: VSYNC of thread %0d done", what, thread));
    repeat (4) @(posedge clk);
  endtask

  task automatic expect_line(input logic [25:0] address, input logic [511:0] want, input string what);
    if (!stored.exists(address)) begin
      expect_true(1'b0, $sformatf("%s: line 0x%07x never stored", what, address));
    end else begin
      expect_true(store_count[address] == 1, $sformatf("%s: line 0x%07x stored %0d times", what, address,
                                                      store_count[address]));
      expect_true(stored[address] === want,
                  $sformatf("%s: line 0x%07x carries %0h..., expected %0h...", what, address,
                            stored[address][511:448], want[511:448]));
    end
  endtask

  // Read rows row..row+1 back through a one-line store
  task automatic expect_rows(input bit thread, input int row, input logic [25:0] scratch,
                             input logic [511:0] want, input string what);
    longint taken;
    @(negedge clk);
    issue(thread, transfer(OP_TSTORE, row % 128, 1), 32'(scratch), taken);
    sync(thread, what);
    expect_line(scratch, want, $sformatf("%s, rows %0d and %0d read back", what, row % 128, (row + 1) % 128));
  endtask

  // Run the four orders for one thread on rows first..first+7
  // The old rows come from line base, new rows from base+0x100 on, and stores go to base+0x1000 on.
  task automatic run_thread(input bit thread, input int first, input logic [25:0] base);
    longint tstore_cycle;
    longint tload_cycle;
    logic [25:0] line;
    logic [25:0] target;
    int failed_before;
    string name;

    failed_before = failed;
    name = $sformatf("thread %0d rows %0d..%0d", thread, first, (first + 7) % 128);
    $display("conure_vpu_order_tb: %s: loading the old rows", name);
    fill_latency = 1;
    @(negedge clk);
    issue(thread, transfer(OP_TLOAD, first, 4), 32'(base), tload_cycle);
    sync(thread, name);

    // TSTORE held on the store channel, then a TLOAD into its last line
    line = base + 26'h100;
    target = base + 26'h1000;
    $display("conure_vpu_order_tb: %s: TSTORE of 4 lines, then TLOAD of rows %0d and %0d", name,
             (first + 6) % 128, (first + 7) % 128);
    store_hold = 1'b1;
    fill_latency = 1;
    repeat (3) @(negedge clk);
    issue(thread, transfer(OP_TSTORE, first, 4), 32'(target), tstore_cycle);
    issue(thread, transfer(OP_TLOAD, (first + 6) % 128, 1), 32'(line), tload_cycle);
    expect_true(tload_cycle == tstore_cycle + 1, $sformatf("%s: TLOAD taken the cycle after TSTORE", name));
    while (cycle < tstore_cycle + 120) begin
      @(posedge clk);
    end
    store_hold = 1'b0;
    sync(thread, name);
    for (int index = 0; index < 4; index++) begin
      expect_line(target + 26'(index), line_data(base + 26'(index)), $sformatf("%s, store before load", name));
    end
    expect_rows(thread, first + 6, base + 26'h1010, line_data(line), $sformatf("%s, store before load", name));

    // TLOAD answered late, then a TSTORE of the same rows
    line = base + 26'h101;
    target = base + 26'h1020;
    $display("conure_vpu_order_tb: %s: TLOAD of rows %0d and %0d answered late, then TSTORE of 4 lines", name,
             (first + 6) % 128, (first + 7) % 128);
    fill_latency = 120;
    @(negedge clk);
    issue(thread, transfer(OP_TLOAD, (first + 6) % 128, 1), 32'(line), tload_cycle);
    issue(thread, transfer(OP_TSTORE, first, 4), 32'(target), tstore_cycle);
    sync(thread, name);
    fill_latency = 1;
    for (int index = 0; index < 3; index++) begin
      expect_line(target + 26'(index), line_data(base + 26'(index)), $sformatf("%s, load before store", name));
    end
    expect_line(target + 26'd3, line_data(line), $sformatf("%s, load before store", name));

    // Same two orders on rows that do not meet
    line = base + 26'h102;
    target = base + 26'h1030;
    $display("conure_vpu_order_tb: %s: the same orders on separate rows", name);
    store_hold = 1'b1;
    repeat (3) @(negedge clk);
    issue(thread, transfer(OP_TSTORE, first, 3), 32'(target), tstore_cycle);
    issue(thread, transfer(OP_TLOAD, (first + 6) % 128, 1), 32'(line), tload_cycle);
    while (cycle < tstore_cycle + 120) begin
      @(posedge clk);
    end
    store_hold = 1'b0;
    sync(thread, name);
    for (int index = 0; index < 3; index++) begin
      expect_line(target + 26'(index), line_data(base + 26'(index)), $sformatf("%s, separate rows, store first", name));
    end
    expect_rows(thread, first + 6, base + 26'h1040, line_data(line), $sformatf("%s, separate rows, store first", name));

    line = base + 26'h103;
    target = base + 26'h1050;
    fill_latency = 120;
    @(negedge clk);
    issue(thread, transfer(OP_TLOAD, (first + 6) % 128, 1), 32'(line), tload_cycle);
    issue(thread, transfer(OP_TSTORE, first, 3), 32'(target), tstore_cycle);
    sync(thread, name);
    fill_latency = 1;
    for (int index = 0; index < 3; index++) begin
      expect_line(target + 26'(index), line_data(base + 26'(index)), $sformatf("%s, separate rows, load first", name));
    end
    expect_rows(thread, first + 6, base + 26'h1060, line_data(line), $sformatf("%s, separate rows, load first", name));

    $display("conure_vpu_order_tb: %s: %s, %0d passed, %0d failed", name,
             failed == failed_before ? string'("ok") : string'("failed"), passed, failed);
  endtask

  initial begin
    int waited;
    int expected_stores;

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    waited = 0;
    while (!iss_ready && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    expect_true(iss_ready, "iss_ready after reset");

    run_thread(1'b0, 8, 26'h10000);
    run_thread(1'b1, 40, 26'h20000);
    run_thread(1'b0, 122, 26'h30000);

    // Count the lines of each run: 4 + 1 + 4 + 3 + 1 + 3 + 1
    expected_stores = 3 * 17;
    expect_true(stores == expected_stores, $sformatf("%0d lines stored, expected %0d", stores, expected_stores));
    $display("conure_vpu_order_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #60000000;
    $display("conure_vpu_order_tb: timeout");
    $display("conure_vpu_order_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
