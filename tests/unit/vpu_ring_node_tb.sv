// Ring node, crossing and core registers unit test

module vpu_ring_node_tb;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [47:0] ring_in_frame = '0;
  logic        ring_out_valid;
  logic        ring_out_ready = 1'b0;
  logic [47:0] ring_out_frame;
  logic [1:0]  thread_busy = 2'b00;
  logic        load_busy = 1'b0;
  logic        store_busy = 1'b0;
  logic        fma_issue = 1'b0;
  logic [1:0]  illegal = 2'b00;
  logic [1:0]  thread_enable;

  logic        core_rst_n;
  logic        ring_rst_core_n;
  logic        both_rst;
  logic        ring_rst_ring_n;
  logic        core_rst_ring_n;
  logic        req_valid;
  logic        req_write;
  logic [3:0]  req_reg;
  logic [31:0] req_data;
  logic        resp_valid;
  logic        resp_err;
  logic [31:0] resp_data;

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

  vpu_ring_node u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_ring_n),
    .core_rst_ring_n (core_rst_ring_n),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_core_n (ring_rst_core_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_frame   (ring_in_frame),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_frame  (ring_out_frame),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_reg         (req_reg),
    .req_data        (req_data),
    .resp_valid      (resp_valid),
    .resp_err        (resp_err),
    .resp_data       (resp_data)
  );

  vpu_core_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (1'b0),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_reg       (req_reg),
    .req_data      (req_data),
    .resp_valid    (resp_valid),
    .resp_err      (resp_err),
    .resp_data     (resp_data),
    .thread_enable (thread_enable),
    .thread_busy   (thread_busy),
    .load_busy     (load_busy),
    .store_busy    (store_busy),
    .fma_issue     (fma_issue),
    .illegal       (illegal)
  );

  // 850 MHz core, 50 MHz ring, unrelated phases
  always #588 clk = !clk;

  initial begin
    #3700;
    forever #10000 ring_clk = !ring_clk;
  end

  int passed = 0;
  int failed = 0;

  task automatic expect_true(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("vpu_ring_node_tb: FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  function automatic logic [47:0] request(input logic [7:0] hop, input bit write, input logic [3:0] register, input logic [31:0] data);
    return {hop, 1'b0, write, 1'b0, 1'b0, register, data};
  endfunction

  function automatic logic [47:0] response(input bit write, input bit err, input logic [3:0] register, input logic [31:0] data);
    return {8'h00, 1'b1, write, err, 1'b0, register, data};
  endfunction

  // Core-side access count, to prove each access happens at most once
  int accesses = 0;
  int scratch_writes [logic [31:0]];

  always @(posedge clk) begin
    if (req_valid) begin
      accesses++;
      if (req_write && req_reg == 4'd4) begin
        if (scratch_writes.exists(req_data)) begin
          scratch_writes[req_data]++;
        end else begin
          scratch_writes[req_data] = 1;
        end
      end
    end
  end

  // Outgoing frames, taken with a random ready
  logic [47:0] received [$];
  int          ready_percent = 70;

  always @(negedge ring_clk) begin
    ring_out_ready <= 32'($urandom % 100) < ready_percent;
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid && ring_out_ready) begin
      received.push_back(ring_out_frame);
    end
  end

  // Handshakes low from the fourth ring edge of a ring reset
  int ring_reset_edges;

  always @(posedge ring_clk) begin
    ring_reset_edges <= ring_rst_n ? 0 : ring_reset_edges + 1;
  end

  always @(ring_rst_n or ring_in_ready or ring_out_valid or ring_clk) begin
    if (!ring_rst_n && ring_reset_edges >= 3) begin
      expect_true(!ring_in_ready && !ring_out_valid, "ring_in_ready and ring_out_valid low in ring reset");
    end
  end

  task automatic send(input logic [47:0] frame);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_frame = frame;
    do begin
      @(posedge ring_clk);
    end while (!ring_in_ready);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic next_frame(output logic [47:0] frame, output bit timed_out);
    int cycles;
    cycles = 0;
    while (received.size() == 0 && cycles < 200) begin
      @(posedge ring_clk);
      cycles++;
    end
    timed_out = received.size() == 0;
    frame = timed_out ? 48'h0 : received.pop_front();
  endtask

  task automatic transact(input logic [47:0] frame, input logic [47:0] expected, input string what);
    logic [47:0] answer;
    bit          timed_out;
    send(frame);
    next_frame(answer, timed_out);
    expect_true(!timed_out && answer == expected, $sformatf("%s: sent %h, got %h, expected %h", what, frame, answer, expected));
  endtask

  task automatic read_value(input logic [3:0] register, output logic [31:0] value);
    logic [47:0] answer;
    bit          timed_out;
    send(request(8'h00, 1'b0, register, 32'h0));
    next_frame(answer, timed_out);
    expect_true(!timed_out && answer[47:32] == response(1'b0, 1'b0, register, 32'h0) >> 32,
                $sformatf("read of register %0d answered %h", register, answer));
    value = answer[31:0];
  endtask

  task automatic wait_ring_ready();
    int cycles;
    cycles = 0;
    while (!ring_in_ready && cycles < 50) begin
      @(posedge ring_clk);
      cycles++;
    end
  endtask

  // Scenarios
  initial begin
    logic [31:0] value;
    logic [31:0] snap_first;
    int          rise_time;
    int          cycles;
    int          accesses_before;
    logic [47:0] answer;
    bit          timed_out;
    int          done_count;
    int          refused_count;

    // Power-up with both resets, then the stretch of the core reset
    repeat (5) @(posedge ring_clk);
    @(negedge clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    cycles = 0;
    while (!core_rst_n && cycles < 200) begin
      @(posedge clk);
      cycles++;
    end
    expect_true(cycles >= 64 && cycles <= 68, $sformatf("core left reset %0d cycles after rst_n rose", cycles));
    wait_ring_ready();

    // Register map and access rules
    transact(request(8'h00, 1'b0, 4'd0, 32'h0), response(1'b0, 1'b0, 4'd0, 32'h56505530), "read ID");
    transact(request(8'h00, 1'b0, 4'd1, 32'h0), response(1'b0, 1'b0, 4'd1, 32'h3), "read CONTROL after reset");
    transact(request(8'h00, 1'b1, 4'd1, 32'hFFFF_FFFE), response(1'b1, 1'b0, 4'd1, 32'h0), "write CONTROL");
    transact(request(8'h00, 1'b0, 4'd1, 32'h0), response(1'b0, 1'b0, 4'd1, 32'h2), "read CONTROL back");
    expect_true(thread_enable == 2'b10, "thread_enable follows CONTROL");
    transact(request(8'h00, 1'b1, 4'd4, 32'hCAFE_F00D), response(1'b1, 1'b0, 4'd4, 32'h0), "write SCRATCH");
    transact(request(8'h00, 1'b0, 4'd4, 32'h0), response(1'b0, 1'b0, 4'd4, 32'hCAFE_F00D), "read SCRATCH");
    thread_busy = 2'b01;
    store_busy = 1'b1;
    transact(request(8'h00, 1'b0, 4'd2, 32'h0), response(1'b0, 1'b0, 4'd2, 32'h9), "read STATUS");
    thread_busy = 2'b10;
    store_busy = 1'b0;
    load_busy = 1'b1;
    transact(request(8'h00, 1'b0, 4'd2, 32'h0), response(1'b0, 1'b0, 4'd2, 32'h6), "read STATUS again");
    load_busy = 1'b0;
    for (int register = 0; register < 16; register++) begin
      bit writable;
      bit known;
      writable = register == 1 || register == 4 || register == 5;
      known = register <= 6;
      if (!writable) begin
        transact(request(8'h00, 1'b1, 4'(register), 32'h1234_5678), response(1'b1, 1'b1, 4'(register), 32'h0),
                 $sformatf("write to read-only register %0d", register));
      end
      if (!known) begin
        transact(request(8'h00, 1'b0, 4'(register), 32'h0), response(1'b0, 1'b1, 4'(register), 32'h0),
                 $sformatf("read of register %0d", register));
      end
    end
    transact(request(8'h00, 1'b0, 4'd0, 32'h0), response(1'b0, 1'b0, 4'd0, 32'h56505530), "ID unchanged");
    transact(request(8'h00, 1'b0, 4'd4, 32'h0), response(1'b0, 1'b0, 4'd4, 32'hCAFE_F00D), "SCRATCH unchanged");
    $display("vpu_ring_node_tb: register map done, %0d passed, %0d failed", passed, failed);

    // Counters, snapshot and error bits
    for (int pulse = 0; pulse < 37; pulse++) begin
      @(negedge clk);
      fma_issue = 1'b1;
      @(negedge clk);
      fma_issue = 1'b0;
    end
    transact(request(8'h00, 1'b0, 4'd3, 32'h0), response(1'b0, 1'b0, 4'd3, 32'd37), "read FMA_COUNT");
    read_value(4'd6, snap_first);
    expect_true(snap_first > 32'd64, $sformatf("CYCLE_SNAP %0d after the first FMA_COUNT read", snap_first));
    read_value(4'd6, value);
    expect_true(value == snap_first, "CYCLE_SNAP holds between FMA_COUNT reads");
    read_value(4'd3, value);
    read_value(4'd6, value);
    expect_true(value > snap_first + 32'd30, $sformatf("CYCLE_SNAP moved from %0d to %0d", snap_first, value));
    @(negedge clk);
    illegal = 2'b10;
    @(negedge clk);
    illegal = 2'b00;
    transact(request(8'h00, 1'b0, 4'd5, 32'h0), response(1'b0, 1'b0, 4'd5, 32'h2), "ERROR after an illegal pulse");
    transact(request(8'h00, 1'b1, 4'd5, 32'h1), response(1'b1, 1'b0, 4'd5, 32'h0), "clear the wrong ERROR bit");
    transact(request(8'h00, 1'b0, 4'd5, 32'h0), response(1'b0, 1'b0, 4'd5, 32'h2), "ERROR kept");
    transact(request(8'h00, 1'b1, 4'd5, 32'h2), response(1'b1, 1'b0, 4'd5, 32'h0), "clear ERROR");
    transact(request(8'h00, 1'b0, 4'd5, 32'h0), response(1'b0, 1'b0, 4'd5, 32'h0), "ERROR cleared");
    $display("vpu_ring_node_tb: counters done, %0d passed, %0d failed", passed, failed);

    // Forwarding in order: requests lose a hop, responses pass unchanged
    begin
      logic [47:0] frames [$];
      logic [47:0] expected [$];
      for (int index = 0; index < 40; index++) begin
        logic [47:0] frame;
        frame = {8'(1 + $urandom % 255), 1'($urandom), 1'($urandom), 1'($urandom), 1'b0, 4'($urandom), 32'($urandom)};
        if (index % 3 == 0) begin
          frame[39] = 1'b1;
          frame[47:40] = 8'($urandom);
        end
        frames.push_back(frame);
        expected.push_back(frame[39] ? frame : {frame[47:40] - 8'h01, frame[39:0]});
      end
      accesses_before = accesses;
      ready_percent = 40;
      foreach (frames[index]) begin
        send(frames[index]);
      end
      repeat (20) @(posedge ring_clk);
      ready_percent = 70;
      expect_true(received.size() == expected.size(), $sformatf("%0d of %0d frames forwarded", received.size(), expected.size()));
      while (received.size() != 0 && expected.size() != 0) begin
        logic [47:0] got;
        logic [47:0] want;
        got = received.pop_front();
        want = expected.pop_front();
        expect_true(got == want, $sformatf("forwarded %h, expected %h", got, want));
      end
      expect_true(accesses == accesses_before, "forwarded frames reach no register");
    end
    $display("vpu_ring_node_tb: forwarding done, %0d passed, %0d failed", passed, failed);

    // Exactly one access per local request
    accesses_before = accesses;
    for (int index = 0; index < 30; index++) begin
      transact(request(8'h00, 1'b1, 4'd4, 32'h1000 + index), response(1'b1, 1'b0, 4'd4, 32'h0), "numbered SCRATCH write");
    end
    expect_true(accesses == accesses_before + 30, $sformatf("%0d accesses for 30 requests", accesses - accesses_before));
    for (int index = 0; index < 30; index++) begin
      expect_true(scratch_writes.exists(32'h1000 + index) && scratch_writes[32'h1000 + index] == 1,
                  $sformatf("SCRATCH write %0d performed once", index));
    end
    $display("vpu_ring_node_tb: exactly once done, %0d passed, %0d failed", passed, failed);

    // During a core reset local requests are refused and others forwarded
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    expect_true(!core_rst_n, "core reset asserted by the third edge");
    repeat (3) @(posedge ring_clk);
    accesses_before = accesses;
    transact(request(8'h00, 1'b0, 4'd0, 32'h0), response(1'b0, 1'b1, 4'd0, 32'h0), "ID read refused in core reset");
    transact(request(8'h00, 1'b1, 4'd4, 32'h5), response(1'b1, 1'b1, 4'd4, 32'h0), "write refused in core reset");
    transact(request(8'h07, 1'b1, 4'd4, 32'h5), request(8'h06, 1'b1, 4'd4, 32'h5), "request forwarded in core reset");
    transact(response(1'b0, 1'b0, 4'd2, 32'h77), response(1'b0, 1'b0, 4'd2, 32'h77), "response forwarded in core reset");
    expect_true(accesses == accesses_before, "no access in core reset");
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);
    transact(request(8'h00, 1'b0, 4'd4, 32'h0), response(1'b0, 1'b0, 4'd4, 32'h0), "SCRATCH reset by the core reset");
    transact(request(8'h00, 1'b0, 4'd1, 32'h0), response(1'b0, 1'b0, 4'd1, 32'h3), "CONTROL reset by the core reset");
    $display("vpu_ring_node_tb: core reset done, %0d passed, %0d failed", passed, failed);

    // Resets at every phase of an access: at most one access, then recovery
    done_count = 0;
    refused_count = 0;
    for (int offset = 0; offset < 92; offset += 2) begin
      bit   ring_side;
      logic [31:0] marker;
      ring_side = (offset / 2) % 2 == 0;
      marker = 32'hA000 + offset;
      accesses_before = accesses;
      fork
        send(request(8'h00, 1'b1, 4'd4, marker));
        begin
          @(posedge ring_clk iff ring_in_valid && ring_in_ready);
          repeat (offset) @(posedge clk);
          @(negedge clk);
          if (ring_side) begin
            ring_rst_n = 1'b0;
          end else begin
            rst_n = 1'b0;
          end
        end
      join
      repeat (3) @(posedge ring_clk);
      @(negedge clk);
      ring_rst_n = 1'b1;
      rst_n = 1'b1;
      repeat (8) @(posedge ring_clk);
      expect_true(accesses - accesses_before <= 1, $sformatf("%0d accesses with a reset %0d cycles in", accesses - accesses_before, offset));
      expect_true(!scratch_writes.exists(marker) || scratch_writes[marker] == 1, "interrupted write performed at most once");
      done_count += accesses - accesses_before;
      if (ring_side) begin
        // The frame held in the node is lost, so at most its answer is seen
        expect_true(received.size() <= 1, "at most one frame from an interrupted access");
        received.delete();
      end else begin
        next_frame(answer, timed_out);
        expect_true(!timed_out && answer[47:32] == {8'h00, 1'b1, 1'b1, answer[37], 1'b0, 4'd4},
                    $sformatf("answer %h to a write cut by a core reset", answer));
        refused_count += int'(answer[37]);
      end
      wait_ring_ready();
      transact(request(8'h00, 1'b1, 4'd4, marker + 32'h1), response(1'b1, 1'b0, 4'd4, 32'h0), "write after the reset");
      transact(request(8'h00, 1'b0, 4'd4, 32'h0), response(1'b0, 1'b0, 4'd4, marker + 32'h1), "read after the reset");
      expect_true(scratch_writes[marker + 32'h1] == 1, "write after the reset performed once");
    end
    $display("vpu_ring_node_tb: resets during access done, %0d of 46 accesses performed, %0d refused, %0d passed, %0d failed",
             done_count, refused_count, passed, failed);

    // Ring reset pulses shorter than a ring cycle, which one domain can miss
    done_count = 0;
    refused_count = 0;
    for (int trial = 0; trial < 60; trial++) begin
      logic [31:0] marker;
      int          offset;
      int          width;
      marker = 32'hB000 + trial;
      offset = int'($urandom % 80);
      width = 300 + int'($urandom % 9000);
      accesses_before = accesses;
      fork
        send(request(8'h00, 1'b1, 4'd4, marker));
        begin
          @(posedge ring_clk iff ring_in_valid && ring_in_ready);
          repeat (offset) @(posedge clk);
          #(width / 3);
          ring_rst_n = 1'b0;
          #(width);
          ring_rst_n = 1'b1;
        end
      join
      // The answer to the cut write, if any, can leave the node later than
      // any fixed number of cycles, since ring_out_ready is random; the node
      // takes a new frame only once that answer is gone
      repeat (10) @(posedge ring_clk);
      wait_ring_ready();
      expect_true(ring_in_ready, "node ready again after a short reset");
      expect_true(accesses - accesses_before <= 1, $sformatf("%0d accesses with a %0d ps ring reset", accesses - accesses_before, width));
      expect_true(!scratch_writes.exists(marker) || scratch_writes[marker] == 1, "write cut by a short reset performed at most once");
      done_count += accesses - accesses_before;
      expect_true(received.size() <= 1, "at most one answer to a write cut by a short reset");
      if (received.size() == 1) begin
        answer = received.pop_front();
        expect_true(answer[47:32] == {8'h00, 1'b1, 1'b1, answer[37], 1'b0, 4'd4}, $sformatf("answer %h after a short reset", answer));
        refused_count += int'(answer[37]);
      end
      wait_ring_ready();
      transact(request(8'h00, 1'b1, 4'd4, marker + 32'h100), response(1'b1, 1'b0, 4'd4, 32'h0), "write after a short reset");
      transact(request(8'h00, 1'b0, 4'd4, 32'h0), response(1'b0, 1'b0, 4'd4, marker + 32'h100), "read after a short reset");
    end
    $display("vpu_ring_node_tb: short ring resets done, %0d of 60 accesses performed, %0d refused, %0d passed, %0d failed",
             done_count, refused_count, passed, failed);

    $display("vpu_ring_node_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100000000;
    $display("vpu_ring_node_tb: timeout");
    $display("vpu_ring_node_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
