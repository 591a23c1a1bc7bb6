// Power-up reset test of the top

`timescale 1ns / 1ps

module conure_vpu_powerup_tb;

  conure_vpu_tb bench ();

  string  start;
  int     trace;
  bit     released = 1'b0;
  bit     ring_released = 1'b0;
  longint since_release = 0;
  int     trace_lines = 0;
  int     shifts = 0;
  string  last_core = "";
  string  last_ring = "";

  // Set the start state
  // A random start leaves every register as the simulator drew it. The scan start also sets the
  // scan-enable registers of all five domains. The worst start adds the state that delays the
  // top's first clock edge longest and hides the reset: the phase generator rotating out of test
  // mode away from the top's phase, and the reset synchronizers and stretcher released.
  initial begin
    if (!$value$plusargs("start=%s", start)) begin
      start = "random";
    end
    if (start == "scan" || start == "worst") begin
      bench.dut.scan_enable = 1'b1;
      bench.dut.u_pair0.scan_en_q = 1'b1;
      bench.dut.u_pair1.scan_en_q = 1'b1;
      bench.dut.u_pair2.scan_en_q = 1'b1;
      bench.dut.u_pair3.scan_en_q = 1'b1;
    end
    if (start == "worst") begin
      bench.dut.u_phase_gen.u_test_sync.stage = 2'b11;
      bench.dut.u_phase_gen.phase = 5'b00001;
      bench.dut.u_reset.u_core_sync.stage = 2'b11;
      bench.dut.u_reset.u_ring_core_sync.stage = 2'b11;
      bench.dut.u_reset.u_ring_sync.stage = 2'b11;
      bench.dut.u_reset.u_core_ring_sync.stage = 2'b11;
      bench.dut.u_reset.stretch = 6'd63;
      bench.dut.u_reset.core_rst_n = 1'b1;
      bench.dut.u_pair0.reset_n_q = 1'b1;
      bench.dut.u_pair1.reset_n_q = 1'b1;
      bench.dut.u_pair2.reset_n_q = 1'b1;
      bench.dut.u_pair3.reset_n_q = 1'b1;
    end
    $display("powerup: start %s, scan enable %b, pair scan enables %b%b%b%b", start, bench.dut.scan_enable,
             bench.dut.u_pair3.scan_en_q, bench.dut.u_pair2.scan_en_q, bench.dut.u_pair1.scan_en_q,
             bench.dut.u_pair0.scan_en_q);
  end

  // Shift the chained registers of the reset path
  // In the netlist a chained flop takes its scan input instead of its D at an edge where the
  // scan-enable register of its domain is set, so the reset does not reach it at that edge. The
  // RTL has no chains, so these registers are loaded right after such an edge: with the released
  // state in the worst start, and with random values otherwise. Every other register is random at
  // that time anyway and is reset later.
  function automatic logic [31:0] shifted(input logic [31:0] released_value);
    return start == "worst" ? released_value : $urandom;
  endfunction

  always @(posedge bench.dut.clk_top) begin
    if (bench.dut.scan_enable === 1'b1) begin
      #0.01;
      shifts++;
      bench.dut.u_reset.u_core_sync.stage = 2'(shifted(3));
      bench.dut.u_reset.u_ring_core_sync.stage = 2'(shifted(3));
      bench.dut.u_reset.stretch = 6'(shifted(63));
      bench.dut.u_reset.core_rst_n = 1'(shifted(1));
    end
  end

  always @(posedge bench.dut.ring_domain_clk) begin
    if (bench.dut.scan_enable === 1'b1) begin
      #0.01;
      shifts++;
      bench.dut.u_reset.u_ring_sync.stage = 2'(shifted(3));
      bench.dut.u_reset.u_core_ring_sync.stage = 2'(shifted(3));
    end
  end

  always @(posedge bench.dut.pair_clk0) begin
    if (bench.dut.u_pair0.scan_en_q === 1'b1) begin
      #0.01;
      bench.dut.u_pair0.reset_n_q = 1'(shifted(1));
    end
  end

  always @(posedge bench.dut.pair_clk1) begin
    if (bench.dut.u_pair1.scan_en_q === 1'b1) begin
      #0.01;
      bench.dut.u_pair1.reset_n_q = 1'(shifted(1));
    end
  end

  always @(posedge bench.dut.pair_clk2) begin
    if (bench.dut.u_pair2.scan_en_q === 1'b1) begin
      #0.01;
      bench.dut.u_pair2.reset_n_q = 1'(shifted(1));
    end
  end

  always @(posedge bench.dut.pair_clk3) begin
    if (bench.dut.u_pair3.scan_en_q === 1'b1) begin
      #0.01;
      bench.dut.u_pair3.reset_n_q = 1'(shifted(1));
    end
  end

  // Trace the outputs once each reset has been released
  // A line is written whenever a value changes. The core's outputs count from the rise of rst_n
  // and the ring's from the rise of ring_rst_n, and a data bus counts only while its valid is set.
  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) begin
      path = "powerup_trace.txt";
    end
    trace = $fopen(path, "w");
  end

  always @(posedge bench.clk) begin
    string core;
    string ring;
    released = released || bench.rst_n === 1'b1;
    ring_released = ring_released || bench.ring_rst_n === 1'b1;
    if (released) begin
      core = $sformatf("iss_ready %b res %b %h fill_req %b %h fill_ready %b store %b %h %h scan %h %b",
                       bench.iss_ready, bench.res_valid,
                       bench.res_valid ? {bench.res_thread, bench.res_data} : 33'h0,
                       bench.fill_req_valid, bench.fill_req_valid ? {bench.fill_req_addr, bench.fill_req_tag} : 30'h0,
                       bench.fill_ready, bench.store_valid, bench.store_valid ? bench.store_addr : 26'h0,
                       bench.store_valid ? bench.store_data : 512'h0, bench.scan_out, bench.scan_mark);
      ring = !ring_released ? "" : $sformatf("ring_in_ready %b ring_out %b %h", bench.ring_in_ready,
                                            bench.ring_out_valid, bench.ring_out_valid ? bench.ring_out_frame : 48'h0);
      if (core != last_core || ring != last_ring) begin
        $fdisplay(trace, "%0d %s %s", since_release, core, ring);
        trace_lines++;
      end
      last_core = core;
      last_ring = ring;
      since_release++;
    end
  end

  final begin
    $display("powerup: %0d trace lines over %0d cycles, %0d shifted edges in the reset path", trace_lines,
             since_release, shifts);
    $fclose(trace);
  end

endmodule
