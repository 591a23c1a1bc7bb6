// Top-level smoke test of the top's own paths

module conure_vpu_smoke_tb;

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
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [47:0]  ring_in_frame = '0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b1;
  logic [47:0]  ring_out_frame;
  logic         test_mode = 1'b0;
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
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_frame (ring_out_frame),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (40'h0),
    .scan_out       (scan_out),
    .scan_mark      (scan_mark)
  );

  always #588 clk = !clk;
  always #10000 ring_clk = !ring_clk;

  int passed = 0;
  int failed = 0;

  task automatic expect_true(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("conure_vpu_smoke_tb: FAIL at %0t: %s", $time, what);
    end
  endtask

  // Small integers as FP32, so that float sums are exact
  function automatic logic [31:0] to_float(input int value);
    int top;
    top = 0;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (value[bit_index]) begin
        top = bit_index;
      end
    end
    return value == 0 ? 32'h0 : {1'b0, 8'(127 + top), 23'(value << (23 - top))};
  endfunction

  function automatic logic [511:0] line_data(input logic [25:0] address);
    logic [511:0] line;
    for (int word = 0; word < 16; word++) begin
      line[32*word +: 32] = to_float(16 * int'(address[3:0]) + word + 1);
    end
    return line;
  endfunction

  function automatic logic [63:0] instruction(input logic [5:0] op, input logic [4:0] vd, input logic [4:0] va,
                                              input logic [4:0] vb, input logic [1:0] bsrc, input logic [6:0] row,
                                              input logic [6:0] count);
    return {op, 2'b00, vd, va, vb, 5'd0, 1'b0, 3'd0, bsrc, row, count, 16'h0};
  endfunction

  // Memory: fills answered in order a few cycles later, stores kept
  logic [25:0]  fill_queue [$];
  logic [3:0]   tag_queue [$];
  logic [511:0] stored [logic [25:0]];
  logic [31:0]  results [$];

  always @(posedge clk) begin
    if (fill_req_valid && fill_req_ready) begin
      fill_queue.push_back(fill_req_addr);
      tag_queue.push_back(fill_req_tag);
    end
    if (fill_valid && fill_ready) begin
      fill_valid <= 1'b0;
    end else if (!fill_valid && fill_queue.size() != 0) begin
      fill_valid <= 1'b1;
      fill_tag <= tag_queue.pop_front();
      fill_data <= line_data(fill_queue.pop_front());
    end
    if (store_valid && store_ready) begin
      stored[store_addr] = store_data;
    end
    if (res_valid && res_ready) begin
      results.push_back(res_data);
    end
  end

  task automatic issue(input logic [63:0] word, input logic [31:0] scalar);
    issue_on(1'b0, word, scalar);
  endtask

  task automatic issue_on(input bit thread, input logic [63:0] word, input logic [31:0] scalar);
    int cycles;
    @(negedge clk);
    iss_valid = 1'b1;
    iss_thread = thread;
    iss_instr = word;
    iss_scalar = scalar;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!iss_ready && cycles < 1000);
    @(negedge clk);
    iss_valid = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_access(input bit write, input logic [3:0] register, input logic [31:0] data,
                             output logic [47:0] answer);
    int cycles;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_frame = {8'h00, 1'b0, write, 1'b0, 1'b0, register, data};
    do begin
      @(posedge ring_clk);
    end while (!ring_in_ready);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    cycles = 0;
    while (!ring_out_valid && cycles < 100) begin
      @(posedge ring_clk);
      cycles++;
    end
    answer = ring_out_frame;
    @(negedge ring_clk);
  endtask

  // Watch the gated clocks of the top
  // A gated clock may rise only at a rising edge of clk, never at its falling edge, whatever its
  // enable does.
  localparam int GATED = 39;

  string            gated_names [GATED] = '{"pair_clk0", "pair_clk1", "pair_clk2", "pair_clk3", "clk_top",
                                            "u_store even", "u_store odd", "u_store port", "u_spad store",
                                            "u_spad write data", "u_spad bank 0 out", "u_spad bank 1 out",
                                            "u_load fill", "u_load buffer", "u_reduce tree",
                                            "u_spad bank 0", "u_spad bank 1", "u_load command", "u_issue port",
                                            "u_issue entry 0.0", "u_issue entry 0.1", "u_issue entry 0.2",
                                            "u_issue entry 0.3", "u_issue entry 0.4", "u_issue entry 1.0",
                                            "u_issue entry 1.1", "u_issue entry 1.2", "u_issue entry 1.3",
                                            "u_issue entry 1.4", "u_reduce slot", "u_reduce queue", "u_reduce port",
                                            "u_regs response", "u_regs write", "u_regs snap", "u_store command",
                                            "u_seq transfer", "u_seq mask 0", "u_seq mask 1"};
  logic [GATED-1:0] gated_clock;
  int               gated_rises [GATED];
  int               stray_rises [GATED];

  assign gated_clock = {dut.u_seq.u_masks.g_write[1].mask_clk, dut.u_seq.u_masks.g_write[0].mask_clk,
                        dut.u_seq.transfer_clk, dut.u_store.command_clk, dut.u_regs.snap_clk, dut.u_regs.write_clk,
                        dut.u_regs.response_clk, dut.u_reduce.port_clk, dut.u_reduce.queue_clk, dut.u_reduce.slot_clk,
                        dut.u_issue.g_queue[1].g_entry[4].entry_clk, dut.u_issue.g_queue[1].g_entry[3].entry_clk,
                        dut.u_issue.g_queue[1].g_entry[2].entry_clk, dut.u_issue.g_queue[1].g_entry[1].entry_clk,
                        dut.u_issue.g_queue[1].g_entry[0].entry_clk, dut.u_issue.g_queue[0].g_entry[4].entry_clk,
                        dut.u_issue.g_queue[0].g_entry[3].entry_clk, dut.u_issue.g_queue[0].g_entry[2].entry_clk,
                        dut.u_issue.g_queue[0].g_entry[1].entry_clk, dut.u_issue.g_queue[0].g_entry[0].entry_clk,
                        dut.u_issue.port_clk, dut.u_load.command_clk, dut.u_spad.bank1_clk, dut.u_spad.bank0_clk,
                        dut.u_reduce.tree_clk, dut.u_load.buf_clk, dut.u_load.fin_clk,
                        dut.u_spad.gen_bank[1].out_clk, dut.u_spad.gen_bank[0].out_clk, dut.u_spad.write_data_clk,
                        dut.u_spad.store_clk, dut.u_store.port_clk, dut.u_store.odd_clk, dut.u_store.even_clk,
                        dut.clk_top, dut.pair_clk3, dut.pair_clk2, dut.pair_clk1, dut.pair_clk0};

  for (genvar index = 0; index < GATED; index++) begin : g_gated
    always @(posedge gated_clock[index]) begin
      if (clk === 1'b1) begin
        gated_rises[index]++;
      end else begin
        stray_rises[index]++;
      end
    end
  end

  // Compare the clocks of the register groups with the loads they serve
  // Each group may be clocked only at an edge of clk_top where one of its registers can load, and must be
  // clocked at every such edge.
  localparam int CHECKED = 10;
  localparam int FIRST_CHECKED = 29;

  string              checked_names [CHECKED] = '{"u_reduce slot", "u_reduce queue", "u_reduce port",
                                                  "u_regs response", "u_regs write", "u_regs snap",
                                                  "u_store command", "u_seq transfer", "u_seq mask 0",
                                                  "u_seq mask 1"};
  logic [CHECKED-1:0] checked_load;
  bit [CHECKED-1:0]   checked_due;
  bit                 top_edge = 1'b0;
  int                 checked_seen [CHECKED];
  int                 checked_loads [CHECKED];
  int                 checked_wrong [CHECKED];
  logic               register_write;
  logic               count_read;

  assign register_write = dut.u_regs.req_valid && dut.u_regs.req_write
                        && (dut.u_regs.req_reg == 4'd1 || dut.u_regs.req_reg == 4'd4 || dut.u_regs.req_reg == 4'd5);
  assign count_read = dut.u_regs.req_valid && !dut.u_regs.req_write && dut.u_regs.req_reg == 4'd3;

  assign checked_load = {
    !dut.core_rst_n || (dut.u_seq.next_valid[1] && (dut.u_seq.next_maskop[1] || dut.u_seq.next_cmp[1]))
      || (dut.u_seq.u_masks.merge_valid && dut.u_seq.u_masks.merge_thread),
    !dut.core_rst_n || (dut.u_seq.next_valid[0] && (dut.u_seq.next_maskop[0] || dut.u_seq.next_cmp[0]))
      || (dut.u_seq.u_masks.merge_valid && !dut.u_seq.u_masks.merge_thread),
    (dut.u_seq.next_valid & (dut.u_seq.next_tload | dut.u_seq.next_tstore)) != 2'b00,
    (dut.tstore_valid && dut.tstore_ready) || dut.u_store.line_start,
    !dut.core_rst_n || count_read,
    !dut.core_rst_n || register_write,
    dut.u_regs.req_valid,
    dut.u_reduce.queue_write != dut.u_reduce.queue_read,
    dut.u_reduce.stage_valid[16],
    dut.res_issue_valid || dut.u_reduce.stage_valid[8]
  };

  // The enables are unknown until the core reset reaches the registers, so the check starts at the edge
  // after the first one in reset.
  bit core_reset_applied = 1'b0;
  bit checking = 1'b0;

  always @(posedge dut.clk_top) begin
    checking = core_reset_applied;
    core_reset_applied |= dut.core_rst_n === 1'b0;
    checked_due = checked_load;
    top_edge = 1'b1;
  end

  always @(negedge clk) begin
    for (int index = 0; index < CHECKED; index++) begin
      int rises;
      bit rose;
      rises = gated_rises[FIRST_CHECKED + index] + stray_rises[FIRST_CHECKED + index];
      rose = rises != checked_seen[index];
      if (top_edge && checked_due[index]) begin
        checked_loads[index]++;
      end
      if (checking && rose != (top_edge && checked_due[index])) begin
        checked_wrong[index]++;
        if (checked_wrong[index] <= 3) begin
          $display("conure_vpu_smoke_tb: %s clocked %0b at %0t, expected %0b", checked_names[index], rose, $time,
                   top_edge && checked_due[index]);
        end
      end
      checked_seen[index] = rises;
    end
    top_edge = 1'b0;
  end

  // Watch the ring domain's clock
  // It must follow ring_clk in functional mode and the top's phase alone in test mode.
  string mode_names [2] = '{"functional", "test"};
  int    ring_clock_checks [2];
  int    ring_clock_errors [2];

  always @(ring_clk or dut.clk_top or test_mode) begin
    logic expected;
    #1;
    expected = test_mode ? dut.clk_top : ring_clk;
    ring_clock_checks[test_mode]++;
    if (dut.ring_domain_clk !== expected) begin
      ring_clock_errors[test_mode]++;
      if (ring_clock_errors[test_mode] <= 5) begin
        $display("conure_vpu_smoke_tb: ring domain clock %b at %0t, expected %b", dut.ring_domain_clk, $time,
                 expected);
      end
    end
  end

  task automatic check_clocks();
    for (int index = 0; index < GATED; index++) begin
      $display("conure_vpu_smoke_tb: %s rose %0d times with clk, %0d times without", gated_names[index],
               gated_rises[index], stray_rises[index]);
      expect_true(stray_rises[index] == 0 && gated_rises[index] > 0,
                  $sformatf("%s rises with clk only", gated_names[index]));
    end
    for (int index = 0; index < CHECKED; index++) begin
      $display("conure_vpu_smoke_tb: %s clocked for %0d loads, %0d wrong cycles", checked_names[index],
               checked_loads[index], checked_wrong[index]);
      expect_true(checked_wrong[index] == 0 && checked_loads[index] > 0,
                  $sformatf("%s clocked exactly for its loads", checked_names[index]));
    end
    for (int mode = 0; mode < 2; mode++) begin
      $display("conure_vpu_smoke_tb: ring domain clock in %s mode: %0d checks, %0d wrong", mode_names[mode],
               ring_clock_checks[mode], ring_clock_errors[mode]);
      expect_true(ring_clock_errors[mode] == 0 && ring_clock_checks[mode] > 0,
                  $sformatf("ring domain clock source in %s mode", mode_names[mode]));
    end
  endtask

  initial begin
    logic [47:0]  answer;
    logic [31:0]  sum;
    int           cycles;

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    cycles = 0;
    while (!iss_ready && cycles < 200) begin
      @(posedge clk);
      cycles++;
    end
    expect_true(iss_ready, "iss_ready after reset");

    // Register ring: read ID
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_frame = {8'h00, 1'b0, 1'b0, 1'b0, 1'b0, 4'd0, 32'h0};
    do begin
      @(posedge ring_clk);
    end while (!ring_in_ready);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    cycles = 0;
    while (!ring_out_valid && cycles < 100) begin
      @(posedge ring_clk);
      cycles++;
    end
    answer = ring_out_frame;
    expect_true(answer == {8'h00, 1'b1, 1'b0, 1'b0, 1'b0, 4'd0, 32'h56505530}, $sformatf("ID read answered %h", answer));
    $display("conure_vpu_smoke_tb: ring done, %0d passed, %0d failed", passed, failed);

    // TLOAD two lines into rows 0 to 3, then TSTORE them elsewhere
    issue(instruction(6'h3C, 5'd0, 5'd0, 5'd0, 2'd0, 7'd0, 7'd2), 32'h100);
    issue(instruction(6'h3E, 5'd0, 5'd0, 5'd0, 2'd0, 7'd0, 7'd0), 32'h0);
    issue(instruction(6'h3D, 5'd0, 5'd0, 5'd0, 2'd0, 7'd0, 7'd2), 32'h200);
    issue(instruction(6'h3E, 5'd0, 5'd0, 5'd0, 2'd0, 7'd0, 7'd0), 32'h0);
    wait_cycles(200);
    expect_true(stored.exists(26'h200) && stored[26'h200] == line_data(26'h100), "line 0x100 stored at 0x200");
    expect_true(stored.exists(26'h201) && stored[26'h201] == line_data(26'h101), "line 0x101 stored at 0x201");
    $display("conure_vpu_smoke_tb: load and store done, %0d passed, %0d failed", passed, failed);

    // Row 2 into v1, reductions over it, and MRD of mask 0
    issue(instruction(6'h1C, 5'd1, 5'd0, 5'd0, 2'd1, 7'd2, 7'd0), 32'h0);
    issue(instruction(6'h39, 5'd0, 5'd0, 5'd1, 2'd0, 7'd0, 7'd0), 32'h0);
    issue(instruction(6'h38, 5'd0, 5'd0, 5'd1, 2'd0, 7'd0, 7'd0), 32'h0);
    issue(instruction(6'h2D, 5'd0, 5'd0, 5'd0, 2'd0, 7'd0, 7'd0), 32'h0);
    wait_cycles(100);
    sum = 32'h0;
    for (int word = 0; word < 8; word++) begin
      sum += line_data(26'h101)[32*word +: 32];
    end
    expect_true(results.size() == 3, $sformatf("%0d results", results.size()));
    if (results.size() == 3) begin
      expect_true(results[0] == sum, $sformatf("VREDI gave %h, expected %h", results[0], sum));
      expect_true(results[1] == to_float(8 * 17 + 28), $sformatf("VREDF gave %h, expected %h", results[1], to_float(8 * 17 + 28)));
      expect_true(results[2] == 32'hFF, $sformatf("MRD gave %h", results[2]));
    end
    $display("conure_vpu_smoke_tb: reductions done, %0d passed, %0d failed", passed, failed);

    // VST of v1 to row 9, then a line store of rows 8 and 9
    issue(instruction(6'h3B, 5'd0, 5'd1, 5'd0, 2'd0, 7'd9, 7'd0), 32'h0);
    issue(instruction(6'h3D, 5'd0, 5'd0, 5'd0, 2'd0, 7'd8, 7'd1), 32'h300);
    issue(instruction(6'h3E, 5'd0, 5'd0, 5'd0, 2'd0, 7'd0, 7'd0), 32'h0);
    wait_cycles(100);
    expect_true(stored.exists(26'h300) && stored[26'h300][511:256] == line_data(26'h101)[255:0], "VST row in the stored line");
    expect_true(scan_out == 40'h0 && !scan_mark, "scan outputs quiet in functional mode");
    $display("conure_vpu_smoke_tb: stores done, %0d passed, %0d failed", passed, failed);

    // Thread 1: MSET, MRD, a compare into the same mask, MRD again
    issue_on(1'b1, instruction(6'h2C, 5'd2, 5'd0, 5'd0, 2'd0, 7'd0, 7'd0) | 64'h5A, 32'h0);
    issue_on(1'b1, instruction(6'h2D, 5'd0, 5'd2, 5'd0, 2'd0, 7'd0, 7'd0), 32'h0);
    issue_on(1'b1, instruction(6'h1C, 5'd3, 5'd0, 5'd0, 2'd3, 7'd0, 7'd0) | 64'h7, 32'h0);
    issue_on(1'b1, instruction(6'h20, 5'd2, 5'd3, 5'd3, 2'd0, 7'd0, 7'd0), 32'h0);
    issue_on(1'b1, instruction(6'h2D, 5'd0, 5'd2, 5'd0, 2'd0, 7'd0, 7'd0), 32'h0);
    wait_cycles(100);
    expect_true(results.size() == 5, $sformatf("%0d results after thread 1", results.size()));
    if (results.size() == 5) begin
      expect_true(results[3] == 32'h5A, $sformatf("MRD after MSET gave %h", results[3]));
      expect_true(results[4] == 32'hFF, $sformatf("MRD after VCMPEQ gave %h", results[4]));
    end
    $display("conure_vpu_smoke_tb: masks done, %0d passed, %0d failed", passed, failed);

    // Registers: SCRATCH written and read back, CYCLE_SNAP taken by an FMA_COUNT read
    ring_access(1'b1, 4'd4, 32'hC0DE1234, answer);
    expect_true(answer == {8'h00, 1'b1, 1'b1, 1'b0, 1'b0, 4'd4, 32'h0}, $sformatf("SCRATCH write answered %h", answer));
    ring_access(1'b0, 4'd4, 32'h0, answer);
    expect_true(answer[31:0] == 32'hC0DE1234 && !answer[37], $sformatf("SCRATCH read answered %h", answer));
    ring_access(1'b0, 4'd3, 32'h0, answer);
    ring_access(1'b0, 4'd6, 32'h0, answer);
    expect_true(answer[31:0] != 32'h0 && !answer[37], $sformatf("CYCLE_SNAP read answered %h", answer));
    $display("conure_vpu_smoke_tb: registers done, %0d passed, %0d failed", passed, failed);

    // Test mode: the top's domain is clocked once in five, marked by scan_mark
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(10);
    cycles = 0;
    for (int cycle = 0; cycle < 50; cycle++) begin
      logic mark_before;
      mark_before = scan_mark;
      @(posedge clk);
      #1;
      cycles += int'(scan_mark != mark_before);
    end
    expect_true(cycles == 10, $sformatf("scan_mark toggled %0d times in 50 cycles", cycles));
    @(negedge clk);
    test_mode = 1'b0;
    wait_cycles(10);
    expect_true(!scan_mark, "scan_mark low again in functional mode");
    check_clocks();
    $display("conure_vpu_smoke_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20000000;
    $display("conure_vpu_smoke_tb: timeout");
    $display("conure_vpu_smoke_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
