// Memory line order of TLOAD and TSTORE

module conure_vpu_memorder_tb;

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

  localparam int ISSUE_LIMIT = 2000;
  localparam int FINISH_LIMIT = 6000;

  int     passed = 0;
  int     failed = 0;
  longint cycle = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("conure_vpu_memorder_tb: FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic logic [63:0] instruction(input logic [5:0] op, input int row, input int count);
    return {op, 2'b00, 20'h0, 1'b0, 3'd0, 2'd0, 7'(row), 7'(count), 16'h0};
  endfunction

  // Fixed-seed generators
  int unsigned program_state = 32'h1F2E_3D4C;
  int unsigned channel_state = 32'h5A69_7887;

  function automatic int unsigned shuffle(input int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic int program_random(input int range);
    program_state = shuffle(program_state);
    return int'(program_state % range);
  endfunction

  function automatic int channel_random(input int range);
    channel_state = shuffle(channel_state);
    return int'(channel_state % range);
  endfunction

  // Initial line contents
  // Every word names its line and its place, so a row read back shows which line it came from.
  function automatic logic [511:0] line_data(input logic [25:0] address);
    logic [511:0] line;
    for (int word = 0; word < 16; word++) begin
      line[32*word +: 32] = {2'b01, address, 4'(word)};
    end
    return line;
  endfunction

  function automatic string describe(input logic [511:0] line);
    return $sformatf("%07x:%0d/%07x:%0d", line[29:4], line[3:0], line[285:260], line[259:256]);
  endfunction

  // Memory behind the channels
  logic [511:0] memory_lines [logic [25:0]];

  function automatic logic [511:0] memory_line(input logic [25:0] address);
    if (memory_lines.exists(address)) begin
      return memory_lines[address];
    end
    return line_data(address);
  endfunction

  // Reference in program order
  logic [255:0] model_rows [128];
  logic [511:0] model_lines [logic [25:0]];

  function automatic logic [511:0] model_line(input logic [25:0] address);
    if (model_lines.exists(address)) begin
      return model_lines[address];
    end
    return line_data(address);
  endfunction

  function automatic void model_transfer(input logic [5:0] op, input int row, input int count,
                                         input logic [25:0] line);
    int even;
    logic [25:0] address;
    for (int k = 0; k < count; k++) begin
      even = (row + 2 * k) % 128;
      address = line + 26'(k);
      if (op == OP_TLOAD) begin
        {model_rows[even + 1], model_rows[even]} = model_line(address);
      end else begin
        model_lines[address] = {model_rows[even + 1], model_rows[even]};
      end
    end
  endfunction

  // Channel settings
  int     latency_min = 1;
  int     latency_max = 2;
  longint store_hold_until = 0;
  longint request_hold_until = 0;
  int     store_stall_percent = 0;
  int     request_stall_percent = 0;

  // Channel records
  typedef struct {
    logic [25:0]  address;
    logic [3:0]   tag;
    logic [511:0] data;
    longint       due;
  } fill_t;

  fill_t  pending [$];
  bit     line_taken = 1'b0;
  int     store_seen [logic [25:0]];
  longint store_time [logic [25:0]];
  int     store_total = 0;
  longint result_cycles [2][$];

  bit trace = $test$plusargs("trace");

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Memory model
  // Inputs change and handshakes are sampled at the falling edge, because the unit's registers sit on
  // gated copies of clk and would otherwise race the testbench at the rising edge. A transfer noted
  // here takes place at the next rising edge, numbered cycle + 1.
  always @(negedge clk) begin
    int latency;
    if (!rst_n) begin
      pending.delete();
      fill_valid = 1'b0;
      line_taken = 1'b0;
    end else begin
      if (line_taken) begin
        fill_valid = 1'b0;
      end

      store_ready = cycle + 1 >= store_hold_until && channel_random(100) >= store_stall_percent;
      fill_req_ready = cycle + 1 >= request_hold_until && channel_random(100) >= request_stall_percent;

      // Offer the first line that is due
      if (!fill_valid) begin
        foreach (pending[index]) begin
          if (pending[index].due <= cycle + 1) begin
            fill_valid = 1'b1;
            fill_tag = pending[index].tag;
            fill_data = pending[index].data;
            pending.delete(index);
            break;
          end
        end
      end

      // Snapshot the line before a store in the same cycle can change it
      if (fill_req_valid && fill_req_ready) begin
        latency = latency_min + channel_random(latency_max - latency_min + 1);
        pending.push_back('{fill_req_addr, fill_req_tag, memory_line(fill_req_addr), cycle + 1 + longint'(latency)});
        if (trace) begin
          $display("- %0d: fill request %07x tag %0d, answer %s", cycle + 1, fill_req_addr, fill_req_tag,
                   describe(memory_line(fill_req_addr)));
        end
      end

      if (store_valid && store_ready) begin
        memory_lines[store_addr] = store_data;
        if (trace) begin
          $display("- %0d: store %07x %s", cycle + 1, store_addr, describe(store_data));
        end
        if (!store_seen.exists(store_addr)) begin
          store_seen[store_addr] = 0;
        end
        store_seen[store_addr]++;
        store_time[store_addr] = cycle + 1;
        store_total++;
      end

      line_taken = fill_valid && fill_ready;

      if (res_valid && res_ready) begin
        result_cycles[res_thread].push_back(cycle + 1);
      end
    end
  end

  // Issue one instruction
  // Call it at a falling edge. It returns the rising edge that took the instruction, or -1 when the
  // port stayed closed.
  task automatic issue(input bit thread, input logic [5:0] op, input int row, input int count,
                       input logic [31:0] scalar, output longint taken);
    int waited;
    iss_valid = 1'b1;
    iss_thread = thread;
    iss_instr = instruction(op, row, count);
    iss_scalar = scalar;
    waited = 0;
    while (!iss_ready && waited < ISSUE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    taken = iss_ready ? cycle + 1 : -1;
    if (trace) begin
      $display("- %0d: thread %0d op %02x row %0d count %0d line %07x", taken, thread, op, row, count, scalar[25:0]);
    end
    @(negedge clk);
    iss_valid = 1'b0;
  endtask

  // Reset the unit after a hang
  task automatic recover();
    int waited;
    $display("conure_vpu_memorder_tb: resetting the unit");
    iss_valid = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    waited = 0;
    while (!iss_ready && waited < 300) begin
      @(negedge clk);
      waited++;
    end
    check(iss_ready, "iss_ready after the reset");
  endtask

  // Case bookkeeping
  string       case_name;
  int          case_number = 0;
  int          case_passed;
  int          case_failed;
  logic [25:0] case_base;

  task automatic begin_case(input string name);
    case_number++;
    case_name = $sformatf("%0d %s", case_number, name);
    case_passed = passed;
    case_failed = failed;
    case_base = 26'h10000 * 26'(case_number);
  endtask

  // Load rows before a program
  task automatic prepare(input bit thread, input int row, input int count, input logic [25:0] line);
    longint taken;
    int mark;
    int waited;
    latency_min = 1;
    latency_max = 2;
    store_hold_until = 0;
    request_hold_until = 0;
    store_stall_percent = 0;
    request_stall_percent = 0;
    mark = result_cycles[thread].size();
    issue(thread, OP_TLOAD, row, count, 32'(line), taken);
    model_transfer(OP_TLOAD, row, count, line);
    issue(thread, OP_VSYNC, 0, 0, 32'h0, taken);
    issue(thread, OP_MRD, 0, 0, 32'h0, taken);
    waited = 0;
    while (result_cycles[thread].size() == mark && waited < FINISH_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    check(result_cycles[thread].size() > mark,
          $sformatf("%s: loading rows %0d.. of thread %0d finished", case_name, row, thread));
    if (result_cycles[thread].size() == mark) begin
      recover();
    end
  endtask

  // Program under test
  typedef struct {
    int          at;
    bit          thread;
    logic [5:0]  op;
    int          row;
    int          count;
    logic [31:0] scalar;
  } step_t;

  typedef struct {
    bit thread;
    int row;
    int count;
  } span_t;

  step_t steps [$];
  span_t spans [$];
  int    plan_latency_min;
  int    plan_latency_max;
  int    plan_store_hold;
  int    plan_request_hold;
  int    plan_store_stall;
  int    plan_request_stall;

  task automatic plan_channel(input int latency_low, input int latency_high, input int store_hold,
                              input int request_hold, input int store_stall, input int request_stall);
    plan_latency_min = latency_low;
    plan_latency_max = latency_high;
    plan_store_hold = store_hold;
    plan_request_hold = request_hold;
    plan_store_stall = store_stall;
    plan_request_stall = request_stall;
  endtask

  task automatic add_step(input int at, input bit thread, input logic [5:0] op, input int row,
                          input int count, input logic [31:0] scalar);
    steps.push_back('{at, thread, op, row % 128, count, scalar});
  endtask

  task automatic add_readback(input bit thread, input int row, input int count);
    spans.push_back('{thread, row % 128, count});
  endtask

  // Run the steps, read the rows back behind a VSYNC and compare
  task automatic run_program(input bit exact);
    longint      start;
    longint      taken;
    longint      first_result;
    longint      last;
    int          times;
    bit          alive;
    bit          done;
    bit          used [2];
    int          marks [2];
    int          waited;
    int          even;
    logic [25:0] line;
    logic [25:0] program_lines [$];
    bit          program_threads [$];
    logic [25:0] readback_lines [$];
    int          readback_rows [$];

    store_seen.delete();
    store_time.delete();
    store_total = 0;
    used[0] = 1'b0;
    used[1] = 1'b0;

    // Set the channel from the first step on
    start = cycle + 2;
    latency_min = plan_latency_min;
    latency_max = plan_latency_max;
    store_hold_until = start + longint'(plan_store_hold);
    request_hold_until = start + longint'(plan_request_hold);
    store_stall_percent = plan_store_stall;
    request_stall_percent = plan_request_stall;
    @(negedge clk);

    // Issue the steps at their planned cycles
    alive = 1'b1;
    foreach (steps[index]) begin
      while (cycle + 1 < start + longint'(steps[index].at)) begin
        @(negedge clk);
      end
      issue(steps[index].thread, steps[index].op, steps[index].row, steps[index].count, steps[index].scalar, taken);
      if (taken < 0) begin
        alive = 1'b0;
        break;
      end
      if (exact) begin
        check(taken == start + longint'(steps[index].at),
              $sformatf("%s: step %0d taken at cycle %0d, planned for %0d", case_name, index, taken - start,
                        steps[index].at));
      end
      model_transfer(steps[index].op, steps[index].row, steps[index].count, steps[index].scalar[25:0]);
      used[steps[index].thread] = 1'b1;
      if (steps[index].op == OP_TSTORE) begin
        for (int k = 0; k < steps[index].count; k++) begin
          program_lines.push_back(steps[index].scalar[25:0] + 26'(k));
          program_threads.push_back(steps[index].thread);
        end
      end
    end

    // Read the rows back to fresh lines
    line = case_base + 26'h200;
    for (int thread = 0; thread < 2; thread++) begin
      if (!alive || !used[thread]) begin
        continue;
      end
      marks[thread] = result_cycles[thread].size();
      issue(1'(thread), OP_VSYNC, 0, 0, 32'h0, taken);
      alive &= taken >= 0;
      issue(1'(thread), OP_MRD, 0, 0, 32'h0, taken);
      alive &= taken >= 0;
      foreach (spans[index]) begin
        if (spans[index].thread != 1'(thread) || !alive) begin
          continue;
        end
        issue(1'(thread), OP_TSTORE, spans[index].row, spans[index].count, 32'(line), taken);
        alive &= taken >= 0;
        model_transfer(OP_TSTORE, spans[index].row, spans[index].count, line);
        for (int k = 0; k < spans[index].count; k++) begin
          readback_lines.push_back(line + 26'(k));
          readback_rows.push_back((spans[index].row + 2 * k) % 128);
        end
        line += 26'(spans[index].count);
      end
      if (alive) begin
        issue(1'(thread), OP_VSYNC, 0, 0, 32'h0, taken);
        alive &= taken >= 0;
      end
      if (alive) begin
        issue(1'(thread), OP_MRD, 0, 0, 32'h0, taken);
        alive &= taken >= 0;
      end
    end

    // Wait for both results of each thread and every line read back
    waited = 0;
    do begin
      done = alive;
      for (int thread = 0; thread < 2; thread++) begin
        if (used[thread] && result_cycles[thread].size() < marks[thread] + 2) begin
          done = 1'b0;
        end
      end
      foreach (readback_lines[index]) begin
        if (!store_seen.exists(readback_lines[index])) begin
          done = 1'b0;
        end
      end
      if (alive && !done) begin
        @(negedge clk);
        waited++;
      end
    end while (alive && !done && waited < FINISH_LIMIT);
    check(done, $sformatf("%s: program finished, VSYNC done and rows read back", case_name));

    if (done) begin
      // Every store line of a thread is out before its VSYNC
      foreach (program_lines[index]) begin
        line = program_lines[index];
        first_result = result_cycles[program_threads[index]][marks[program_threads[index]]];
        times = 0;
        last = -1;
        if (store_seen.exists(line)) begin
          times = store_seen[line];
          last = store_time[line];
        end
        check(times == 1 && last < first_result,
              $sformatf("%s: line %07x of thread %0d stored %0d times, last at cycle %0d, VSYNC result at %0d",
                        case_name, line, program_threads[index], times, last, first_result));
        check(memory_line(line) === model_line(line),
              $sformatf("%s: line %07x holds %s, expected %s", case_name, line, describe(memory_line(line)),
                        describe(model_line(line))));
      end

      // Compare the rows read back
      foreach (readback_lines[index]) begin
        line = readback_lines[index];
        even = readback_rows[index];
        check(store_seen[line] == 1 && memory_line(line) === model_line(line),
              $sformatf("%s: rows %0d and %0d hold %s, expected %s", case_name, even, even + 1,
                        describe(memory_line(line)), describe(model_line(line))));
      end

      check(store_total == program_lines.size() + readback_lines.size(),
            $sformatf("%s: %0d lines stored, expected %0d", case_name, store_total,
                      program_lines.size() + readback_lines.size()));
    end

    // Start the next case from the memory as it stands
    model_lines = memory_lines;
    steps.delete();
    spans.delete();
    if (!done) begin
      recover();
    end

    $display("conure_vpu_memorder_tb: %s: %s, %0d checks", case_name,
             failed == case_failed ? string'("ok") : $sformatf("%0d failed", failed - case_failed),
             passed + failed - case_passed - case_failed);
  endtask

  // Random program for one or both threads
  // Each thread keeps to its own rows and lines. No two TLOADs of a program write one row, because
  // the unit leaves that order free, and no two TSTOREs write one line, so every line is stored once.
  task automatic random_program(input string name);
    int          choice;
    int          source;
    int          loaded;
    int          count;
    int          offset;
    int          row;
    int          at;
    int          length;
    bit          active [2];
    step_t       own_steps [2][$];
    bit          stored [2][16];
    bit          clash;
    logic [25:0] window;

    begin_case(name);
    choice = program_random(3);
    active[0] = choice != 1;
    active[1] = choice != 0;

    for (int thread = 0; thread < 2; thread++) begin
      if (!active[thread]) begin
        continue;
      end
      source = 64 * thread;
      window = case_base + 26'(32 * thread);
      prepare(1'(thread), source, 8, case_base + 26'h100 + 26'(16 * thread));
      for (int index = 0; index < 16; index++) begin
        stored[thread][index] = 1'b0;
      end

      // Draw the transfers
      loaded = 0;
      length = 3 + program_random(4);
      for (int index = 0; index < length; index++) begin
        if (program_random(2) == 0 && loaded < 44) begin
          count = 1 + program_random(4);
          if (2 * count > 48 - loaded) begin
            count = (48 - loaded) / 2;
          end
          own_steps[thread].push_back('{0, 1'(thread), OP_TLOAD, source + 16 + loaded, count,
                                       32'(window + 26'(program_random(12)))});
          loaded += 2 * count;
        end else begin
          count = 1 + program_random(3);
          offset = program_random(14);
          clash = 1'b0;
          for (int k = 0; k < count; k++) begin
            clash |= offset + k > 15 || stored[thread][(offset + k) % 16];
          end
          if (clash) begin
            continue;
          end
          for (int k = 0; k < count; k++) begin
            stored[thread][offset + k] = 1'b1;
          end
          if (loaded >= 2 * count && program_random(4) == 0) begin
            row = source + 16 + 2 * program_random(loaded / 2 - count + 1);
          end else begin
            row = source + 2 * program_random(8 - count + 1);
          end
          own_steps[thread].push_back('{0, 1'(thread), OP_TSTORE, row, count, 32'(window + 26'(offset))});
        end
      end
      if (loaded > 0) begin
        add_readback(1'(thread), source + 16, loaded / 2);
      end
    end

    // Interleave the threads
    at = 0;
    while (own_steps[0].size() + own_steps[1].size() > 0) begin
      choice = own_steps[0].size() == 0 ? 1 : own_steps[1].size() == 0 ? 0 : program_random(2);
      own_steps[choice][0].at = at;
      steps.push_back(own_steps[choice].pop_front());
      at += program_random(3) == 0 ? 1 + program_random(8) : 1;
    end

    case (program_random(4))
      0: plan_channel(1, 2, program_random(150), 0, program_random(40), 0);
      1: plan_channel(1, 4, 0, program_random(120), 0, program_random(40));
      2: plan_channel(1, 30, program_random(80), program_random(80), program_random(30), program_random(30));
      default: plan_channel(20, 100, program_random(40), 0, program_random(50), program_random(20));
    endcase
    run_program(1'b0);
  endtask

  initial begin
    int waited;
    bit thread;
    bit other;

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    waited = 0;
    while (!iss_ready && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    check(iss_ready, "iss_ready after reset");
    check(memory_line(26'h1) !== memory_line(26'h2) && model_line(26'h3) === line_data(26'h3),
          "memory lines hold distinct patterns");

    // Store then load of one line, fill latency 1 to 4
    for (int latency = 1; latency <= 4; latency++) begin
      thread = 1'(latency);
      begin_case($sformatf("TSTORE then TLOAD of one line, thread %0d, fill latency %0d", thread, latency));
      prepare(thread, 4 * latency, 1, case_base + 26'h100);
      plan_channel(latency, latency, 0, 0, 0, 0);
      add_step(0, thread, OP_TSTORE, 4 * latency, 1, 32'(case_base));
      add_step(1, thread, OP_TLOAD, 40 + 4 * latency, 1, 32'(case_base));
      add_readback(thread, 40 + 4 * latency, 1);
      run_program(1'b1);
    end

    // Same with the store channel held for 120 cycles
    for (int index = 0; index < 2; index++) begin
      thread = 1'(index);
      begin_case($sformatf("TSTORE then TLOAD of one line, thread %0d, stores held", thread));
      prepare(thread, 10, 1, case_base + 26'h100);
      plan_channel(1, 4, 120, 0, 0, 0);
      add_step(0, thread, OP_TSTORE, 10, 1, 32'(case_base));
      add_step(1, thread, OP_TLOAD, 30, 1, 32'(case_base));
      add_readback(thread, 30, 1);
      run_program(1'b1);
    end

    // Load then store while the other thread keeps the load engine busy
    for (int index = 0; index < 2; index++) begin
      thread = 1'(index);
      other = !thread;
      begin_case($sformatf("TLOAD then TSTORE of one line, thread %0d, behind a long TLOAD of thread %0d",
                           thread, other));
      prepare(thread, 10, 1, case_base + 26'h100);
      plan_channel(100, 100, 0, 0, 0, 0);
      add_step(0, other, OP_TLOAD, 64, 12, 32'(case_base + 26'h40));
      add_step(4, thread, OP_TLOAD, 30, 1, 32'(case_base));
      add_step(5, thread, OP_TSTORE, 10, 1, 32'(case_base));
      add_readback(thread, 30, 1);
      add_readback(other, 64, 12);
      run_program(1'b1);
    end

    // Ranges that share only their first or last line
    begin_case("TSTORE then TLOAD, last stored line is first loaded");
    prepare(1'b0, 8, 4, case_base + 26'h100);
    plan_channel(1, 4, 120, 0, 0, 0);
    add_step(0, 1'b0, OP_TSTORE, 8, 4, 32'(case_base));
    add_step(1, 1'b0, OP_TLOAD, 40, 4, 32'(case_base + 26'd3));
    add_readback(1'b0, 40, 4);
    run_program(1'b1);

    begin_case("TSTORE then TLOAD, first stored line is last loaded");
    prepare(1'b1, 8, 4, case_base + 26'h100);
    plan_channel(1, 4, 120, 0, 0, 0);
    add_step(0, 1'b1, OP_TSTORE, 8, 4, 32'(case_base + 26'd3));
    add_step(1, 1'b1, OP_TLOAD, 40, 4, 32'(case_base));
    add_readback(1'b1, 40, 4);
    run_program(1'b1);

    begin_case("TLOAD then TSTORE, last loaded line is first stored, requests held");
    prepare(1'b0, 8, 4, case_base + 26'h100);
    plan_channel(1, 4, 0, 120, 0, 0);
    add_step(0, 1'b0, OP_TLOAD, 40, 4, 32'(case_base));
    add_step(1, 1'b0, OP_TSTORE, 8, 4, 32'(case_base + 26'd3));
    add_readback(1'b0, 40, 4);
    run_program(1'b1);

    begin_case("TLOAD then TSTORE, first loaded line is last stored, requests held");
    prepare(1'b1, 8, 4, case_base + 26'h100);
    plan_channel(1, 4, 0, 120, 0, 0);
    add_step(0, 1'b1, OP_TLOAD, 40, 4, 32'(case_base + 26'd3));
    add_step(1, 1'b1, OP_TSTORE, 8, 4, 32'(case_base));
    add_readback(1'b1, 40, 4);
    run_program(1'b1);

    // Ranges that wrap past the last line, rows that wrap past row 127
    // The scalar's upper bits are set to show that only bits 25:0 name the line.
    begin_case("TSTORE then TLOAD across the last line");
    prepare(1'b0, 8, 3, case_base + 26'h100);
    plan_channel(1, 4, 120, 0, 0, 0);
    add_step(0, 1'b0, OP_TSTORE, 8, 3, {6'h2A, 26'h3FF_FFFE});
    add_step(1, 1'b0, OP_TLOAD, 124, 3, {6'h15, 26'h3FF_FFFF});
    add_readback(1'b0, 124, 3);
    run_program(1'b1);

    begin_case("TLOAD then TSTORE across the last line, requests held");
    prepare(1'b1, 8, 2, case_base + 26'h100);
    plan_channel(1, 4, 0, 120, 0, 0);
    add_step(0, 1'b1, OP_TLOAD, 124, 3, {6'h3F, 26'h3FF_FFFE});
    add_step(1, 1'b1, OP_TSTORE, 8, 2, {6'h01, 26'h3FF_FFFF});
    add_readback(1'b1, 124, 3);
    run_program(1'b1);

    // Load engine with lines still to request
    begin_case("TLOAD then TSTORE of its last two lines, requests held");
    prepare(1'b0, 8, 2, case_base + 26'h100);
    plan_channel(1, 4, 0, 150, 0, 0);
    add_step(0, 1'b0, OP_TLOAD, 40, 6, 32'(case_base));
    add_step(1, 1'b0, OP_TSTORE, 8, 2, 32'(case_base + 26'd4));
    add_readback(1'b0, 40, 6);
    run_program(1'b1);

    begin_case("TLOAD of 12 lines then TSTORE of lines 10 and 11, eight fills in flight");
    prepare(1'b1, 8, 2, case_base + 26'h100);
    plan_channel(60, 60, 0, 0, 0, 0);
    add_step(0, 1'b1, OP_TLOAD, 40, 12, 32'(case_base));
    add_step(1, 1'b1, OP_TSTORE, 8, 2, 32'(case_base + 26'd10));
    add_readback(1'b1, 40, 12);
    run_program(1'b1);

    // Same rows and same line both ways
    begin_case("TSTORE then TLOAD of the same rows and line");
    prepare(1'b0, 8, 1, case_base + 26'h100);
    plan_channel(1, 4, 120, 0, 0, 0);
    add_step(0, 1'b0, OP_TSTORE, 8, 1, 32'(case_base));
    add_step(1, 1'b0, OP_TLOAD, 8, 1, 32'(case_base));
    add_readback(1'b0, 8, 1);
    run_program(1'b1);

    begin_case("TLOAD then TSTORE of the same rows and line, requests held");
    prepare(1'b1, 40, 1, case_base + 26'h100);
    plan_channel(1, 4, 0, 120, 0, 0);
    add_step(0, 1'b1, OP_TLOAD, 40, 1, 32'(case_base));
    add_step(1, 1'b1, OP_TSTORE, 40, 1, 32'(case_base));
    add_readback(1'b1, 40, 1);
    run_program(1'b1);

    // Both orders with the other thread's transfers in between
    // The other thread's loads sit between the pairs in the first program and after them in the
    // next two, where only its stores separate them. The last program puts the loads first.
    for (int index = 0; index < 3; index++) begin
      thread = 1'(index);
      other = !thread;
      begin_case($sformatf("thread %0d %s among thread %0d %s, %s held", thread,
                           index == 2 ? string'("TLOAD then two TSTOREs") : string'("both orders"), other,
                           index == 0 ? string'("loads and stores") : string'("stores"),
                           index == 2 ? string'("requests") : string'("stores")));
      prepare(thread, 8, 3, case_base + 26'h100);
      prepare(other, 96, 2, case_base + 26'h110);
      if (index == 2) begin
        plan_channel(1, 30, 0, 60, 0, 0);
      end else begin
        plan_channel(1, 30, 60, 0, 0, 0);
      end
      if (index == 0) begin
        add_step(0, thread, OP_TSTORE, 8, 2, 32'(case_base));
        add_step(1, other, OP_TSTORE, 96, 1, 32'(case_base + 26'h50));
        add_step(2, other, OP_TLOAD, 80, 2, 32'(case_base + 26'h40));
        add_step(3, thread, OP_TLOAD, 40, 2, 32'(case_base + 26'd1));
        add_step(4, other, OP_TLOAD, 84, 1, 32'(case_base + 26'h41));
        add_step(5, thread, OP_TSTORE, 12, 1, 32'(case_base + 26'd2));
        add_step(6, other, OP_TSTORE, 80, 1, 32'(case_base + 26'h51));
      end else if (index == 1) begin
        add_step(0, thread, OP_TSTORE, 8, 2, 32'(case_base));
        add_step(1, other, OP_TSTORE, 96, 1, 32'(case_base + 26'h50));
        add_step(2, thread, OP_TLOAD, 40, 2, 32'(case_base + 26'd1));
        add_step(3, thread, OP_TSTORE, 12, 1, 32'(case_base + 26'd2));
        add_step(4, other, OP_TSTORE, 98, 1, 32'(case_base + 26'h52));
        add_step(5, other, OP_TLOAD, 80, 2, 32'(case_base + 26'h40));
        add_step(6, other, OP_TLOAD, 84, 1, 32'(case_base + 26'h41));
        add_step(7, other, OP_TSTORE, 80, 1, 32'(case_base + 26'h51));
      end else begin
        add_step(0, other, OP_TSTORE, 96, 1, 32'(case_base + 26'h50));
        add_step(1, thread, OP_TLOAD, 40, 2, 32'(case_base + 26'd1));
        add_step(2, thread, OP_TSTORE, 12, 1, 32'(case_base + 26'd2));
        add_step(3, other, OP_TSTORE, 98, 1, 32'(case_base + 26'h52));
        add_step(4, thread, OP_TSTORE, 8, 2, 32'(case_base));
        add_step(5, other, OP_TLOAD, 80, 2, 32'(case_base + 26'h40));
        add_step(6, other, OP_TLOAD, 84, 1, 32'(case_base + 26'h41));
        add_step(7, other, OP_TSTORE, 80, 1, 32'(case_base + 26'h51));
      end
      add_readback(thread, 40, 2);
      add_readback(other, 80, 3);
      run_program(1'b0);
    end

    // Controls without a shared line
    begin_case("TSTORE then TLOAD of the next line, stores held");
    prepare(1'b0, 8, 1, case_base + 26'h100);
    plan_channel(1, 4, 120, 0, 0, 0);
    add_step(0, 1'b0, OP_TSTORE, 8, 1, 32'(case_base));
    add_step(1, 1'b0, OP_TLOAD, 40, 1, 32'(case_base + 26'd1));
    add_readback(1'b0, 40, 1);
    run_program(1'b1);

    begin_case("TLOAD then TSTORE of the next line, fills late");
    prepare(1'b1, 8, 1, case_base + 26'h100);
    plan_channel(100, 100, 0, 0, 0, 0);
    add_step(0, 1'b1, OP_TLOAD, 40, 1, 32'(case_base));
    add_step(1, 1'b1, OP_TSTORE, 8, 1, 32'(case_base + 26'd1));
    add_readback(1'b1, 40, 1);
    run_program(1'b1);

    // Random programs
    for (int index = 0; index < 16; index++) begin
      random_program($sformatf("random program %0d", index));
    end

    $display("conure_vpu_memorder_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #400000000;
    $display("conure_vpu_memorder_tb: timeout");
    $display("conure_vpu_memorder_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
