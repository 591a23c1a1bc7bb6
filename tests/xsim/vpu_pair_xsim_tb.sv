// Lane-pair reset check from unknown state
`timescale 1ps/1ps

module vpu_pair_xsim_tb;

  localparam int HalfPeriod = 588;
  localparam int ResetCycles = 20;
  localparam int WatchCycles = 300;
  localparam int Controls = 3;

  logic clk;
  logic rst_n;

  logic cmp_valid;
  logic red_valid;
  logic st_valid;
  logic [1:0] cmp_bits;
  logic [31:0] red_data;
  logic [7:0] scan_out;
  logic [63:0] st_data;

  vpu_pair dut (
    .clk        (clk),
    .cmp_valid  (cmp_valid),
    .red_valid  (red_valid),
    .row_valid  (1'b0),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .st_valid   (st_valid),
    .uop_thread (1'b0),
    .uop_valid  (1'b0),
    .uop_wen    (1'b0),
    .cmp_bits   (cmp_bits),
    .red_data   (red_data),
    .row_data   (64'b0),
    .scan_in    (8'b0),
    .scan_out   (scan_out),
    .st_data    (st_data),
    .uop_fmt    (2'b0),
    .uop_imm    (16'b0),
    .uop_mask   (2'b0),
    .uop_op     (6'b0),
    .uop_ra     (5'b0),
    .uop_rb     (5'b0),
    .uop_rc     (5'b0),
    .uop_rd     (5'b0),
    .uop_scalar (32'b0),
    .uop_sel_a  (3'b0),
    .uop_sel_b  (3'b0),
    .uop_sel_c  (3'b0)
  );

  logic [Controls-1:0] controls;
  string names [Controls] = '{"st_valid", "red_valid", "cmp_valid"};

  assign controls = {cmp_valid, red_valid, st_valid};

  int unknown_at [Controls];
  int high_at [Controls];
  int cycle;

  // Run one clk cycle and check the valids
  task automatic tick(input logic watch);
    #(HalfPeriod) clk = 1'b1;
    #(HalfPeriod) clk = 1'b0;
    cycle++;
    for (int index = 0; index < Controls; index++) begin
      if (watch && $isunknown(controls[index]) && unknown_at[index] < 0) begin
        unknown_at[index] = cycle;
      end
      if (watch && controls[index] === 1'b1 && high_at[index] < 0) begin
        high_at[index] = cycle;
      end
    end
  endtask

  initial begin
    int passed;
    int failed;

    passed = 0;
    failed = 0;
    cycle = 0;
    for (int index = 0; index < Controls; index++) begin
      unknown_at[index] = -1;
      high_at[index] = -1;
    end

    // Power up from unknown state with the reset low, then idle
    clk = 1'b0;
    rst_n = 1'b0;
    $display("xsim_tb: vpu_pair, reset low for %0d cycles", ResetCycles);
    repeat (ResetCycles) tick(1'b0);
    rst_n = 1'b1;
    $display("xsim_tb: watching %0d valid outputs for %0d cycles from cycle %0d", Controls, WatchCycles, cycle);
    repeat (WatchCycles) tick(1'b1);

    for (int index = 0; index < Controls; index++) begin
      if (unknown_at[index] < 0 && high_at[index] < 0) begin
        passed++;
        $display("xsim_tb: pass  %s known and 0 while idle after reset", names[index]);
      end else begin
        failed++;
        $display("xsim_tb: FAIL  %s known and 0 while idle after reset (first unknown at cycle %0d, first high at %0d)",
                 names[index], unknown_at[index], high_at[index]);
      end
    end
    $display("xsim_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
