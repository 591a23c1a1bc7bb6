// Top-level scan shift bench
`timescale 1ps/1ps

module conure_vpu_scan_tb;

  localparam int HalfPeriod = 588;
  localparam int RingHalfPeriod = 10000;
  localparam int MaxCycles = 16384;
  localparam int DataWidth = 670;
  localparam int FunctionalCycles = 8;
  localparam int MarkSearch = 40;

  // Stimulus rows and samples
  logic [41:0] control_rows [MaxCycles];
  logic [DataWidth-1:0] data_rows [MaxCycles];
  logic [40:0] samples [MaxCycles];

  logic clk;
  logic ring_clk;
  logic test_mode;
  logic scan_en;
  logic unused_enable;
  logic [39:0] scan_in;
  logic [DataWidth-1:0] data;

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

  logic fill_req_ready;
  logic fill_valid;
  logic iss_thread;
  logic iss_valid;
  logic res_ready;
  logic ring_in_valid;
  logic ring_out_ready;
  logic ring_rst_n;
  logic rst_n;
  logic store_ready;
  logic [511:0] fill_data;
  logic [3:0] fill_tag;
  logic [63:0] iss_instr;
  logic [31:0] iss_scalar;
  logic [47:0] ring_in_frame;

  assign {fill_data, fill_req_ready, fill_tag, fill_valid, iss_instr, iss_scalar, iss_thread, iss_valid, res_ready,
          ring_in_frame, ring_in_valid, ring_out_ready, ring_rst_n, rst_n, store_ready} = data;

  conure_vpu dut (
    .clk            (clk),
    .fill_ready     (fill_ready),
    .fill_req_ready (fill_req_ready),
    .fill_req_valid (fill_req_valid),
    .fill_valid     (fill_valid),
    .iss_ready      (iss_ready),
    .iss_thread     (iss_thread),
    .iss_valid      (iss_valid),
    .res_ready      (res_ready),
    .res_thread     (res_thread),
    .res_valid      (res_valid),
    .ring_clk       (ring_clk),
    .ring_in_ready  (ring_in_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_valid (ring_out_valid),
    .ring_rst_n     (ring_rst_n),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_mark      (scan_mark),
    .store_ready    (store_ready),
    .store_valid    (store_valid),
    .test_mode      (test_mode),
    .fill_data      (fill_data),
    .fill_req_addr  (fill_req_addr),
    .fill_req_tag   (fill_req_tag),
    .fill_tag       (fill_tag),
    .iss_instr      (iss_instr),
    .iss_scalar     (iss_scalar),
    .res_data       (res_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_frame (ring_out_frame),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .store_addr     (store_addr),
    .store_data     (store_data)
  );

  initial begin
    ring_clk = 1'b0;
    forever #(RingHalfPeriod) ring_clk = !ring_clk;
  end

  // Run one clk cycle
  task automatic tick();
    #(HalfPeriod) clk = 1'b1;
    #(HalfPeriod) clk = 1'b0;
  endtask

  initial begin
    string control_file;
    string data_file;
    string sample_file;
    int cycles;
    int mark_edge;
    logic last_mark;

    if (!$value$plusargs("control=%s", control_file) || !$value$plusargs("data=%s", data_file) ||
        !$value$plusargs("samples=%s", sample_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_tb: give +control, +data, +samples and +cycles");
    end
    if (cycles > MaxCycles) begin
      $fatal(1, "scan_tb: %0d cycles, at most %0d", cycles, MaxCycles);
    end
    $readmemb(control_file, control_rows);
    $readmemh(data_file, data_rows);
    $display("scan_tb: conure_vpu, %0d cycles, functional inputs %0d bits", cycles, DataWidth);

    // Clear scan_mark in functional mode
    clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    data = '1;
    for (int cycle = 0; cycle < FunctionalCycles; cycle++) begin
      tick();
    end
    test_mode = 1'b1;

    // Find the top's phase from scan_mark
    mark_edge = -1;
    last_mark = scan_mark;
    for (int cycle = 0; cycle < MarkSearch && mark_edge < 0; cycle++) begin
      tick();
      if (scan_mark !== last_mark && scan_mark !== 1'bx && last_mark !== 1'bx) begin
        mark_edge = cycle;
      end
      last_mark = scan_mark;
    end
    if (mark_edge < 0) begin
      $display("scan_tb: scan_mark did not toggle within %0d cycles of test_mode", MarkSearch);
      $writememb(sample_file, samples, 0, 0);
      $finish;
    end
    $display("scan_tb: scan_mark toggled %0d cycles after test_mode rose", mark_edge + 1);

    // Play the rows from the top's next edge, four cycles on
    for (int cycle = 0; cycle < 4; cycle++) begin
      tick();
    end
    {unused_enable, scan_en, scan_in} = control_rows[0];
    data = data_rows[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      tick();
      samples[cycle] = {scan_mark, scan_out};
      if (cycle + 1 < cycles) begin
        {unused_enable, scan_en, scan_in} = control_rows[cycle + 1];
        data = data_rows[cycle + 1];
      end
      if (cycle % 2000 == 0) begin
        $display("scan_tb: cycle %0d of %0d", cycle, cycles);
      end
    end
    $writememb(sample_file, samples, 0, cycles - 1);
    $display("scan_tb: wrote %0d samples to %s", cycles, sample_file);
    $finish;
  end

endmodule
