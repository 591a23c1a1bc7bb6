// Conure-VPU top-level testbench

`timescale 1ns / 1ps

module conure_vpu_tb;

  localparam int PROG_DEPTH = 65536;
  localparam int RESULT_DEPTH = 8192;
  localparam int LINE_DEPTH = 8192;
  localparam int ROW_DEPTH = 8192;
  localparam int RING_DEPTH = 256;
  localparam int SEGMENTS = 32;
  localparam int MARKS = 16;

  localparam logic [3:0] KIND_INSTR = 4'h0;
  localparam logic [3:0] KIND_END = 4'h1;
  localparam logic [3:0] KIND_WAIT_RESULTS = 4'h2;
  localparam logic [3:0] KIND_MARK = 4'h3;
  localparam logic [3:0] KIND_HOLD = 4'h4;
  localparam logic [3:0] KIND_LAST = 4'hF;

  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CONTROL = 4'd1;
  localparam logic [3:0] REG_STATUS = 4'd2;
  localparam logic [3:0] REG_FMA_COUNT = 4'd3;
  localparam logic [3:0] REG_SCRATCH = 4'd4;
  localparam logic [3:0] REG_ERROR = 4'd5;
  localparam logic [3:0] REG_CYCLE_SNAP = 4'd6;

  // Connect the unit
  logic         clk;
  logic         rst_n;
  logic         iss_valid;
  logic         iss_ready;
  logic         iss_thread;
  logic [63:0]  iss_instr;
  logic [31:0]  iss_scalar;
  logic         res_valid;
  logic         res_ready;
  logic         res_thread;
  logic [31:0]  res_data;
  logic         fill_req_valid;
  logic         fill_req_ready;
  logic [25:0]  fill_req_addr;
  logic [3:0]   fill_req_tag;
  logic         fill_valid;
  logic         fill_ready;
  logic [3:0]   fill_tag;
  logic [511:0] fill_data;
  logic         store_valid;
  logic         store_ready;
  logic [25:0]  store_addr;
  logic [511:0] store_data;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [47:0]  ring_in_frame;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic [47:0]  ring_out_frame;
  logic         test_mode;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_shift;
  logic [39:0]  scan_noise;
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_mark      (scan_mark)
  );

  vpu_tb_memory u_memory (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .store_data     (store_data)
  );

  vpu_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_rst_n     (rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_frame (ring_out_frame)
  );

  // Hold the run settings
  string  test;
  int     seed;
  real    period_ns;
  int     reset_cycles;
  longint watchdog_cycles;
  int     gap_percent;
  int     res_ready_percent;

  // Hold the case tables
  logic [127:0] prog [PROG_DEPTH];
  logic [79:0]  result_table [RESULT_DEPTH];
  logic [543:0] line_table [LINE_DEPTH];
  logic [559:0] row_table [ROW_DEPTH];
  logic [95:0]  ring_table [RING_DEPTH];
  int           thread_entries [2][PROG_DEPTH];
  int           thread_entry_count [2];
  int           segment_entry [2][SEGMENTS];
  int           thread_results [2][RESULT_DEPTH];
  int           result_end [2][SEGMENTS];
  int           segment_count;
  int           ring_count;
  int           row_count;

  // Track the issue driver
  bit          drive_on;
  int          segment;
  int          position [2];
  int          issued [2];
  int          idle [2];
  bit          segment_done [2];
  bit          marks [MARKS];
  int          releases;
  int          total_issued;
  int          switch_request;
  logic [31:0] driver_random;

  // Track the result sink
  int          result_position [2];
  int          segment_results [2];
  int          results_checked;
  bit          results_held;
  longint      result_cycle [2];
  logic [31:0] sink_random;

  // Track the monitors
  longint      cycle;
  longint      last_progress;
  int          errors;
  bit          xcheck_on;
  bit          checks_on;
  int          edges_low;
  int          edges_high;
  bit          awaiting_exit;
  int          exit_edges;
  longint      exit_cycle;
  int          reset_checks;
  logic        res_was_waiting;
  logic [32:0] res_previous;
  int          rows_checked;
  int          other_outcomes;
  int          ring_checked;
  logic [31:0] scan_random;
  int          unknown_reports;
  int          unknown_while_valid;
  bit          was_running;
  bit          expect_first_take;
  int          first_takes;
  int          pulse_traffic [2];
  int          pulse_low_cycles [2];

  function automatic int unsigned step_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Drive noise on the scan inputs outside test mode
  // scan_en is low there, so no register may take them. A netlist whose
  // scan inputs still reach a register then fails the run's checks.
  logic [31:0] noise_random = 32'h5CA90001;
  assign scan_in = test_mode ? scan_shift : scan_noise;
  always @(negedge clk) begin
    scan_noise <= 40'({step_random(noise_random), step_random(noise_random)});
  end

  task automatic fail(input string text);
    errors++;
    $display("[%0t] BENCH ERROR %s", $time, text);
    $error("%s", text);
  endtask

  // Drive the clocks
  initial begin
    clk = 1'b0;
    #0.5;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #7.3;
    forever #10.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Load the case files
  task automatic load_case();
    string prefix;
    int index;
    int thread;
    int entry_segment;
    if (!$value$plusargs("cases=%s", prefix)) begin
      prefix = "tests/cases";
    end
    prefix = {prefix, "/", test};
    $readmemh({prefix, "_prog.hex"}, prog);
    $readmemh({prefix, "_res.hex"}, result_table);
    $readmemh({prefix, "_mem.hex"}, line_table);
    $readmemh({prefix, "_exp.hex"}, row_table);
    $readmemh({prefix, "_ring.hex"}, ring_table);

    thread_entry_count[0] = 0;
    thread_entry_count[1] = 0;
    segment_count = 0;
    for (int t = 0; t < 2; t++) begin
      for (int s = 0; s < SEGMENTS; s++) begin
        segment_entry[t][s] = -1;
        result_end[t][s] = 0;
      end
    end
    index = 0;
    while (index < PROG_DEPTH && prog[index][127:124] !== KIND_LAST) begin
      index++;
    end
    if (index == PROG_DEPTH || index == 0) begin
      fail($sformatf("no program for test %s in tests/cases", test));
      finish_run();
    end
    index = 0;
    while (index < PROG_DEPTH && prog[index][127:124] !== KIND_LAST) begin
      if ($isunknown(prog[index])) begin
        fail($sformatf("program entry %0d of %s is missing", index, test));
        return;
      end
      thread = int'(prog[index][120]);
      entry_segment = int'(prog[index][119:112]);
      if (segment_entry[thread][entry_segment] < 0) begin
        segment_entry[thread][entry_segment] = thread_entry_count[thread];
      end
      thread_entries[thread][thread_entry_count[thread]] = index;
      thread_entry_count[thread]++;
      if (entry_segment >= SEGMENTS) begin
        fail($sformatf("program entry %0d is in segment %0d, beyond the bench's %0d", index,
                       entry_segment, SEGMENTS));
        finish_run();
      end
      if (entry_segment + 1 > segment_count) begin
        segment_count = entry_segment + 1;
      end
      index++;
    end

    index = 0;
    while (index < RESULT_DEPTH && result_table[index][79:72] !== 8'hFF) begin
      if ($isunknown(result_table[index])) begin
        fail($sformatf("result entry %0d of %s is missing", index, test));
        return;
      end
      thread = int'(result_table[index][64]);
      entry_segment = int'(result_table[index][79:72]);
      thread_results[thread][result_end[thread][entry_segment]] = index;
      for (int s = entry_segment; s < SEGMENTS; s++) begin
        result_end[thread][s]++;
      end
      index++;
    end

    index = 0;
    while (index < LINE_DEPTH && line_table[index][543:512] !== 32'hFFFFFFFF) begin
      u_memory.add_line(line_table[index][537:512], line_table[index][511:0]);
      index++;
    end

    row_count = 0;
    while (row_count < ROW_DEPTH && row_table[row_count][559:552] !== 8'hFF) begin
      row_count++;
    end
    ring_count = 0;
    while (ring_count < RING_DEPTH && ring_table[ring_count][95:88] !== 8'hFF) begin
      ring_count++;
    end
    $display("[%0t] case %s: %0d + %0d program entries, %0d + %0d results, %0d lines, %0d segments",
             $time, test, thread_entry_count[0], thread_entry_count[1], result_end[0][SEGMENTS - 1],
             result_end[1][SEGMENTS - 1], index, segment_count);
  endtask

  function automatic int result_first(input int thread, input int s);
    return s == 0 ? 0 : result_end[thread][s - 1];
  endfunction

  // Drive both threads' instructions through the issue port
  always @(posedge clk) begin
    bit took;
    bit candidate [2];
    int entry;
    int chosen;
    int arg;
    logic [3:0] kind;

    took = iss_valid && iss_ready === 1'b1;
    if (took) begin
      issued[iss_thread]++;
      total_issued++;
      position[iss_thread]++;
      last_progress = cycle;
    end
    for (int t = 0; t < 2; t++) begin
      idle[t] = (took && iss_thread == 1'(t)) ? 0 : idle[t] + 1;
    end

    if (switch_request >= 0) begin
      // Move to a new segment while the port is held off by a reset
      segment = switch_request;
      for (int t = 0; t < 2; t++) begin
        position[t] = segment_entry[t][segment];
        issued[t] = 0;
        segment_done[t] = 1'b0;
        result_position[t] = result_first(t, segment);
        segment_results[t] = 0;
      end
      switch_request = -1;
      iss_valid <= 1'b0;
    end else if (drive_on) begin
      for (int t = 0; t < 2; t++) begin
        candidate[t] = 1'b0;
        while (!segment_done[t] && position[t] < thread_entry_count[t]) begin
          entry = thread_entries[t][position[t]];
          kind = prog[entry][127:124];
          arg = int'(prog[entry][111:96]);
          if (int'(prog[entry][119:112]) != segment) begin
            fail($sformatf("thread %0d left segment %0d without its end entry", t, segment));
            segment_done[t] = 1'b1;
          end else if (kind == KIND_INSTR) begin
            candidate[t] = idle[t] >= arg && !(iss_valid && !took);
            break;
          end else if (kind == KIND_END) begin
            segment_done[t] = 1'b1;
          end else if (kind == KIND_MARK) begin
            marks[arg] = 1'b1;
            position[t]++;
          end else if (kind == KIND_WAIT_RESULTS && segment_results[1 - t] >= arg) begin
            position[t]++;
          end else if (kind == KIND_HOLD && releases >= arg) begin
            position[t]++;
          end else begin
            break;
          end
        end
      end
      if (!iss_valid || took) begin
        chosen = -1;
        if (gap_percent == 0 || (step_random(driver_random) % 100) >= gap_percent) begin
          if (candidate[0] && candidate[1]) begin
            chosen = int'(step_random(driver_random) % 2);
          end else if (candidate[0]) begin
            chosen = 0;
          end else if (candidate[1]) begin
            chosen = 1;
          end
        end
        if (chosen >= 0) begin
          entry = thread_entries[chosen][position[chosen]];
          iss_valid <= 1'b1;
          iss_thread <= 1'(chosen);
          iss_instr <= prog[entry][95:32];
          iss_scalar <= prog[entry][31:0];
        end else begin
          iss_valid <= 1'b0;
        end
      end
    end else if (took) begin
      iss_valid <= 1'b0;
    end
  end

  // Check each result against its thread's sequence
  always @(posedge clk) begin
    int thread;
    int entry;
    logic [31:0] expected;
    logic [31:0] other;

    if (checks_on && res_valid === 1'b1 && res_ready) begin
      last_progress = cycle;
      if ($isunknown(res_thread)) begin
        fail("result with an unknown thread");
      end else begin
        thread = int'(res_thread);
        result_cycle[thread] = cycle;
        if (result_position[thread] >= result_end[thread][segment]) begin
          fail($sformatf("unexpected result 0x%08x for thread %0d in segment %0d", res_data,
                         thread, segment));
        end else begin
          entry = thread_results[thread][result_position[thread]];
          expected = result_table[entry][31:0];
          other = result_table[entry][63:32];
          if (res_data !== expected && res_data !== other) begin
            if (expected == other) begin
              fail($sformatf("thread %0d result %0d of segment %0d: 0x%08x, expected 0x%08x",
                             thread, segment_results[thread], segment, res_data, expected));
            end else begin
              fail($sformatf("thread %0d result %0d of segment %0d: 0x%08x, expected 0x%08x or 0x%08x",
                             thread, segment_results[thread], segment, res_data, expected, other));
            end
          end
          if (res_data === other && expected !== other) begin
            other_outcomes++;
          end
          result_position[thread]++;
          segment_results[thread]++;
          results_checked++;
        end
      end
    end

    if (checks_on && rst_n && res_was_waiting
        && (res_valid !== 1'b1 || {res_thread, res_data} !== res_previous)) begin
      fail("result dropped or changed before it was taken");
    end
    res_was_waiting = res_valid === 1'b1 && !res_ready && rst_n;
    res_previous = {res_thread, res_data};
    res_ready <= checks_on && !results_held && (step_random(sink_random) % 100) < res_ready_percent;
  end

  // Watch the port handshakes through a core reset
  // Sample n shows the outputs after edge n-1, so the fourth edge is judged at the fifth.
  always @(posedge clk) begin
    bit quiet;
    quiet = iss_ready === 1'b0 && res_valid === 1'b0 && fill_req_valid === 1'b0
            && fill_ready === 1'b0 && store_valid === 1'b0;
    if (rst_n === 1'b0) begin
      edges_low++;
      edges_high = 0;
      awaiting_exit = 1'b1;
      if (edges_low >= 5 && !test_mode && was_running) begin
        reset_checks++;
        if (!quiet) begin
          fail($sformatf("port handshake signals not low %0d edges into a core reset", edges_low));
        end
      end
    end else if (awaiting_exit) begin
      edges_low = 0;
      edges_high++;
      if (edges_high <= 64) begin
        if (!quiet) begin
          fail($sformatf("port handshake signals not low %0d edges after rst_n rose", edges_high));
        end
      end else if (iss_ready === 1'b1) begin
        exit_edges = edges_high;
        exit_cycle = cycle;
        awaiting_exit = 1'b0;
        was_running = 1'b1;
        if (expect_first_take) begin
          first_takes++;
          if (iss_valid !== 1'b1) begin
            fail("no instruction was waiting when iss_ready rose after the core reset");
          end
          expect_first_take = 1'b0;
        end
        $display("[%0t] core left reset: iss_ready first seen high %0d edges after rst_n rose",
                 $time, edges_high);
        if (edges_high > 70) begin
          fail($sformatf("iss_ready rose %0d edges after rst_n, later than 68 cycles", edges_high));
        end
      end else if (edges_high > 70 && edges_high < 72) begin
        fail("iss_ready still low 70 edges after rst_n rose");
      end
    end
  end

  // Report unknown outputs once reset has acted. A data bus counts only while
  // its valid is not low, because the specification leaves idle data free.
  task automatic check_known(input string name, input logic [511:0] value, input int width,
                             input logic valid);
    logic [511:0] used;
    used = width == 512 ? value : value & ((512'b1 << width) - 512'b1);
    if ($isunknown(used) && valid !== 1'b0) begin
      unknown_reports++;
      if (valid === 1'b1) begin
        unknown_while_valid++;
      end
      if (unknown_reports <= 20 || (valid === 1'b1 && unknown_while_valid <= 20)) begin
        fail($sformatf("%s is unknown after reset, with its valid %b: %0h", name, valid, used));
      end else begin
        errors++;
      end
    end
  endtask

  always @(posedge clk) begin
    if (xcheck_on) begin
      check_known("iss_ready", 512'(iss_ready), 1, 1'b1);
      check_known("res_valid", 512'(res_valid), 1, 1'b1);
      check_known("res_thread", 512'(res_thread), 1, res_valid);
      check_known("res_data", 512'(res_data), 32, res_valid);
      check_known("fill_req_valid", 512'(fill_req_valid), 1, 1'b1);
      check_known("fill_req_addr", 512'(fill_req_addr), 26, fill_req_valid);
      check_known("fill_req_tag", 512'(fill_req_tag), 4, fill_req_valid);
      check_known("fill_ready", 512'(fill_ready), 1, 1'b1);
      check_known("store_valid", 512'(store_valid), 1, 1'b1);
      check_known("store_addr", 512'(store_addr), 26, store_valid);
      check_known("store_data", store_data, 512, store_valid);
      check_known("ring_in_ready", 512'(ring_in_ready), 1, 1'b1);
      check_known("ring_out_valid", 512'(ring_out_valid), 1, 1'b1);
      check_known("ring_out_frame", 512'(ring_out_frame), 48, ring_out_valid);
      check_known("scan_out", 512'(scan_out), 40, 1'b1);
      check_known("scan_mark", 512'(scan_mark), 1, 1'b1);
    end
  end

  // Step through segments

  function automatic bit segment_complete();
    return segment_done[0] && segment_done[1] && result_position[0] == result_end[0][segment]
           && result_position[1] == result_end[1][segment];
  endfunction

  task automatic start_segment(input int s);
    @(negedge clk);
    segment = s;
    for (int t = 0; t < 2; t++) begin
      position[t] = segment_entry[t][s];
      issued[t] = 0;
      segment_done[t] = 1'b0;
      result_position[t] = result_first(t, s);
      segment_results[t] = 0;
    end
    drive_on = 1'b1;
    last_progress = cycle;
    $display("[%0t] segment %0d starts: %0d and %0d results expected", $time, s,
             result_end[0][s] - result_first(0, s), result_end[1][s] - result_first(1, s));
  endtask

  task automatic wait_segment(input int s);
    longint report;
    report = cycle + 4000;
    while (!segment_complete()) begin
      @(posedge clk);
      if (cycle >= report) begin
        report = cycle + 4000;
        $display("[%0t] segment %0d: issued %0d/%0d, results %0d/%0d", $time, s, issued[0], issued[1],
                 segment_results[0], segment_results[1]);
      end
      if (cycle - last_progress > 20000 && cycle - u_memory.last_activity > 20000) begin
        fail($sformatf("no progress for 20000 cycles in segment %0d: threads at entries %0d and %0d, results %0d and %0d",
                       s, position[0], position[1], segment_results[0], segment_results[1]));
        finish_run();
      end
    end
    $display("[%0t] segment %0d done: %0d results checked so far", $time, s, results_checked);
  endtask

  task automatic run_segment(input int s);
    start_segment(s);
    wait_segment(s);
  endtask

  task automatic switch_segment(input int s);
    @(negedge clk);
    switch_request = s;
    @(negedge clk);
    $display("[%0t] segment %0d takes over", $time, s);
  endtask

  task automatic release_hold();
    @(negedge clk);
    releases++;
  endtask

  task automatic ring_access(input bit write, input logic [3:0] register, input logic [31:0] data,
                             output bit err, output logic [31:0] read_data);
    bit was_lost;
    u_ring.access(write, register, data, err, read_data, was_lost);
    if (was_lost) begin
      fail($sformatf("ring access to register %0d lost without a ring reset", register));
    end
  endtask

  task automatic ring_read(input logic [3:0] register, output logic [31:0] read_data);
    bit err;
    ring_access(1'b0, register, 32'h0, err, read_data);
    if (err) begin
      fail($sformatf("read of register %0d answered with err", register));
    end
  endtask

  task automatic ring_write(input logic [3:0] register, input logic [31:0] data);
    bit err;
    logic [31:0] unused;
    ring_access(1'b1, register, data, err, unused);
    if (err) begin
      fail($sformatf("write of register %0d answered with err", register));
    end
  endtask

  // Run the register accesses listed after segment s
  task automatic ring_script(input int s);
    bit err;
    bit write;
    bit expect_err;
    logic [3:0] register;
    logic [31:0] care;
    logic [31:0] data;
    logic [31:0] read_data;
    for (int index = 0; index < ring_count; index++) begin
      if (int'(ring_table[index][95:88]) == s) begin
        write = ring_table[index][80];
        expect_err = ring_table[index][81];
        register = ring_table[index][75:72];
        care = ring_table[index][63:32];
        data = ring_table[index][31:0];
        ring_access(write, register, data, err, read_data);
        ring_checked++;
        if (err !== expect_err) begin
          fail($sformatf("%s of register %0d: err %0d, expected %0d", write ? "write" : "read",
                         register, err, expect_err));
        end else if (!write && !err && (read_data & care) !== (data & care)) begin
          fail($sformatf("register %0d reads 0x%08x, expected 0x%08x (mask 0x%08x)", register,
                         read_data, data, care));
        end
      end
    end
  endtask

  // Check the final memory image
  task automatic check_memory();
    bit expected_line [logic [25:0]];
    logic [25:0] address;
    logic [255:0] row;
    logic [255:0] want;
    logic [255:0] other;
    for (int index = 0; index < row_count; index++) begin
      address = row_table[index][545:520];
      expected_line[address] = 1'b1;
      if (row_table[index][552] == 1'b0) begin
        want = row_table[index][255:0];
        other = row_table[index][511:256];
        if (!u_memory.stored.exists(address)) begin
          fail($sformatf("line 0x%07x was never stored", address));
        end else begin
          row = row_table[index][512] ? u_memory.image[address][511:256] : u_memory.image[address][255:0];
          rows_checked++;
          if (row === other && want !== other) begin
            other_outcomes++;
          end
          if (row !== want && row !== other) begin
            fail($sformatf("line 0x%07x row %0d: %064x, expected %064x", address,
                           row_table[index][512], row, want));
            for (int lane = 0; lane < 8; lane++) begin
              if (row[32 * lane +: 32] !== want[32 * lane +: 32]) begin
                $display("    lane %0d: 0x%08x, expected 0x%08x", lane, row[32 * lane +: 32],
                         want[32 * lane +: 32]);
              end
            end
          end
        end
      end
    end
    foreach (u_memory.stored[line]) begin
      if (!expected_line.exists(line)) begin
        fail($sformatf("line 0x%07x stored, but the program never stores it", line));
      end
    end
  endtask

  task automatic run_all_segments();
    for (int s = 0; s < segment_count; s++) begin
      run_segment(s);
      ring_script(s);
    end
  endtask

  task automatic finish_checks();
    check_memory();
    if (ring_checked != ring_count) begin
      fail($sformatf("%0d of the case's %0d register accesses ran", ring_checked, ring_count));
    end
  endtask

  // Apply both resets together
  // With a core reset length in cycles, rst_n rises after that many clk edges, and ring_rst_n
  // still rises at its usual time.
  task automatic reset_all(input int core_cycles);
    drive_on = 1'b0;
    checks_on = 1'b0;
    xcheck_on = 1'b0;
    u_memory.active = 1'b0;
    u_memory.check_on = 1'b0;
    u_ring.active = 1'b0;
    u_ring.check_on = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    iss_valid = 1'b0;
    fork
      if (core_cycles > 0) begin
        repeat (core_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      #120.0;
    join
    u_memory.clear();
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(posedge clk);
    while (awaiting_exit) begin
      @(posedge clk);
    end
    repeat (2) @(posedge ring_clk);
    @(negedge clk);
    checks_on = 1'b1;
    xcheck_on = 1'b1;
    u_memory.active = 1'b1;
    u_memory.check_on = 1'b1;
    u_ring.active = 1'b1;
    u_ring.check_on = 1'b1;
  endtask

  // Pulse rst_n and move on to the next segment
  task automatic core_reset_pulse(input int low_cycles, input int next_segment);
    real offset;
    bit pulse_over;
    offset = period_ns * real'(step_random(driver_random) % 90 + 5) / 100.0;
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    $display("[%0t] rst_n falls, %0d cycles, fills in flight %0d", $time, low_cycles,
             u_memory.live_requests());
    // Switch only after the fourth edge, once no old instruction or result can pass
    repeat (5) @(posedge clk);
    switch_segment(next_segment);
    expect_first_take = 1'b1;
    pulse_over = 1'b0;
    fork
      begin
        repeat (low_cycles > 7 ? low_cycles - 7 : 0) @(posedge clk);
        pulse_over = 1'b1;
      end
      if (low_cycles > 100) begin
        // Reads of ID while the core is held in reset must come back with err
        repeat (5) @(posedge ring_clk);
        while (!pulse_over) begin
          u_ring.probe();
        end
      end
    join
    results_held = 1'b0;
    #(offset);
    rst_n = 1'b1;
    $display("[%0t] rst_n rises", $time);
    @(posedge clk);
    while (awaiting_exit) begin
      @(posedge clk);
    end
  endtask

  // Run the tests

  task automatic run_workload();
    logic [31:0] count_first;
    logic [31:0] count_second;
    logic [31:0] snap_first;
    logic [31:0] snap_second;
    longint requested;
    realtime window_start;
    realtime window_end;
    int fills_first;
    int fills_second;
    longint operations;
    longint cycles;
    fork
      run_segment(0);
      begin
        while (!marks[1]) begin
          @(posedge clk);
        end
        // Let the queued instructions of the previous phase drain first
        repeat (400) @(posedge clk);
        requested = cycle;
        window_start = $realtime;
        ring_read(REG_FMA_COUNT, count_first);
        fills_first = u_memory.fills;
        ring_read(REG_CYCLE_SNAP, snap_first);
        if (marks[2]) begin
          fail("first FMA_COUNT read ended after the steady state");
        end
        while (cycle < requested + 1150) begin
          @(posedge clk);
        end
        fills_second = u_memory.fills;
        ring_read(REG_FMA_COUNT, count_second);
        window_end = $realtime;
        if (marks[2]) begin
          fail("second FMA_COUNT read ended after the steady state; lengthen the stream");
        end
        ring_read(REG_CYCLE_SNAP, snap_second);
        operations = longint'(32'(count_second - count_first));
        cycles = longint'(32'(snap_second - snap_first));
        $display("[%0t] window: FMA_COUNT %0d -> %0d, CYCLE_SNAP %0d -> %0d, %0d fill lines inside",
                 $time, count_first, count_second, snap_first, snap_second, fills_second - fills_first);
        if (fills_second - fills_first < 4) begin
          fail("fewer than four fill lines completed inside the measurement window");
        end
        if (cycles < 1000) begin
          fail($sformatf("measurement window of %0d cycles is shorter than 1000", cycles));
        end else begin
          $display("FIGURE fma_per_kcycle %0d", operations * 1000 / cycles);
          $display("FIGURE window_start_ns %0d", longint'(window_start));
          $display("FIGURE window_end_ns %0d", longint'(window_end));
        end
      end
    join
    ring_script(0);
    finish_checks();
  endtask

  task automatic run_scratchpad();
    longint fill_cycle;
    longint latency;
    for (int s = 0; s < segment_count; s++) begin
      if (s == 2) begin
        fork
          run_segment(s);
          begin
            while (segment != 2 || issued[0] < 30) begin
              @(posedge clk);
            end
            release_hold();
            while (segment_results[1] < 1) begin
              @(posedge clk);
            end
            fill_cycle = u_memory.last_fill_cycle;
            latency = result_cycle[1] - fill_cycle;
            $display("[%0t] fill against a one-bank stream: result %0d cycles after the line arrived",
                     $time, latency);
            if (marks[6]) begin
              fail("the one-bank stream ended before the fill completed, so the bound was not tested");
            end
            if (latency > 48) begin
              fail($sformatf("fill took %0d cycles to complete beside a one-bank stream", latency));
            end
          end
        join
      end else begin
        run_segment(s);
      end
      ring_script(s);
    end
    finish_checks();
  endtask

  task automatic run_core_reset();
    int pulses;
    int attempts;
    run_segment(0);
    ring_script(0);
    u_ring.background_on = 1'b1;
    for (int index = 0; index < 2; index++) begin
      start_segment(pulse_traffic[index]);
      while (issued[0] + issued[1] < 80 || u_memory.live_requests() < 2) begin
        @(posedge clk);
      end
      // Write SCRATCH just before the reset: the reset clears it, and the read
      // after the reset catches a write that the crossing performs again
      attempts = 0;
      do begin
        ring_write(REG_SCRATCH, 32'h5CA1AB1E ^ index);
        attempts++;
      end while (u_memory.live_requests() < 3 && attempts < 20);
      results_held = 1'b1;
      repeat (30) @(posedge clk);
      core_reset_pulse(pulse_low_cycles[index], pulse_traffic[index] + 1);
      wait_segment(pulse_traffic[index] + 1);
      ring_script(pulse_traffic[index] + 1);
    end
    u_ring.background_on = 1'b0;
    finish_checks();
    pulses = u_ring.probe_strict;
    $display("[%0t] ring reads refused inside a core reset: %0d, stale lines returned: %0d",
             $time, pulses, u_memory.stale_fills);
    if (pulses == 0) begin
      fail("no ring request fell wholly inside a core reset, so err = 1 was not tested");
    end
    if (u_memory.stale_fills == 0) begin
      fail("no stale fill line was returned after a core reset");
    end
    if (first_takes != 2) begin
      fail($sformatf("the first-cycle take after a core reset was checked %0d times, not twice", first_takes));
    end
  endtask

  task automatic run_ring_reset();
    logic [31:0] first_value;
    logic [31:0] cut_value;
    logic [31:0] last_value;
    logic [31:0] value;
    int id;
    bit err;
    fork
      run_segment(0);
      begin
        for (int round = 0; round < 4; round++) begin
          first_value = 32'h5C000000 | round;
          cut_value = 32'hD0000000 | round;
          last_value = 32'hA7000000 | round;
          ring_write(REG_SCRATCH, first_value);
          ring_read(REG_SCRATCH, value);
          if (value !== first_value) begin
            fail($sformatf("SCRATCH reads 0x%08x after writing 0x%08x", value, first_value));
          end
          u_ring.background_on = round == 3;
          u_ring.post(1'b1, REG_SCRATCH, cut_value, id);
          if (round == 2) begin
            u_ring.post(1'b0, REG_FMA_COUNT, 32'h0, id);
          end
          while (!u_ring.accepted_at.exists(id)) begin
            @(posedge ring_clk);
          end
          repeat (round) @(posedge ring_clk);
          #(3.1 + 2.0 * round);
          ring_rst_n = 1'b0;
          $display("[%0t] ring_rst_n falls, write of 0x%08x in progress", $time, cut_value);
          repeat (3 + round) @(posedge ring_clk);
          #(4.7);
          ring_rst_n = 1'b1;
          u_ring.background_on = 1'b0;
          $display("[%0t] ring_rst_n rises", $time);
          ring_read(REG_SCRATCH, value);
          if (value !== first_value && value !== cut_value) begin
            fail($sformatf("SCRATCH reads 0x%08x after a ring reset, expected 0x%08x or 0x%08x",
                           value, first_value, cut_value));
          end
          ring_write(REG_SCRATCH, last_value);
          repeat (30) @(posedge ring_clk);
          ring_read(REG_SCRATCH, value);
          if (value !== last_value) begin
            fail($sformatf("SCRATCH reads 0x%08x, expected 0x%08x: a write was repeated", value, last_value));
          end
          ring_read(REG_CONTROL, value);
          if (value !== 32'h3) begin
            fail($sformatf("CONTROL reads 0x%08x after a ring reset", value));
          end
          ring_access(1'b0, REG_ID, 32'h0, err, value);
          if (err || value !== 32'h56505530) begin
            fail($sformatf("ID reads 0x%08x (err %0d) after a ring reset", value, err));
          end
        end
        $display("[%0t] ring resets done: %0d frames lost in them", $time, u_ring.frames_lost);
      end
    join
    ring_script(0);
    finish_checks();
  endtask

  // Read FMA_COUNT and return CYCLE_SNAP with the cycles that bound the read
  task automatic snap_cycles(output logic [31:0] count, output logic [31:0] snap, output longint first,
                             output longint last);
    first = cycle;
    ring_read(REG_FMA_COUNT, count);
    last = cycle;
    ring_read(REG_CYCLE_SNAP, snap);
  endtask

  task automatic run_int();
    logic [3:0] others [6];
    logic [31:0] count [2];
    logic [31:0] snap [2];
    logic [31:0] again;
    logic [31:0] value;
    longint first [2];
    longint last [2];
    longint low;
    longint high;
    bit err;
    run_all_segments();

    // Only an FMA_COUNT read may move CYCLE_SNAP
    others = '{REG_ID, REG_CONTROL, REG_STATUS, REG_SCRATCH, REG_ERROR, REG_CYCLE_SNAP};
    for (int round = 0; round < 2; round++) begin
      snap_cycles(count[round], snap[round], first[round], last[round]);
      $display("[%0t] CYCLE_SNAP %0d after an FMA_COUNT read between cycles %0d and %0d", $time,
               snap[round], first[round] - exit_cycle, last[round] - exit_cycle);
      // The snapshot counts from the cycle in which iss_ready was first seen
      // high, give or take the two edges of sampling on either side.
      low = first[round] - exit_cycle - 2;
      high = last[round] - exit_cycle + 2;
      if (longint'(snap[round]) < low || longint'(snap[round]) > high) begin
        fail($sformatf("CYCLE_SNAP %0d outside the %0d to %0d cycles of the FMA_COUNT read", snap[round], low,
                       high));
      end
      foreach (others[index]) begin
        ring_read(others[index], value);
        ring_access(1'b0, 4'(7 + index + 3 * round), 32'h0, err, value);
        if (!err) begin
          fail($sformatf("read of register %0d answered without err", 7 + index + 3 * round));
        end
        ring_read(REG_CYCLE_SNAP, again);
        if (again !== snap[round]) begin
          fail($sformatf("CYCLE_SNAP moved from %0d to %0d on a read of register %0d", snap[round], again,
                         others[index]));
        end
      end
      ring_read(REG_SCRATCH, value);
      ring_write(REG_SCRATCH, value);
      ring_read(REG_CYCLE_SNAP, again);
      if (again !== snap[round]) begin
        fail($sformatf("CYCLE_SNAP moved from %0d to %0d on a write of SCRATCH", snap[round], again));
      end
      repeat (300 + 700 * round) @(posedge clk);
    end
    if (count[1] !== count[0]) begin
      fail($sformatf("FMA_COUNT moved from %0d to %0d with no instruction issued", count[0], count[1]));
    end
    low = first[1] - last[0];
    high = last[1] - first[0];
    if (longint'(32'(snap[1] - snap[0])) < low || longint'(32'(snap[1] - snap[0])) > high) begin
      fail($sformatf("CYCLE_SNAP advanced %0d cycles between FMA_COUNT reads %0d to %0d cycles apart",
                     32'(snap[1] - snap[0]), low, high));
    end
    finish_checks();
  endtask

  task automatic wait_thread_results(input int thread, input int s);
    while (segment_results[thread] < result_end[thread][s] - result_first(thread, s) || !segment_done[thread]) begin
      @(posedge clk);
    end
  endtask

  task automatic expect_status(input logic [31:0] care, input logic [31:0] value, input string what);
    logic [31:0] status;
    ring_read(REG_STATUS, status);
    if ((status & care) !== (value & care)) begin
      fail($sformatf("STATUS 0x%01x while %s, expected 0x%01x in bits 0x%01x", status[3:0], what,
                     value[3:0], care[3:0]));
    end
  endtask

  task automatic run_threads();
    run_segment(0);
    ring_script(0);
    for (int quiet = 1; quiet >= 0; quiet--) begin
      ring_write(REG_CONTROL, 32'(1 << (1 - quiet)));
      start_segment(2 - quiet);
      wait_thread_results(1 - quiet, 2 - quiet);
      repeat (200) @(posedge clk);
      if (segment_results[quiet] != 0) begin
        fail($sformatf("thread %0d delivered %0d results while CONTROL disabled it", quiet,
                       segment_results[quiet]));
      end
      expect_status(32'h3, 32'(1 << quiet), "one thread is disabled");
      ring_write(REG_CONTROL, 32'h3);
      wait_segment(2 - quiet);
      ring_script(2 - quiet);
    end

    u_memory.hold_fills = 1'b1;
    start_segment(3);
    wait_thread_results(1, 3);
    repeat (100) @(posedge clk);
    if (segment_results[0] != 0) begin
      fail("thread 0 passed VSYNC while its fill lines were held back");
    end
    expect_status(32'h5, 32'h5, "fills are held back");
    u_memory.hold_fills = 1'b0;
    wait_segment(3);
    ring_script(3);

    u_memory.hold_stores = 1'b1;
    start_segment(4);
    wait_thread_results(0, 4);
    repeat (100) @(posedge clk);
    if (segment_results[1] != 0) begin
      fail("thread 1 passed VSYNC while the store channel was held back");
    end
    expect_status(32'hA, 32'hA, "stores are held back");
    u_memory.hold_stores = 1'b0;
    wait_segment(4);
    ring_script(4);

    for (int s = 5; s < segment_count; s++) begin
      run_segment(s);
      ring_script(s);
    end
    finish_checks();
  endtask

  task automatic run_shift();
    int toggles;
    int since;
    int misplaced;
    logic previous;
    run_segment(0);
    ring_script(0);

    repeat (20) begin
      @(posedge clk);
      if (scan_mark !== 1'b0) begin
        fail("scan_mark is not 0 in functional mode");
      end
    end

    $display("[%0t] scan shift starts", $time);
    drive_on = 1'b0;
    checks_on = 1'b0;
    xcheck_on = 1'b0;
    u_memory.active = 1'b0;
    u_memory.check_on = 1'b0;
    u_memory.clear();
    u_ring.active = 1'b0;
    u_ring.check_on = 1'b0;

    // Let the ring master's ready fall before the chains make frames of noise
    repeat (2) @(posedge ring_clk);
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    toggles = 0;
    since = -1;
    misplaced = 0;
    previous = scan_mark;
    for (int index = 0; index < 400; index++) begin
      @(posedge clk);
      scan_shift <= 40'({step_random(scan_random), step_random(scan_random)});
      if (scan_mark !== previous) begin
        if (since >= 0 && since != 5) begin
          misplaced++;
          fail($sformatf("scan_mark toggled %0d cycles after its previous toggle", since));
        end
        toggles++;
        since = 0;
      end
      if (since >= 0) begin
        since++;
        if (since > 5) begin
          misplaced++;
          fail("scan_mark missed a toggle");
          since = 0;
        end
      end
      previous = scan_mark;
    end
    $display("[%0t] scan shift: scan_mark toggled %0d times, %0d out of step", $time, toggles, misplaced);
    if (toggles < 70) begin
      fail($sformatf("scan_mark toggled only %0d times in 400 cycles", toggles));
    end

    @(negedge clk);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_shift = '0;
    repeat (12) @(posedge clk);
    repeat (20) begin
      @(posedge clk);
      if (scan_mark !== 1'b0) begin
        fail("scan_mark is not 0 after test_mode fell");
      end
    end

    reset_all(0);
    for (int s = 1; s < segment_count; s++) begin
      run_segment(s);
      ring_script(s);
    end
    finish_checks();
  endtask

  // Print the summary and end the run
  task automatic finish_run();
    errors += u_memory.errors + u_ring.errors;
    if (unknown_reports > 0) begin
      $display("unknown outputs: %0d samples, %0d of them with the bus's valid high", unknown_reports,
               unknown_while_valid);
    end
    $display("SUMMARY test=%s issued=%0d results=%0d rows=%0d second_outcomes=%0d ring_checks=%0d frames=%0d fills=%0d stale=%0d foreign=%0d stores=%0d max_in_flight=%0d reset_checks=%0d errors=%0d",
             test, total_issued, results_checked, rows_checked, other_outcomes, ring_checked, u_ring.frames_checked,
             u_memory.fills, u_memory.stale_fills, u_memory.bogus_fills, u_memory.stores,
             u_memory.max_in_flight, reset_checks, errors);
    if (errors == 0 && results_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic configure();
    case (test)
      "workload": begin
        // Throttle requests so that the next buffer's lines keep arriving
        // throughout the stream and inside the measurement window.
        u_memory.latency_min = 150;
        u_memory.latency_max = 250;
        u_memory.req_ready_percent = 4;
      end
      "predication": begin
        u_memory.latency_min = 2;
        u_memory.latency_max = 12;
      end
      "scratchpad": begin
        u_memory.latency_min = 1;
        u_memory.latency_max = 40;
      end
      "core_reset": begin
        // Keep lines outstanding across each reset, and return them late
        u_memory.latency_min = 60;
        u_memory.latency_max = 220;
        u_memory.stale_delay_max = 200;
        res_ready_percent = 70;
        gap_percent = 5;
        u_ring.out_ready_percent = 70;
        u_ring.background_gap = 2;
      end
      "backpressure": begin
        u_memory.req_ready_percent = 45;
        u_memory.fill_stall_percent = 40;
        u_memory.store_ready_percent = 35;
        u_memory.latency_min = 1;
        u_memory.latency_max = 60;
        u_memory.bogus_percent = 4;
        res_ready_percent = 35;
        gap_percent = 20;
        u_ring.out_ready_percent = 40;
        u_ring.background_gap = 3;
        u_ring.background_on = 1'b1;
      end
      default: begin
        u_memory.req_ready_percent = 85;
        u_memory.fill_stall_percent = 10;
        u_memory.store_ready_percent = 80;
        u_memory.latency_min = 2;
        u_memory.latency_max = 30;
        res_ready_percent = 80;
        gap_percent = 10;
        u_ring.out_ready_percent = 80;
      end
    endcase
  endtask

  initial begin
    errors = 0;
    drive_on = 1'b0;
    segment = 0;
    releases = 0;
    total_issued = 0;
    switch_request = -1;
    results_checked = 0;
    results_held = 1'b0;
    checks_on = 1'b0;
    xcheck_on = 1'b0;
    edges_low = 0;
    edges_high = 0;
    awaiting_exit = 1'b0;
    exit_edges = 0;
    exit_cycle = 0;
    reset_checks = 0;
    res_was_waiting = 1'b0;
    res_previous = '0;
    rows_checked = 0;
    other_outcomes = 0;
    ring_checked = 0;
    unknown_reports = 0;
    unknown_while_valid = 0;
    was_running = 1'b0;
    expect_first_take = 1'b0;
    first_takes = 0;
    cycle = 0;
    last_progress = 0;
    gap_percent = 0;
    res_ready_percent = 100;
    for (int t = 0; t < 2; t++) begin
      position[t] = 0;
      issued[t] = 0;
      idle[t] = 0;
      segment_done[t] = 1'b0;
      result_position[t] = 0;
      segment_results[t] = 0;
      result_cycle[t] = 0;
    end
    for (int index = 0; index < MARKS; index++) begin
      marks[index] = 1'b0;
    end
    pulse_traffic[0] = 1;
    pulse_low_cycles[0] = 300;
    pulse_traffic[1] = 3;
    pulse_low_cycles[1] = 10;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    iss_valid = 1'b0;
    iss_thread = 1'b0;
    iss_instr = '0;
    iss_scalar = '0;
    res_ready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_shift = '0;

    // Let the models' own initial blocks finish before they are configured
    #0.01;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 0;
    end
    driver_random = 32'hC0DE0001 ^ seed;
    sink_random = 32'hC0DE0002 ^ (seed * 7);
    scan_random = 32'hC0DE0003 ^ (seed * 13);
    noise_random = 32'h5CA90001 ^ (seed * 7);
    u_memory.seed(seed);
    u_ring.seed(seed);
    u_ring.clk_period_ns = period_ns;
    watchdog_cycles = 100000;
    $display("[%0t] test %s, seed %0d, clk period %0.3f ns", $time, test, seed, period_ns);

    load_case();
    configure();
    reset_all(reset_cycles);
    $display("[%0t] both resets released, core out of reset after %0d edges", $time, exit_edges);

    case (test)
      "workload": run_workload();
      "int": run_int();
      "scratchpad": run_scratchpad();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "threads": run_threads();
      "shift": run_shift();
      default: begin
        run_all_segments();
        finish_checks();
      end
    endcase
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    #1.0;
    while (cycle <= watchdog_cycles) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    finish_run();
  end

endmodule
