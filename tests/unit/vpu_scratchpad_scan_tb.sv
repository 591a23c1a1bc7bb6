// Scratchpad banks during scan shift

module vpu_scratchpad_scan_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_enable = 1'b0;
  logic [1:0]   cmd_valid = '0;
  logic [1:0]   cmd_write = '0;
  logic [1:0]   cmd_stream = '0;
  logic [1:0]   cmd_rmw = '0;
  logic [5:0]   cmd_index0 = '0;
  logic [5:0]   cmd_index1 = '0;
  logic [7:0]   cmd_lanes0 = '0;
  logic [7:0]   cmd_lanes1 = '0;
  logic [1:0]   spad_starved;
  logic         st_valid = 1'b0;
  logic [255:0] st_data = '0;
  logic         row_valid;
  logic [255:0] row_data;
  logic         lwr_valid = 1'b0;
  logic [6:0]   lwr_row = '0;
  logic [255:0] lwr_data = '0;
  logic         lwr_grant;
  logic         srd_valid = 1'b0;
  logic [6:0]   srd_row = '0;
  logic         srd_grant;
  logic         srd_data_valid;
  logic [255:0] srd_data;

  vpu_scratchpad dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_stream     (cmd_stream),
    .cmd_rmw        (cmd_rmw),
    .cmd_index0     (cmd_index0),
    .cmd_index1     (cmd_index1),
    .cmd_lanes0     (cmd_lanes0),
    .cmd_lanes1     (cmd_lanes1),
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

  always #588 clk = !clk;

  int passed = 0;
  int failed = 0;

  task automatic expect_true(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("vpu_scratchpad_scan_tb: FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  function automatic logic [255:0] pattern(input int row);
    logic [255:0] value;
    for (int lane = 0; lane < 8; lane++) begin
      value[32*lane +: 32] = {8'hA5, 8'(row), 8'(lane), 8'h5A};
    end
    return value;
  endfunction

  function automatic logic [255:0] random_row();
    logic [255:0] value;
    for (int lane = 0; lane < 8; lane++) begin
      value[32*lane +: 32] = $urandom;
    end
    return value;
  endfunction

  // Count the bank pin activity that each bank's SRAM sees at its edges
  int enables [2];
  int writes [2];
  int requested [2];
  int requested_writes [2];

  logic [1:0] bank_ce;
  logic [1:0] bank_we;

  assign bank_ce = {dut.u_bank1.u_mem.ce_in, dut.u_bank0.u_mem.ce_in};
  assign bank_we = {dut.u_bank1.u_mem.we_in, dut.u_bank0.u_mem.we_in};

  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      enables[bank] += int'(bank_ce[bank] === 1'b1);
      writes[bank] += int'(bank_we[bank] === 1'b1);
      requested[bank] += int'(cmd_valid[bank] || (lwr_valid && lwr_row[0] == 1'(bank))
                              || (srd_valid && srd_row[0] == 1'(bank)));
      requested_writes[bank] += int'((cmd_valid[bank] && cmd_write[bank]) || (lwr_valid && lwr_row[0] == 1'(bank)));
    end
  end

  task automatic clear_counts();
    for (int bank = 0; bank < 2; bank++) begin
      enables[bank] = 0;
      writes[bank] = 0;
      requested[bank] = 0;
      requested_writes[bank] = 0;
    end
  endtask

  task automatic idle();
    cmd_valid <= '0;
    cmd_write <= '0;
    cmd_stream <= '0;
    cmd_rmw <= '0;
    st_valid <= 1'b0;
    lwr_valid <= 1'b0;
    srd_valid <= 1'b0;
  endtask

  // Drive one cycle of requests, leaving an engine port idle for a negative row
  task automatic drive(input logic [1:0] valid, input logic [1:0] write, input int load_row, input int store_row);
    @(negedge clk);
    cmd_valid <= valid;
    cmd_write <= write;
    cmd_stream <= valid & ~write;
    cmd_rmw <= '0;
    cmd_index0 <= 6'($urandom);
    cmd_index1 <= 6'($urandom);
    cmd_lanes0 <= 8'hFF;
    cmd_lanes1 <= 8'hFF;
    st_valid <= 1'b1;
    st_data <= random_row();
    lwr_valid <= load_row >= 0;
    lwr_row <= 7'(load_row);
    lwr_data <= random_row();
    srd_valid <= store_row >= 0;
    srd_row <= 7'(store_row);
  endtask

  // Drive every kind of bank request, then a run of random ones
  task automatic drive_all();
    repeat (4) begin
      drive(2'b11, 2'b11, -1, -1);
      drive(2'b11, 2'b00, -1, -1);
      drive(2'b01, 2'b01, 1, -1);
      drive(2'b10, 2'b00, -1, 0);
      drive(2'b00, 2'b00, 2 * int'($urandom % 64), 2 * int'($urandom % 64) + 1);
      drive(2'b00, 2'b00, 2 * int'($urandom % 64) + 1, 2 * int'($urandom % 64));
    end
    repeat (64) begin
      @(negedge clk);
      cmd_valid <= 2'($urandom);
      cmd_write <= 2'($urandom);
      cmd_stream <= 2'($urandom);
      cmd_rmw <= 2'($urandom);
      cmd_index0 <= 6'($urandom);
      cmd_index1 <= 6'($urandom);
      cmd_lanes0 <= 8'($urandom);
      cmd_lanes1 <= 8'($urandom);
      st_valid <= 1'($urandom);
      st_data <= random_row();
      lwr_valid <= 1'b1;
      lwr_row <= 7'($urandom);
      lwr_data <= random_row();
      srd_valid <= 1'b1;
      srd_row <= 7'($urandom);
    end
    @(negedge clk);
    idle();
    repeat (4) @(posedge clk);
  endtask

  function automatic logic [255:0] bank_row(input int row);
    return row[0] ? dut.u_bank1.u_mem.rows[row >> 1] : dut.u_bank0.u_mem.rows[row >> 1];
  endfunction

  initial begin
    int changed;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Fill every row through the load port
    for (int row = 0; row < 128; row++) begin
      @(negedge clk);
      lwr_valid <= 1'b1;
      lwr_row <= 7'(row);
      lwr_data <= pattern(row);
    end
    @(negedge clk);
    idle();
    repeat (3) @(posedge clk);
    changed = 0;
    for (int row = 0; row < 128; row++) begin
      changed += int'(bank_row(row) !== pattern(row));
    end
    expect_true(changed == 0, $sformatf("%0d rows differ after the fill", changed));
    $display("vpu_scratchpad_scan_tb: rows filled, %0d passed, %0d failed", passed, failed);

    // Shift: every request active, no bank access
    @(negedge clk);
    test_enable = 1'b1;
    repeat (2) @(posedge clk);
    clear_counts();
    drive_all();
    for (int bank = 0; bank < 2; bank++) begin
      $display("vpu_scratchpad_scan_tb: scan shift, bank %0d: %0d cycles requested (%0d writes), ce_in high %0d, we_in high %0d",
               bank, requested[bank], requested_writes[bank], enables[bank], writes[bank]);
      expect_true(requested[bank] > 0 && requested_writes[bank] > 0, $sformatf("bank %0d requested in shift", bank));
      expect_true(enables[bank] == 0, $sformatf("bank %0d ce_in high in %0d shift cycles", bank, enables[bank]));
      expect_true(writes[bank] == 0, $sformatf("bank %0d written in %0d shift cycles", bank, writes[bank]));
    end
    changed = 0;
    for (int row = 0; row < 128; row++) begin
      if (bank_row(row) !== pattern(row)) begin
        changed++;
        if (changed <= 4) begin
          $display("vpu_scratchpad_scan_tb: row %0d holds %0h..., filled with %0h...", row, bank_row(row)[255:192],
                   pattern(row)[255:192]);
        end
      end
    end
    expect_true(changed == 0, $sformatf("%0d rows changed in scan shift", changed));
    @(negedge clk);
    test_enable = 1'b0;
    $display("vpu_scratchpad_scan_tb: scan shift done, %0d passed, %0d failed", passed, failed);

    // Functional: the same requests reach both banks
    repeat (4) @(posedge clk);
    clear_counts();
    drive_all();
    for (int bank = 0; bank < 2; bank++) begin
      $display("vpu_scratchpad_scan_tb: functional, bank %0d: %0d cycles requested (%0d writes), ce_in high %0d, we_in high %0d",
               bank, requested[bank], requested_writes[bank], enables[bank], writes[bank]);
      expect_true(enables[bank] > 0 && writes[bank] > 0 && enables[bank] > writes[bank],
                  $sformatf("bank %0d read and written in functional mode", bank));
    end
    $display("vpu_scratchpad_scan_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #10000000;
    $display("vpu_scratchpad_scan_tb: timeout");
    $display("vpu_scratchpad_scan_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
