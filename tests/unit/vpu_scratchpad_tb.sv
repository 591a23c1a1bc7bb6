// Scratchpad and store engine unit test

module vpu_scratchpad_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   cmd_valid = '0;
  logic [1:0]   cmd_write = '0;
  logic [1:0]   cmd_stream = '0;
  logic [1:0]   cmd_rmw = '0;
  logic [5:0]   cmd_index [2];
  logic [7:0]   cmd_lanes [2];
  logic [1:0]   spad_starved;
  logic         st_valid = 1'b0;
  logic [255:0] st_data = '0;
  logic         row_valid;
  logic [255:0] row_data;
  logic         lwr_valid = 1'b0;
  logic [6:0]   lwr_row = '0;
  logic [255:0] lwr_data = '0;
  logic         lwr_grant;
  logic         srd_valid;
  logic [6:0]   srd_row;
  logic         srd_grant;
  logic         srd_data_valid;
  logic [255:0] srd_data;
  logic         tstore_valid = 1'b0;
  logic [25:0]  tstore_line = '0;
  logic [6:0]   tstore_row = '0;
  logic [6:0]   tstore_count = '0;
  logic         tstore_ready;
  logic [1:0]   store_pending;
  logic         store_busy;
  logic         store_valid;
  logic [25:0]  store_addr;
  logic [511:0] store_data;
  logic         store_ready = 1'b0;

  vpu_scratchpad dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_stream     (cmd_stream),
    .cmd_rmw        (cmd_rmw),
    .cmd_index0     (cmd_index[0]),
    .cmd_index1     (cmd_index[1]),
    .cmd_lanes0     (cmd_lanes[0]),
    .cmd_lanes1     (cmd_lanes[1]),
    .spad_starved   (spad_starved),
    .st_valid       (st_valid),
    .st_data        (st_data),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .lwr_valid      (lwr_valid),
    .lwr_row        (lwr_row),
    .lwr_data       (lwr_data),
    .lwr_grant      (lwr_grant),
    .srd_valid      (srd_valid),
    .srd_row        (srd_row),
    .srd_grant      (srd_grant),
    .srd_data_valid (srd_data_valid),
    .srd_data       (srd_data)
  );

  vpu_store_engine u_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .tstore_valid   (tstore_valid),
    .tstore_thread  (1'b0),
    .tstore_line    (tstore_line),
    .tstore_row     (tstore_row),
    .tstore_count   (tstore_count),
    .tstore_ready   (tstore_ready),
    .store_pending  (store_pending),
    .store_busy     (store_busy),
    .srd_valid      (srd_valid),
    .srd_row        (srd_row),
    .srd_grant      (srd_grant),
    .srd_data_valid (srd_data_valid),
    .srd_data       (srd_data),
    .store_valid    (store_valid),
    .store_addr     (store_addr),
    .store_data     (store_data),
    .store_ready    (store_ready)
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
        $display("vpu_scratchpad_tb: FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  function automatic logic [255:0] random_row();
    logic [255:0] row;
    for (int word = 0; word < 8; word++) begin
      row[32*word +: 32] = $urandom;
    end
    return row;
  endfunction

  function automatic logic [255:0] merge(input logic [255:0] stored, input logic [255:0] old, input logic [7:0] lanes);
    logic [255:0] row;
    for (int lane = 0; lane < 8; lane++) begin
      row[32*lane +: 32] = lanes[lane] ? stored[32*lane +: 32] : old[32*lane +: 32];
    end
    return row;
  endfunction

  // Bank commands planned by cycle, as the sequencer's registers hold them
  typedef struct {
    bit           valid;
    bit           write;
    bit           stream;
    bit           rmw;
    bit           reserved;
    int           row;
    logic [7:0]   lanes;
    logic [255:0] data;
  } bank_cmd_t;

  bank_cmd_t    plan [int][2];
  logic [255:0] store_plan [int];
  logic [255:0] row_expected [int];
  logic [255:0] reference [128];
  int           pending_vst [128];
  int           cycle = 0;
  int           stream_percent = 0;
  int           vst_percent = 0;
  int           fill_percent = 0;
  int           partial_percent = 50;
  int           ready_percent = 70;
  int           low_rows = 64;
  bit           stream_bank0_only = 1'b0;
  bit           manual_fill = 1'b1;
  int           streams = 0;
  int           vsts = 0;
  int           rmws = 0;
  int           fills = 0;
  int           lines_stored = 0;
  int           fill_wait = 0;
  int           longest_fill_wait = 0;
  int           starved_cycles = 0;

  function automatic bit bank_free(input int at, input int bank);
    if (!plan.exists(at)) begin
      return 1'b1;
    end
    return !plan[at][bank].valid && !plan[at][bank].reserved;
  endfunction

  // Drive the planned commands and plan new micro-ops for the next cycle
  always @(negedge clk) begin
    cycle++;
    for (int bank = 0; bank < 2; bank++) begin
      bank_cmd_t command;
      command = plan.exists(cycle) ? plan[cycle][bank] : '{default: 0};
      cmd_valid[bank] <= command.valid;
      cmd_write[bank] <= command.write;
      cmd_stream[bank] <= command.stream;
      cmd_rmw[bank] <= command.rmw;
      cmd_index[bank] <= 6'(command.row >> 1);
      cmd_lanes[bank] <= command.lanes;
    end
    st_valid <= store_plan.exists(cycle);
    st_data <= store_plan.exists(cycle) ? store_plan[cycle] : random_row();
    store_ready <= 32'($urandom % 100) < ready_percent;

    if (rst_n && 32'($urandom % 100) < stream_percent) begin
      // Stream read for a micro-op at the next cycle: its bank cycle is now
      int row;
      int bank;
      row = stream_bank0_only ? 2 * int'($urandom % 32) : int'($urandom % low_rows);
      bank = row % 2;
      if (bank_free(cycle, bank) && !spad_starved[bank] && pending_vst[row] == 0) begin
        plan[cycle][bank].valid = 1'b1;
        plan[cycle][bank].stream = 1'b1;
        plan[cycle][bank].row = row;
        cmd_valid[bank] <= 1'b1;
        cmd_stream[bank] <= 1'b1;
        cmd_write[bank] <= 1'b0;
        cmd_rmw[bank] <= 1'b0;
        cmd_index[bank] <= 6'(row >> 1);
        row_expected[cycle + 2] = reference[row];
        streams++;
      end
    end else if (rst_n && 32'($urandom % 100) < vst_percent) begin
      // VST issued at the next cycle I: read at I+2, data at I+3, write at I+5
      int           row;
      int           bank;
      int           issue;
      bit           partial;
      logic [7:0]   lanes;
      row = int'($urandom % low_rows);
      bank = row % 2;
      issue = cycle + 1;
      partial = 32'($urandom % 100) < partial_percent;
      lanes = partial ? 8'($urandom) : 8'hFF;
      partial = lanes != 8'hFF;
      if (pending_vst[row] == 0 && !spad_starved[bank] && bank_free(issue + 5, bank)
          && (!partial || (bank_free(issue + 2, bank) && bank_free(issue + 3, bank) && bank_free(issue + 4, bank)))
          && !store_plan.exists(issue + 3)) begin
        if (partial) begin
          plan[issue + 2][bank].valid = 1'b1;
          plan[issue + 2][bank].rmw = 1'b1;
          plan[issue + 2][bank].row = row;
          plan[issue + 3][bank].reserved = 1'b1;
          plan[issue + 4][bank].reserved = 1'b1;
          rmws++;
        end
        plan[issue + 5][bank].valid = 1'b1;
        plan[issue + 5][bank].write = 1'b1;
        plan[issue + 5][bank].row = row;
        plan[issue + 5][bank].lanes = lanes;
        store_plan[issue + 3] = random_row();
        plan[issue + 5][bank].data = store_plan[issue + 3];
        pending_vst[row]++;
        vsts++;
      end
    end
    plan.delete(cycle - 1);
    store_plan.delete(cycle - 1);

    // Fill writes, held until granted
    if (manual_fill) begin
      fill_wait = 0;
    end else if (lwr_valid && !lwr_grant_seen) begin
      fill_wait++;
    end else if (rst_n && 32'($urandom % 100) < fill_percent) begin
      lwr_valid <= 1'b1;
      lwr_row <= 7'($urandom % low_rows);
      lwr_data <= random_row();
      fill_wait = 0;
    end else begin
      lwr_valid <= 1'b0;
    end
    if (fill_wait > longest_fill_wait) begin
      longest_fill_wait = fill_wait;
    end
  end

  // Check at each edge, then apply its writes to the reference
  bit lwr_grant_seen = 1'b0;
  int lines_owed = 0;
  int line_taken_before = 0;

  always @(posedge clk) begin
    lwr_grant_seen = lwr_valid && lwr_grant;
    if (rst_n) begin
      // store_pending drops one cycle after the last line is taken
      expect_true(store_pending[0] == (lines_owed + line_taken_before != 0),
                  $sformatf("store_pending %0b with %0d lines owed", store_pending[0], lines_owed));
      lines_owed -= line_taken_before;
      line_taken_before = int'(store_valid && store_ready);
      if (tstore_valid && tstore_ready) begin
        lines_owed += int'(tstore_count);
      end
      starved_cycles += int'(spad_starved != 2'b00);
      if (row_expected.exists(cycle)) begin
        expect_true(row_valid && row_data == row_expected[cycle], $sformatf("stream row in cycle %0d", cycle));
        row_expected.delete(cycle);
      end else begin
        expect_true(!row_valid, $sformatf("no stream row in cycle %0d", cycle));
      end
      if (store_valid && store_ready) begin
        int row;
        row = 2 * int'(store_addr - 26'h100000);
        expect_true(store_data == {reference[row + 1], reference[row]}, $sformatf("line %h from rows %0d and %0d", store_addr, row, row + 1));
        lines_stored++;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (plan.exists(cycle) && plan[cycle][bank].valid && plan[cycle][bank].write) begin
          int row;
          row = plan[cycle][bank].row;
          reference[row] = merge(plan[cycle][bank].data, reference[row], plan[cycle][bank].lanes);
          pending_vst[row]--;
        end
      end
      if (lwr_valid && lwr_grant) begin
        reference[lwr_row] = lwr_data;
        fills++;
      end
    end
  end

  // Compare each bank's clock with the accesses that need it
  int bank_rises [2] = '{0, 0};
  int bank_seen [2] = '{0, 0};
  bit bank_due [2] = '{0, 0};
  int bank_uses [2] = '{0, 0};
  int bank_wrong [2] = '{0, 0};

  always @(posedge dut.bank0_clk) begin
    bank_rises[0]++;
  end

  always @(posedge dut.bank1_clk) begin
    bank_rises[1]++;
  end

  // The enables are unknown before the first reset edge, so the check
  // starts at the edge after it
  bit reset_applied = 1'b0;
  bit checking = 1'b0;

  always @(posedge clk) begin
    checking = reset_applied;
    reset_applied |= !rst_n;
    for (int bank = 0; bank < 2; bank++) begin
      bank_due[bank] = cmd_valid[bank] || (lwr_valid && lwr_grant && lwr_row[0] == 1'(bank))
                     || (srd_valid && srd_grant && srd_row[0] == 1'(bank));
    end
  end

  always @(negedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_due[bank]) begin
        bank_uses[bank]++;
      end
      if (checking && (bank_rises[bank] != bank_seen[bank]) != bank_due[bank]) begin
        bank_wrong[bank]++;
        if (bank_wrong[bank] <= 3) begin
          $display("vpu_scratchpad_tb: bank %0d clocked %0b at %0t, expected %0b", bank,
                   bank_rises[bank] != bank_seen[bank], $time, bank_due[bank]);
        end
      end
      bank_seen[bank] = bank_rises[bank];
    end
  end

  task automatic check_bank_clocks();
    $display("vpu_scratchpad_tb: bank clocks rose %0d and %0d times for %0d and %0d accesses, %0d and %0d wrong cycles",
             bank_rises[0], bank_rises[1], bank_uses[0], bank_uses[1], bank_wrong[0], bank_wrong[1]);
    for (int bank = 0; bank < 2; bank++) begin
      expect_true(bank_wrong[bank] == 0 && bank_uses[bank] > 0, $sformatf("bank %0d clocked exactly for its accesses", bank));
    end
  endtask

  // Stimulus
  task automatic store_lines(input int first_row, input int count);
    @(negedge clk);
    tstore_valid = 1'b1;
    tstore_line = 26'h100000 + 26'(first_row / 2);
    tstore_row = 7'(first_row);
    tstore_count = 7'(count);
    do begin
      @(posedge clk);
    end while (!tstore_ready);
    @(negedge clk);
    tstore_valid = 1'b0;
  endtask

  task automatic quiet();
    stream_percent = 0;
    vst_percent = 0;
    fill_percent = 0;
    repeat (20) @(posedge clk);
  endtask

  initial begin
    for (int row = 0; row < 128; row++) begin
      pending_vst[row] = 0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Fill every row through the load port
    low_rows = 128;
    for (int row = 0; row < 128; row++) begin
      @(negedge clk);
      lwr_valid <= 1'b1;
      lwr_row <= 7'(row);
      lwr_data <= random_row();
      @(posedge clk);
      while (!lwr_grant) begin
        @(posedge clk);
      end
    end
    @(negedge clk);
    lwr_valid <= 1'b0;
    manual_fill = 1'b0;
    repeat (5) @(posedge clk);
    low_rows = 64;
    $display("vpu_scratchpad_tb: %0d rows filled, %0d passed, %0d failed", fills, passed, failed);

    // Streams, stores with and without merges, fills and line stores together;
    // line stores read the upper rows, which nothing else writes
    stream_percent = 40;
    vst_percent = 40;
    fill_percent = 30;
    for (int round = 0; round < 30; round++) begin
      store_lines(64 + 2 * int'($urandom % 24), 1 + int'($urandom % 8));
      repeat (int'($urandom % 40)) @(posedge clk);
    end
    quiet();
    $display("vpu_scratchpad_tb: mixed traffic done, %0d streams, %0d stores (%0d merged), %0d fills, %0d lines, %0d passed, %0d failed",
             streams, vsts, rmws, fills, lines_stored, passed, failed);

    // A stream on one bank every cycle: the fill waits, the bank is starved
    // and the fill gets through
    longest_fill_wait = 0;
    starved_cycles = 0;
    stream_bank0_only = 1'b1;
    stream_percent = 100;
    fill_percent = 60;
    low_rows = 64;
    repeat (600) @(posedge clk);
    quiet();
    stream_bank0_only = 1'b0;
    expect_true(starved_cycles > 0, "starvation flag raised");
    expect_true(longest_fill_wait <= 8, $sformatf("fill waited %0d cycles at most", longest_fill_wait));
    $display("vpu_scratchpad_tb: starvation done, %0d starved cycles, longest wait %0d, %0d passed, %0d failed",
             starved_cycles, longest_fill_wait, passed, failed);

    // Merges only, with fills aimed at the same rows
    vst_percent = 70;
    partial_percent = 100;
    fill_percent = 50;
    low_rows = 8;
    repeat (800) @(posedge clk);
    quiet();
    low_rows = 64;
    $display("vpu_scratchpad_tb: merges against fills done, %0d merged, %0d passed, %0d failed", rmws, passed, failed);

    check_bank_clocks();
    $display("vpu_scratchpad_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1000000;
    $display("vpu_scratchpad_tb: timeout");
    $display("vpu_scratchpad_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
