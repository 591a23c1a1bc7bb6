// Load engine unit test

module vpu_load_engine_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         both_rst = 1'b1;
  logic         tload_valid = 1'b0;
  logic         tload_thread = 1'b0;
  logic [25:0]  tload_line = '0;
  logic [6:0]   tload_row = '0;
  logic [6:0]   tload_count = '0;
  logic         tload_ready;
  logic [1:0]   load_pending;
  logic         load_busy;
  logic         fill_req_valid;
  logic [25:0]  fill_req_addr;
  logic [3:0]   fill_req_tag;
  logic         fill_req_ready = 1'b0;
  logic         fill_valid = 1'b0;
  logic [3:0]   fill_tag = '0;
  logic [511:0] fill_data = '0;
  logic         fill_ready;
  logic         lwr_valid;
  logic [6:0]   lwr_row;
  logic [255:0] lwr_data;
  logic         lwr_grant;
  logic         bank_free = 1'b0;

  vpu_load_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .both_rst       (both_rst),
    .test_enable    (1'b0),
    .tload_valid    (tload_valid),
    .tload_thread   (tload_thread),
    .tload_line     (tload_line),
    .tload_row      (tload_row),
    .tload_count    (tload_count),
    .tload_ready    (tload_ready),
    .load_pending   (load_pending),
    .load_busy      (load_busy),
    .check_thread   (1'b0),
    .check_meet     (),
    .fill_req_valid (fill_req_valid),
    .fill_req_addr  (fill_req_addr),
    .fill_req_tag   (fill_req_tag),
    .fill_req_ready (fill_req_ready),
    .fill_valid     (fill_valid),
    .fill_tag       (fill_tag),
    .fill_data      (fill_data),
    .fill_ready     (fill_ready),
    .lwr_valid      (lwr_valid),
    .lwr_row        (lwr_row),
    .lwr_data       (lwr_data),
    .lwr_grant      (lwr_grant)
  );

  always #5 clk = !clk;

  assign lwr_grant = lwr_valid && bank_free;

  int passed = 0;
  int failed = 0;

  task automatic expect_true(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("vpu_load_engine_tb: FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  // Line contents name their address and the reset epoch of the request
  function automatic logic [511:0] line_data(input logic [19:0] address, input logic [7:0] epoch);
    logic [511:0] data;
    for (int word = 0; word < 16; word++) begin
      data[32*word +: 32] = {epoch, 4'(word), address};
    end
    return data;
  endfunction

  // Tile and scratchpad models
  typedef struct {
    logic [3:0]  tag;
    logic [19:0] address;
    logic [7:0]  epoch;
    int          age;
  } request_t;

  request_t    outstanding [$];
  logic [15:0] tile_tags = '0;
  logic [7:0]  epoch = 8'd1;
  int          ready_percent = 75;
  int          grant_percent = 70;
  bit          hold_returns = 1'b0;
  bit          presenting = 1'b0;
  bit          inject_unknown = 1'b0;
  int          requests_sent = 0;
  int          stale_dropped = 0;
  int          unknown_taken = 0;
  int          row_of_line [int];
  int          thread_of_line [int];
  bit          half_written [int];
  int          lines_left [2];
  bit          reset_seen = 1'b0;

  // Drive the models between edges
  always @(negedge clk) begin
    fill_req_ready <= 32'($urandom % 100) < ready_percent;
    bank_free <= 32'($urandom % 100) < grant_percent;
    for (int index = 0; index < outstanding.size(); index++) begin
      outstanding[index].age++;
    end
    if (!presenting && inject_unknown) begin
      logic [3:0] tag;
      tag = 4'($urandom);
      for (int tries = 0; tries < 16 && tile_tags[tag]; tries++) begin
        tag = tag + 4'd1;
      end
      fill_valid <= 1'b1;
      fill_tag <= tag;
      fill_data <= line_data(20'hEEEEE, 8'hEE);
      presenting = 1'b1;
      inject_unknown = 1'b0;
    end else if (!presenting && !hold_returns && outstanding.size() != 0 && $urandom % 3 != 0) begin
      int pick;
      pick = int'($urandom % outstanding.size());
      if (outstanding[pick].age > 2) begin
        fill_valid <= 1'b1;
        fill_tag <= outstanding[pick].tag;
        fill_data <= line_data(outstanding[pick].address, outstanding[pick].epoch);
        presenting = 1'b1;
      end
    end
  end

  // Check every transfer at the edge
  always @(posedge clk) begin
    // Outputs stay low through a reset
    if (reset_seen) begin
      expect_true(!fill_ready && !fill_req_valid, "fill_ready and fill_req_valid low in reset");
    end
    reset_seen = !rst_n;

    // Pending flags follow the lines still owed
    if (rst_n) begin
      for (int thread = 0; thread < 2; thread++) begin
        expect_true(load_pending[thread] == (lines_left[thread] != 0),
                    $sformatf("load_pending[%0d] is %0b with %0d lines left", thread, load_pending[thread], lines_left[thread]));
      end
    end

    if (fill_req_valid && fill_req_ready) begin
      request_t request;
      expect_true(!tile_tags[fill_req_tag], $sformatf("tag %0d reused while in flight or stale", fill_req_tag));
      expect_true(row_of_line.exists(int'(fill_req_addr)), $sformatf("request for unexpected line %h", fill_req_addr));
      tile_tags[fill_req_tag] = 1'b1;
      request.tag = fill_req_tag;
      request.address = fill_req_addr[19:0];
      request.epoch = epoch;
      request.age = 0;
      outstanding.push_back(request);
      requests_sent++;
      expect_true(outstanding.size() <= 8, $sformatf("%0d requests in flight", outstanding.size()));
    end

    if (fill_valid && fill_ready) begin
      if (fill_data[31:24] == 8'hEE) begin
        unknown_taken++;
      end else begin
        for (int index = 0; index < outstanding.size(); index++) begin
          if (outstanding[index].tag == fill_tag) begin
            if (outstanding[index].epoch != epoch) begin
              stale_dropped++;
            end
            outstanding.delete(index);
            break;
          end
        end
        tile_tags[fill_tag] = 1'b0;
      end
      fill_valid <= 1'b0;
      presenting = 1'b0;
    end

    if (lwr_valid && lwr_grant) begin
      check_write();
    end

    if (tload_valid && tload_ready) begin
      for (int line = 0; line < int'(tload_count); line++) begin
        int address;
        address = int'(tload_line) + line;
        row_of_line[address] = (int'(tload_row) + 2 * line) % 128;
        thread_of_line[address] = int'(tload_thread);
        half_written.delete(2 * address);
        half_written.delete(2 * address + 1);
      end
      lines_left[tload_thread] += int'(tload_count);
    end
  end

  // Compare the gated clocks with the loads that need them
  int fill_rises = 0;
  int fill_seen = 0;
  bit fill_due = 1'b0;
  int fill_loads = 0;
  int fill_wrong = 0;
  int command_rises = 0;
  int command_seen = 0;
  bit command_due = 1'b0;
  int command_loads = 0;
  int command_wrong = 0;

  always @(posedge dut.fin_clk) begin
    fill_rises++;
  end

  always @(posedge dut.command_clk) begin
    command_rises++;
  end

  // The enables are unknown before the first reset edge, so the check
  // starts at the edge after it
  bit reset_applied = 1'b0;
  bit checking = 1'b0;

  always @(posedge clk) begin
    checking = reset_applied;
    reset_applied |= !rst_n;
    fill_due = fill_valid && fill_ready;
    command_due = (tload_valid && tload_ready) || (dut.cmd_active && !fill_req_valid);
  end

  always @(negedge clk) begin
    fill_loads += int'(fill_due);
    if (checking && (fill_rises != fill_seen) != fill_due) begin
      fill_wrong++;
      if (fill_wrong <= 3) begin
        $display("vpu_load_engine_tb: fill register clocked %0b at %0t, expected %0b", fill_rises != fill_seen, $time, fill_due);
      end
    end
    fill_seen = fill_rises;
    command_loads += int'(command_due);
    if (checking && (command_rises != command_seen) != command_due) begin
      command_wrong++;
      if (command_wrong <= 3) begin
        $display("vpu_load_engine_tb: command registers clocked %0b at %0t, expected %0b", command_rises != command_seen,
                 $time, command_due);
      end
    end
    command_seen = command_rises;
  end

  task automatic check_clocks();
    $display("vpu_load_engine_tb: fill clock rose %0d times for %0d beats, %0d wrong; command clock %0d for %0d, %0d wrong",
             fill_rises, fill_loads, fill_wrong, command_rises, command_loads, command_wrong);
    expect_true(fill_wrong == 0 && fill_loads > 0, "fill register clocked exactly for accepted beats");
    expect_true(command_wrong == 0 && command_loads > 0, "command registers clocked exactly while they can load");
  endtask

  // A row write must be a half of a live line, in its own row, once
  task automatic check_write();
    logic [19:0] address;
    logic [7:0]  line_epoch;
    logic [3:0]  first_word;
    int          half;
    bit          consistent;
    address = lwr_data[19:0];
    line_epoch = lwr_data[31:24];
    first_word = lwr_data[23:20];
    half = first_word == 4'd8 ? 1 : 0;
    consistent = first_word == 4'd0 || first_word == 4'd8;
    for (int word = 0; word < 8; word++) begin
      consistent &= lwr_data[32*word +: 32] == {line_epoch, first_word + 4'(word), address};
    end
    expect_true(consistent, "row write carries one half of one line");
    expect_true(line_epoch == epoch, $sformatf("row write of line %h from epoch %0d, now %0d", address, line_epoch, epoch));
    if (line_epoch == epoch && row_of_line.exists(int'(address))) begin
      expect_true(int'(lwr_row) == (row_of_line[int'(address)] + half) % 128,
                  $sformatf("line %h written to row %0d", address, lwr_row));
      expect_true(!half_written.exists(2 * int'(address) + half), $sformatf("line %h half %0d written twice", address, half));
      half_written[2 * int'(address) + half] = 1'b1;
      if (half_written.exists(2 * int'(address)) && half_written.exists(2 * int'(address) + 1)) begin
        lines_left[thread_of_line[int'(address)]]--;
      end
    end
  endtask

  // Stimulus tasks
  task automatic issue(input bit thread, input int line, input int row, input int count);
    @(negedge clk);
    tload_valid = 1'b1;
    tload_thread = thread;
    tload_line = 26'(line);
    tload_row = 7'(row);
    tload_count = 7'(count);
    do begin
      @(posedge clk);
    end while (!tload_ready);
    @(negedge clk);
    tload_valid = 1'b0;
  endtask

  task automatic wait_done(input int limit, input string what);
    int cycles;
    cycles = 0;
    while ((lines_left[0] != 0 || lines_left[1] != 0 || load_busy) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    expect_true(cycles < limit, $sformatf("%s finished within %0d cycles", what, limit));
  endtask

  task automatic core_reset(input bit both);
    @(negedge clk);
    rst_n = 1'b0;
    both_rst = both;
    repeat (70) @(negedge clk);
    rst_n = 1'b1;
    both_rst = 1'b0;
    epoch++;
    lines_left[0] = 0;
    lines_left[1] = 0;
    if (both) begin
      outstanding.delete();
      tile_tags = '0;
      fill_valid = 1'b0;
      presenting = 1'b0;
    end
  endtask

  task automatic wait_in_flight(input int target, input int limit);
    int cycles;
    cycles = 0;
    while (outstanding.size() < target && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    expect_true(outstanding.size() == target, $sformatf("%0d requests in flight, %0d expected", outstanding.size(), target));
  endtask

  // Scenarios
  initial begin
    int base;
    int sent_before;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    both_rst = 1'b0;
    repeat (3) @(negedge clk);

    // Single line, then a long TLOAD with out-of-order returns
    issue(1'b0, 32'h100, 0, 1);
    wait_done(200, "one line");
    issue(1'b1, 32'h200, 10, 40);
    wait_done(2000, "40 lines");
    $display("vpu_load_engine_tb: basic loads done, %0d requests, %0d passed, %0d failed", requests_sent, passed, failed);

    // Both threads, random sizes and rows, tile and banks busy at random
    base = 32'h1000;
    for (int load = 0; load < 60; load++) begin
      int count;
      count = 1 + int'($urandom % 20);
      issue(1'(load), base, 2 * int'($urandom % 64), count);
      base += count;
      if (load % 7 == 3) begin
        ready_percent = 30;
        grant_percent = 25;
      end else if (load % 7 == 5) begin
        ready_percent = 100;
        grant_percent = 100;
      end
    end
    wait_done(20000, "random loads");
    ready_percent = 75;
    grant_percent = 70;
    $display("vpu_load_engine_tb: random loads done, %0d requests, %0d passed, %0d failed", requests_sent, passed, failed);

    // A line whose tag is in flight for nobody is taken and dropped
    for (int trial = 0; trial < 10; trial++) begin
      int taken_before;
      taken_before = unknown_taken;
      inject_unknown = 1'b1;
      repeat (20) @(posedge clk);
      expect_true(unknown_taken == taken_before + 1, "unknown tag taken");
    end
    issue(1'b0, 32'h3000, 64, 12);
    inject_unknown = 1'b1;
    wait_done(2000, "loads around unknown tags");
    $display("vpu_load_engine_tb: unknown tags done, %0d dropped, %0d passed, %0d failed", unknown_taken, passed, failed);

    // A core reset with eight lines in flight leaves eight stale tags, which
    // hold back new requests until their lines come back and are dropped
    hold_returns = 1'b1;
    issue(1'b0, 32'h4000, 0, 8);
    wait_in_flight(8, 200);
    core_reset(1'b0);
    issue(1'b1, 32'h5000, 20, 6);
    sent_before = requests_sent;
    repeat (40) @(posedge clk);
    expect_true(requests_sent == sent_before, "no request while eight tags are stale");
    hold_returns = 1'b0;
    wait_done(2000, "loads after stale lines");
    expect_true(stale_dropped == 8, $sformatf("%0d stale lines dropped", stale_dropped));
    $display("vpu_load_engine_tb: stale tags done, %0d passed, %0d failed", passed, failed);

    // A reset in the middle of traffic
    issue(1'b0, 32'h6000, 0, 30);
    repeat (25) @(posedge clk);
    core_reset(1'b0);
    issue(1'b1, 32'h7000, 40, 30);
    wait_done(4000, "loads after a reset in traffic");
    repeat (100) @(posedge clk);
    expect_true(outstanding.size() == 0, "every stale line came back");
    $display("vpu_load_engine_tb: reset in traffic done, %0d stale dropped, %0d passed, %0d failed", stale_dropped, passed, failed);

    // Only a reset of both sides clears the stale tags
    hold_returns = 1'b1;
    issue(1'b0, 32'h8000, 0, 8);
    wait_in_flight(8, 200);
    core_reset(1'b0);
    core_reset(1'b1);
    hold_returns = 1'b0;
    sent_before = requests_sent;
    issue(1'b1, 32'h9000, 4, 16);
    repeat (10) @(posedge clk);
    expect_true(requests_sent > sent_before, "requests flow after both resets");
    wait_done(2000, "loads after both resets");
    $display("vpu_load_engine_tb: both resets done, %0d passed, %0d failed", passed, failed);

    check_clocks();
    $display("vpu_load_engine_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Give up on a hang
  initial begin
    #2000000;
    $display("vpu_load_engine_tb: timeout");
    $display("vpu_load_engine_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
