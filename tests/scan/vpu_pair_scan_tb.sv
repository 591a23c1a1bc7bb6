// Lane-pair scan shift bench
`timescale 1ps/1ps

module vpu_pair_scan_tb;

  localparam int HalfPeriod = 588;
  localparam int MaxCycles = 16384;
  localparam int DataWidth = 156;
  localparam int StartCycle = 10;

  // Stimulus rows and samples
  logic [9:0] control_rows [MaxCycles];
  logic [DataWidth-1:0] data_rows [MaxCycles];
  logic [7:0] samples [MaxCycles];

  logic base_clk;
  logic clk_enable;
  logic clk;
  logic scan_en;
  logic [7:0] scan_in;
  logic [DataWidth-1:0] data;

  logic cmp_valid;
  logic red_valid;
  logic st_valid;
  logic [1:0] cmp_bits;
  logic [31:0] red_data;
  logic [7:0] scan_out;
  logic [63:0] st_data;

  logic row_valid;
  logic rst_n;
  logic uop_thread;
  logic uop_valid;
  logic uop_wen;
  logic [63:0] row_data;
  logic [1:0] uop_fmt;
  logic [15:0] uop_imm;
  logic [1:0] uop_mask;
  logic [5:0] uop_op;
  logic [4:0] uop_ra;
  logic [4:0] uop_rb;
  logic [4:0] uop_rc;
  logic [4:0] uop_rd;
  logic [31:0] uop_scalar;
  logic [2:0] uop_sel_a;
  logic [2:0] uop_sel_b;
  logic [2:0] uop_sel_c;

  assign {row_data, row_valid, rst_n, uop_fmt, uop_imm, uop_mask, uop_op, uop_ra, uop_rb, uop_rc, uop_rd,
          uop_scalar, uop_sel_a, uop_sel_b, uop_sel_c, uop_thread, uop_valid, uop_wen} = data;

  // The root gate passes one base clock pulse in five
  assign clk = base_clk & clk_enable;

  vpu_pair dut (
    .clk        (clk),
    .cmp_valid  (cmp_valid),
    .red_valid  (red_valid),
    .row_valid  (row_valid),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .st_valid   (st_valid),
    .uop_thread (uop_thread),
    .uop_valid  (uop_valid),
    .uop_wen    (uop_wen),
    .cmp_bits   (cmp_bits),
    .red_data   (red_data),
    .row_data   (row_data),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .st_data    (st_data),
    .uop_fmt    (uop_fmt),
    .uop_imm    (uop_imm),
    .uop_mask   (uop_mask),
    .uop_op     (uop_op),
    .uop_ra     (uop_ra),
    .uop_rb     (uop_rb),
    .uop_rc     (uop_rc),
    .uop_rd     (uop_rd),
    .uop_scalar (uop_scalar),
    .uop_sel_a  (uop_sel_a),
    .uop_sel_b  (uop_sel_b),
    .uop_sel_c  (uop_sel_c)
  );

  // Apply one row before its rising edge
  task automatic apply(input int cycle);
    int row;
    row = cycle - StartCycle;
    if (row >= 0) begin
      {clk_enable, scan_en, scan_in} = control_rows[row];
      data = data_rows[row];
    end else begin
      // Shift twice first, so that the enable register holds scan_en
      clk_enable = row % 5 == 0;
      scan_en = 1'b1;
      scan_in = '0;
      data = '0;
    end
  endtask

  initial begin
    string control_file;
    string data_file;
    string sample_file;
    int cycles;

    if (!$value$plusargs("control=%s", control_file) || !$value$plusargs("data=%s", data_file) ||
        !$value$plusargs("samples=%s", sample_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_tb: give +control, +data, +samples and +cycles");
    end
    if (cycles > MaxCycles - StartCycle) begin
      $fatal(1, "scan_tb: %0d cycles, at most %0d", cycles, MaxCycles - StartCycle);
    end
    $readmemb(control_file, control_rows);
    $readmemh(data_file, data_rows);
    $display("scan_tb: vpu_pair, %0d cycles, functional inputs %0d bits", cycles, DataWidth);

    // Play the rows and sample after each rising edge
    base_clk = 1'b0;
    apply(0);
    for (int cycle = 0; cycle < cycles + StartCycle; cycle++) begin
      #(HalfPeriod) base_clk = 1'b1;
      #(HalfPeriod) base_clk = 1'b0;
      if (cycle >= StartCycle) begin
        samples[cycle - StartCycle] = scan_out;
      end
      apply(cycle + 1);
      if (cycle % 2000 == 0) begin
        $display("scan_tb: cycle %0d of %0d", cycle, cycles + StartCycle);
      end
    end
    $writememb(sample_file, samples, 0, cycles - 1);
    $display("scan_tb: wrote %0d samples to %s", cycles, sample_file);
    $finish;
  end

endmodule
