// Top-level reset check from unknown state
`timescale 1ps/1ps

module conure_vpu_xsim_tb;

  localparam int HalfPeriod = 588;
  localparam int RingHalfPeriod = 10000;
  localparam int PowerUpCycles = 100;
  localparam int WatchCycles = 300;
  localparam int ResetLowCycles = 20;
  localparam int RingResetLowCycles = 120;
  localparam int LeaveLow = 64;
  localparam int LeaveHigh = 68;
  localparam int Controls = 15;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  logic fill_ready;
  logic fill_req_valid;
  logic iss_ready;
  logic res_thread;
  logic res_valid;
  logic ring_in_ready;
  logic ring_out_valid;
  logic scan_mark;
  logic store_valid;
  logic [25:0] fill_req_addr;
  logic [3:0] fill_req_tag;
  logic [31:0] res_data;
  logic [47:0] ring_out_frame;
  logic [39:0] scan_out;
  logic [25:0] store_addr;
  logic [511:0] store_data;

  conure_vpu dut (
    .clk            (clk),
    .fill_ready     (fill_ready),
    .fill_req_ready (1'b1),
    .fill_req_valid (fill_req_valid),
    .fill_valid     (1'b0),
    .iss_ready      (iss_ready),
    .iss_thread     (1'b0),
    .iss_valid      (1'b0),
    .res_ready      (1'b1),
    .res_thread     (res_thread),
    .res_valid      (res_valid),
    .ring_clk       (ring_clk),
    .ring_in_ready  (ring_in_ready),
    .ring_in_valid  (1'b0),
    .ring_out_ready (1'b1),
    .ring_out_valid (ring_out_valid),
    .ring_rst_n     (ring_rst_n),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_mark      (scan_mark),
    .store_ready    (1'b1),
    .store_valid    (store_valid),
    .test_mode      (1'b0),
    .fill_data      (512'b0),
    .fill_req_addr  (fill_req_addr),
    .fill_req_tag   (fill_req_tag),
    .fill_tag       (4'b0),
    .iss_instr      (64'b0),
    .iss_scalar     (32'b0),
    .res_data       (res_data),
    .ring_in_frame  (48'b0),
    .ring_out_frame (ring_out_frame),
    .scan_in        (40'b0),
    .scan_out       (scan_out),
    .store_addr     (store_addr),
    .store_data     (store_data)
  );

  // Watched control outputs
  logic [Controls-1:0] controls;
  string names [Controls] = '{"iss_ready", "res_valid", "fill_req_valid", "fill_ready", "store_valid",
                              "ring_in_ready", "ring_out_valid", "scan_mark", "scan_out",
                              "u_pair0 valids", "u_pair1 valids", "u_pair2 valids", "u_pair3 valids",
                              "core outputs in reset", "ring outputs in reset"};

  assign controls[0] = iss_ready;
  assign controls[1] = res_valid;
  assign controls[2] = fill_req_valid;
  assign controls[3] = fill_ready;
  assign controls[4] = store_valid;
  assign controls[5] = ring_in_ready;
  assign controls[6] = ring_out_valid;
  assign controls[7] = scan_mark;
  assign controls[8] = |scan_out;
  assign controls[9] = dut.u_pair0.st_valid | dut.u_pair0.red_valid | dut.u_pair0.cmp_valid;
  assign controls[10] = dut.u_pair1.st_valid | dut.u_pair1.red_valid | dut.u_pair1.cmp_valid;
  assign controls[11] = dut.u_pair2.st_valid | dut.u_pair2.red_valid | dut.u_pair2.cmp_valid;
  assign controls[12] = dut.u_pair3.st_valid | dut.u_pair3.red_valid | dut.u_pair3.cmp_valid;
  assign controls[13] = iss_ready | res_valid | fill_req_valid | fill_ready | store_valid;
  assign controls[14] = ring_in_ready | ring_out_valid;

  // First cycle of each fault, or -1
  int unknown_at [Controls];
  int wrong_at [Controls];
  logic [Controls-1:0] watched;
  logic [Controls-1:0] expected_low;
  int cycle;
  int passed;
  int failed;

  int ring_edges;

  initial begin
    ring_clk = 1'b0;
    ring_edges = 0;
    forever begin
      #(RingHalfPeriod) ring_clk = !ring_clk;
      ring_edges += ring_clk;
    end
  end

  // Run one clk cycle and check the watched outputs
  task automatic tick();
    #(HalfPeriod) clk = 1'b1;
    #(HalfPeriod) clk = 1'b0;
    cycle++;
    for (int index = 0; index < Controls; index++) begin
      if (watched[index] && $isunknown(controls[index]) && unknown_at[index] < 0) begin
        unknown_at[index] = cycle;
      end
      if (watched[index] && expected_low[index] && controls[index] !== 1'b0 && wrong_at[index] < 0) begin
        wrong_at[index] = cycle;
      end
    end
  endtask

  // Record one result
  task automatic result(input logic passing, input string text);
    if (passing) begin
      passed++;
      $display("xsim_tb: pass  %s", text);
    end else begin
      failed++;
      $display("xsim_tb: FAIL  %s", text);
    end
  endtask

  // Wait for iss_ready and return the clk cycles since rst_n rose
  task automatic leave_reset(input int rise, output int taken);
    taken = -1;
    for (int count = 0; count < LeaveHigh + 20 && taken < 0; count++) begin
      tick();
      if (iss_ready === 1'b1) begin
        taken = cycle - rise;
      end
    end
  endtask

  initial begin
    int rise;
    int taken;

    passed = 0;
    failed = 0;
    cycle = 0;
    watched = '0;
    expected_low = '0;
    for (int index = 0; index < Controls; index++) begin
      unknown_at[index] = -1;
      wrong_at[index] = -1;
    end

    // Power up from unknown state with both resets low
    clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("xsim_tb: conure_vpu, power-up with both resets low for %0d cycles", PowerUpCycles);
    repeat (PowerUpCycles) tick();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rise = cycle;
    leave_reset(rise, taken);
    result(taken >= LeaveLow && taken <= LeaveHigh,
           $sformatf("iss_ready rose %0d clk cycles after the resets rose, %0d to %0d allowed", taken, LeaveLow, LeaveHigh));

    // Watch every output for unknowns, and the valids for 0 while idle
    watched = '0;
    watched[12:0] = '1;
    expected_low = '0;
    expected_low[12:6] = '1;
    expected_low[4] = 1'b1;
    expected_low[2:1] = '1;
    $display("xsim_tb: watching %0d outputs for %0d cycles from cycle %0d", 13, WatchCycles, cycle);
    repeat (WatchCycles) tick();
    watched = '0;
    for (int index = 0; index < 13; index++) begin
      result(unknown_at[index] < 0 && wrong_at[index] < 0,
             $sformatf("%s known after reset%s (first unknown at cycle %0d, first wrong at %0d)", names[index],
                       expected_low[index] ? " and 0 while idle" : "", unknown_at[index], wrong_at[index]));
    end

    // Reset the core alone
    rst_n = 1'b0;
    $display("xsim_tb: core reset at cycle %0d", cycle);
    repeat (3) tick();
    watched[13] = 1'b1;
    expected_low[13] = 1'b1;
    repeat (ResetLowCycles - 3) tick();
    rst_n = 1'b1;
    rise = cycle;
    repeat (LeaveLow - 1) tick();
    watched[13] = 1'b0;
    leave_reset(rise, taken);
    result(unknown_at[13] < 0 && wrong_at[13] < 0,
           $sformatf("core outputs low from the fourth clk edge after rst_n fell until cycle %0d (first unknown at cycle %0d, first high at %0d)",
                     rise + LeaveLow - 1, unknown_at[13], wrong_at[13]));
    result(taken >= LeaveLow && taken <= LeaveHigh,
           $sformatf("iss_ready rose %0d clk cycles after rst_n rose, %0d to %0d allowed", taken, LeaveLow, LeaveHigh));

    // Reset the ring alone
    ring_rst_n = 1'b0;
    rise = ring_edges;
    $display("xsim_tb: ring reset at cycle %0d", cycle);
    while (ring_edges < rise + 4) begin
      tick();
    end
    watched[14] = 1'b1;
    expected_low[14] = 1'b1;
    repeat (RingResetLowCycles) tick();
    watched[14] = 1'b0;
    ring_rst_n = 1'b1;
    repeat (WatchCycles) tick();
    result(unknown_at[14] < 0 && wrong_at[14] < 0 && ring_in_ready === 1'b1,
           $sformatf("ring outputs low from the fourth ring_clk edge of the ring reset, ring_in_ready high %0d cycles after it (first unknown at cycle %0d, first high at %0d)",
                     WatchCycles, unknown_at[14], wrong_at[14]));

    $display("xsim_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
