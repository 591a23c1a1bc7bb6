// Issue queue unit test

module vpu_issue_tb;

  localparam int DEPTH = 5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        iss_valid = 1'b0;
  logic        iss_ready;
  logic        iss_thread = 1'b0;
  logic [63:0] iss_instr = '0;
  logic [31:0] iss_scalar = '0;
  logic [1:0]  q_valid;
  logic [63:0] q_instr0;
  logic [31:0] q_scalar0;
  logic [63:0] q_instr1;
  logic [31:0] q_scalar1;
  logic [1:0]  q_pop = 2'b00;

  vpu_issue dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .iss_valid   (iss_valid),
    .iss_ready   (iss_ready),
    .iss_thread  (iss_thread),
    .iss_instr   (iss_instr),
    .iss_scalar  (iss_scalar),
    .q_valid     (q_valid),
    .q_instr0    (q_instr0),
    .q_scalar0   (q_scalar0),
    .q_instr1    (q_instr1),
    .q_scalar1   (q_scalar1),
    .q_pop       (q_pop)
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
        $display("vpu_issue_tb: FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  // Core and sequencer models
  int valid_percent = 50;
  int pop_percent [2] = '{50, 50};
  int thread_percent = 50;

  always @(negedge clk) begin
    if (!iss_valid || iss_ready) begin
      iss_valid <= rst_n && 32'($urandom % 100) < valid_percent;
      iss_thread <= 32'($urandom % 100) < thread_percent;
      iss_instr <= {$urandom, $urandom};
      iss_scalar <= $urandom;
    end
    for (int thread = 0; thread < 2; thread++) begin
      q_pop[thread] <= q_valid[thread] && 32'($urandom % 100) < pop_percent[thread];
    end
  end

  // Reference queues, one transfer behind the port register
  logic [95:0] queue [2][$];
  bit          port_held = 1'b0;
  bit          port_thread = 1'b0;
  logic [95:0] port_word;
  int          pushes [2] = '{0, 0};
  int          longest [2] = '{0, 0};

  // Gated clocks and the writes that need them
  int port_rises = 0;
  int port_seen = 0;
  bit port_due = 1'b0;
  int port_loads = 0;
  int port_wrong = 0;
  int entry_rises [2][DEPTH];
  int entry_seen [2][DEPTH];
  bit entry_due [2][DEPTH];
  int entry_loads [2][DEPTH];
  int entry_wrong [2][DEPTH];

  always @(posedge dut.port_clk) begin
    port_rises++;
  end

  for (genvar thread = 0; thread < 2; thread++) begin : g_thread
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      always @(posedge dut.g_queue[thread].g_entry[slot].entry_clk) begin
        entry_rises[thread][slot]++;
      end
    end
  end

  // Record what each edge must do, then apply it to the reference. The
  // clocks are compared from the edge after the first reset edge, because
  // the enables are unknown before it.
  bit reset_applied = 1'b0;
  bit checking = 1'b0;

  always @(posedge clk) begin
    checking = reset_applied;
    reset_applied |= !rst_n;
    port_due = iss_valid && iss_ready;
    for (int thread = 0; thread < 2; thread++) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        entry_due[thread][slot] = port_held && port_thread == 1'(thread) && pushes[thread] % DEPTH == slot;
      end
    end

    if (!rst_n) begin
      queue[0].delete();
      queue[1].delete();
      port_held = 1'b0;
      pushes = '{0, 0};
    end else begin
      if (port_held) begin
        queue[port_thread].push_back(port_word);
        pushes[port_thread]++;
      end
      for (int thread = 0; thread < 2; thread++) begin
        if (q_pop[thread]) begin
          void'(queue[thread].pop_front());
        end
      end
      port_held = iss_valid && iss_ready;
      port_thread = iss_thread;
      port_word = {iss_scalar, iss_instr};
    end
  end

  // Check the queues and the clocks between edges
  always @(negedge clk) begin
    if (port_due) begin
      port_loads++;
    end
    if (checking && (port_rises != port_seen) != port_due) begin
      port_wrong++;
    end
    port_seen = port_rises;

    for (int thread = 0; thread < 2; thread++) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (entry_due[thread][slot]) begin
          entry_loads[thread][slot]++;
        end
        if (checking && (entry_rises[thread][slot] != entry_seen[thread][slot]) != entry_due[thread][slot]) begin
          entry_wrong[thread][slot]++;
          if (entry_wrong[thread][slot] <= 3) begin
            $display("vpu_issue_tb: entry %0d of thread %0d clocked %0b at %0t, expected %0b", slot, thread,
                     entry_rises[thread][slot] != entry_seen[thread][slot], $time, entry_due[thread][slot]);
          end
        end
        entry_seen[thread][slot] = entry_rises[thread][slot];
      end
    end

    if (rst_n) begin
      for (int thread = 0; thread < 2; thread++) begin
        logic [95:0] head;
        head = thread == 0 ? {q_scalar0, q_instr0} : {q_scalar1, q_instr1};
        if (queue[thread].size() > longest[thread]) begin
          longest[thread] = queue[thread].size();
        end
        expect_true(queue[thread].size() <= DEPTH, $sformatf("thread %0d holds %0d entries", thread, queue[thread].size()));
        expect_true(q_valid[thread] == (queue[thread].size() != 0),
                    $sformatf("q_valid[%0d] %0b with %0d entries", thread, q_valid[thread], queue[thread].size()));
        if (queue[thread].size() != 0) begin
          expect_true(head == queue[thread][0], $sformatf("head of thread %0d is %h, expected %h", thread, head, queue[thread][0]));
        end
      end
    end
  end

  task automatic check_clocks(input string phase);
    int wrong;
    int unused;
    wrong = port_wrong;
    unused = 0;
    for (int thread = 0; thread < 2; thread++) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        wrong += entry_wrong[thread][slot];
        unused += int'(entry_loads[thread][slot] == 0);
      end
    end
    $display("vpu_issue_tb: %s, %0d port loads, %0d and %0d pushes, %0d wrong clock cycles", phase, port_loads,
             pushes[0], pushes[1], wrong);
    expect_true(port_wrong == 0 && port_loads > 0, "port register clocked exactly for transfers");
    for (int thread = 0; thread < 2; thread++) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        expect_true(entry_wrong[thread][slot] == 0 && entry_loads[thread][slot] > 0,
                    $sformatf("entry %0d of thread %0d clocked exactly for its writes", slot, thread));
      end
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Random traffic on both threads
    repeat (3000) @(posedge clk);
    check_clocks("random traffic done");

    // Slow pops fill both queues to their last entry
    valid_percent = 100;
    pop_percent = '{5, 5};
    repeat (3000) @(posedge clk);
    expect_true(longest[0] == DEPTH && longest[1] == DEPTH,
                $sformatf("queues reached %0d and %0d entries", longest[0], longest[1]));
    check_clocks("full queues done");

    // One thread only, the other stalled, then a reset in traffic
    thread_percent = 100;
    pop_percent = '{0, 60};
    repeat (1000) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    thread_percent = 50;
    pop_percent = '{50, 50};
    valid_percent = 60;
    repeat (2000) @(posedge clk);
    check_clocks("reset in traffic done");

    $display("vpu_issue_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Give up on a hang
  initial begin
    #1000000;
    $display("vpu_issue_tb: timeout");
    $display("vpu_issue_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
