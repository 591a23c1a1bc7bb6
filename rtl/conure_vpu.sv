// Conure-VPU top level

module conure_vpu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         iss_valid,
  output logic         iss_ready,
  input  logic         iss_thread,
  input  logic [63:0]  iss_instr,
  input  logic [31:0]  iss_scalar,
  output logic         res_valid,
  input  logic         res_ready,
  output logic         res_thread,
  output logic [31:0]  res_data,
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [25:0]  fill_req_addr,
  output logic [3:0]   fill_req_tag,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [3:0]   fill_tag,
  input  logic [511:0] fill_data,
  output logic         store_valid,
  input  logic         store_ready,
  output logic [25:0]  store_addr,
  output logic [511:0] store_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [47:0]  ring_in_frame,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [47:0]  ring_out_frame,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 39:32 feed the top's own chains, which the layout stitches
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out,
  output logic         scan_mark
);

  // Gate the five domain clocks
  logic [4:0] phase;
  logic       test_mode_sync;
  logic       pair_clk0;
  logic       pair_clk1;
  logic       pair_clk2;
  logic       pair_clk3;
  logic       clk_top;

  vpu_phase_gen u_phase_gen (
    .clk            (clk),
    .test_mode      (test_mode),
    .test_mode_sync (test_mode_sync),
    .phase          (phase)
  );

  vpu_clock_gate u_root_gate0 (
    .clk_in      (clk),
    .enable      (phase[0]),
    .test_enable (1'b0),
    .clk_out     (pair_clk0)
  );

  vpu_clock_gate u_root_gate1 (
    .clk_in      (clk),
    .enable      (phase[1]),
    .test_enable (1'b0),
    .clk_out     (pair_clk1)
  );

  vpu_clock_gate u_root_gate2 (
    .clk_in      (clk),
    .enable      (phase[2]),
    .test_enable (1'b0),
    .clk_out     (pair_clk2)
  );

  vpu_clock_gate u_root_gate3 (
    .clk_in      (clk),
    .enable      (phase[3]),
    .test_enable (1'b0),
    .clk_out     (pair_clk3)
  );

  vpu_clock_gate u_root_gate4 (
    .clk_in      (clk),
    .enable      (phase[4]),
    .test_enable (1'b0),
    .clk_out     (clk_top)
  );

  // Select the ring domain clock
  logic ring_domain_clk;

  vpu_clock_mux u_ring_clk_mux (
    .select  (test_mode),
    .clk0    (ring_clk),
    .clk1    (clk_top),
    .clk_out (ring_domain_clk)
  );

  // Register scan enable and mark the phase
  logic        scan_enable;
  logic [31:0] pair_scan_out;
  logic [7:0]  top_chain_out;

  always_ff @(posedge clk_top) begin
    scan_enable <= scan_en;
  end

  always_ff @(posedge clk_top) begin
    scan_mark <= test_mode_sync && !scan_mark;
  end

  // Show chains in test mode only; the top's own ends stay tied off until
  // the layout stitches them
  assign top_chain_out = 8'h00;
  assign scan_out = {top_chain_out, pair_scan_out} & {40{test_mode}};

  // Synchronize and stretch resets
  logic core_rst_n;
  logic ring_rst_core_n;
  logic both_rst;
  logic ring_rst_ring_n;
  logic core_rst_ring_n;

  vpu_reset_ctrl u_reset (
    .clk             (clk_top),
    .ring_clk        (ring_domain_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .core_rst_n      (core_rst_n),
    .ring_rst_core_n (ring_rst_core_n),
    .both_rst        (both_rst),
    .ring_rst_ring_n (ring_rst_ring_n),
    .core_rst_ring_n (core_rst_ring_n)
  );

  // Queue instructions
  logic [1:0]  q_valid;
  logic [63:0] q_instr0;
  logic [31:0] q_scalar0;
  logic [63:0] q_instr1;
  logic [31:0] q_scalar1;
  logic [1:0]  q_pop;

  vpu_issue u_issue (
    .clk         (clk_top),
    .rst_n       (core_rst_n),
    .test_enable (scan_enable),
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

  // Expand into micro-ops
  logic [1:0]   thread_enable;
  logic         uop_valid;
  logic [5:0]   uop_op;
  logic [1:0]   uop_fmt;
  logic         uop_thread;
  logic [4:0]   uop_rd;
  logic [4:0]   uop_ra;
  logic [4:0]   uop_rb;
  logic [4:0]   uop_rc;
  logic [2:0]   uop_sel_a;
  logic [2:0]   uop_sel_b;
  logic [2:0]   uop_sel_c;
  logic [7:0]   uop_mask;
  logic         uop_wen;
  logic [15:0]  uop_imm;
  logic [31:0]  uop_scalar;
  logic [1:0]   cmd_valid;
  logic [1:0]   cmd_write;
  logic [1:0]   cmd_stream;
  logic [1:0]   cmd_rmw;
  logic [5:0]   cmd_index0;
  logic [5:0]   cmd_index1;
  logic [7:0]   cmd_lanes0;
  logic [7:0]   cmd_lanes1;
  logic [1:0]   spad_starved;
  logic         cmp_valid;
  logic [7:0]   cmp_bits;
  logic         res_issue_valid;
  logic [1:0]   res_issue_kind;
  logic         res_issue_thread;
  logic [7:0]   res_issue_data;
  logic         res_credit;
  logic         tload_valid;
  logic         tload_thread;
  logic [25:0]  tload_line;
  logic [6:0]   tload_row;
  logic [6:0]   tload_count;
  logic         tload_ready;
  logic         tstore_valid;
  logic         tstore_thread;
  logic [25:0]  tstore_line;
  logic [6:0]   tstore_row;
  logic [6:0]   tstore_count;
  logic         tstore_ready;
  logic         load_meet;
  logic         store_meet;
  logic [1:0]   load_pending;
  logic [1:0]   store_pending;
  logic [1:0]   thread_busy;
  logic         fma_issue;
  logic [1:0]   illegal;

  vpu_sequencer u_seq (
    .clk              (clk_top),
    .rst_n            (core_rst_n),
    .test_enable      (scan_enable),
    .q_valid          (q_valid),
    .q_instr0         (q_instr0),
    .q_scalar0        (q_scalar0),
    .q_instr1         (q_instr1),
    .q_scalar1        (q_scalar1),
    .q_pop            (q_pop),
    .thread_enable    (thread_enable),
    .uop_valid        (uop_valid),
    .uop_op           (uop_op),
    .uop_fmt          (uop_fmt),
    .uop_thread       (uop_thread),
    .uop_rd           (uop_rd),
    .uop_ra           (uop_ra),
    .uop_rb           (uop_rb),
    .uop_rc           (uop_rc),
    .uop_sel_a        (uop_sel_a),
    .uop_sel_b        (uop_sel_b),
    .uop_sel_c        (uop_sel_c),
    .uop_mask         (uop_mask),
    .uop_wen          (uop_wen),
    .uop_imm          (uop_imm),
    .uop_scalar       (uop_scalar),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write),
    .cmd_stream       (cmd_stream),
    .cmd_rmw          (cmd_rmw),
    .cmd_index0       (cmd_index0),
    .cmd_index1       (cmd_index1),
    .cmd_lanes0       (cmd_lanes0),
    .cmd_lanes1       (cmd_lanes1),
    .spad_starved     (spad_starved),
    .cmp_valid        (cmp_valid),
    .cmp_bits         (cmp_bits),
    .res_issue_valid  (res_issue_valid),
    .res_issue_kind   (res_issue_kind),
    .res_issue_thread (res_issue_thread),
    .res_issue_data   (res_issue_data),
    .res_credit       (res_credit),
    .tload_valid      (tload_valid),
    .tload_thread     (tload_thread),
    .tload_line       (tload_line),
    .tload_row        (tload_row),
    .tload_count      (tload_count),
    .tload_ready      (tload_ready),
    .tstore_valid     (tstore_valid),
    .tstore_thread    (tstore_thread),
    .tstore_line      (tstore_line),
    .tstore_row       (tstore_row),
    .tstore_count     (tstore_count),
    .tstore_ready     (tstore_ready),
    .load_pending     (load_pending),
    .store_pending    (store_pending),
    .load_meet        (load_meet),
    .store_meet       (store_meet),
    .thread_busy      (thread_busy),
    .fma_issue        (fma_issue),
    .illegal          (illegal)
  );

  // Arbitrate the scratchpad
  logic         st_valid;
  logic [255:0] st_data;
  logic         row_valid;
  logic [255:0] row_data;
  logic         lwr_valid;
  logic [6:0]   lwr_row;
  logic [255:0] lwr_data;
  logic         lwr_grant;
  logic         srd_valid;
  logic [6:0]   srd_row;
  logic         srd_grant;
  logic         srd_data_valid;
  logic [255:0] srd_data;

  vpu_scratchpad u_spad (
    .clk            (clk_top),
    .rst_n          (core_rst_n),
    .test_enable    (scan_enable),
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

  // Move lines
  logic load_busy;
  logic store_busy;

  vpu_load_engine u_load (
    .clk            (clk_top),
    .rst_n          (core_rst_n),
    .both_rst       (both_rst),
    .test_enable    (scan_enable),
    .tload_valid    (tload_valid),
    .tload_thread   (tload_thread),
    .tload_line     (tload_line),
    .tload_row      (tload_row),
    .tload_count    (tload_count),
    .tload_ready    (tload_ready),
    .load_pending   (load_pending),
    .load_busy      (load_busy),
    .check_thread   (tstore_thread),
    .check_meet     (load_meet),
    .fill_req_valid (fill_req_valid),
    .fill_req_addr  (fill_req_addr),
    .fill_req_tag   (fill_req_tag),
    .fill_req_ready (fill_req_ready),
    .fill_valid     (fill_valid),
    .fill_tag       (fill_tag),
    .fill_data      (fill_data),
    .fill_ready     (fill_ready),
    .lwr_valid      (lwr_valid),
    .lwr_row        (lwr_row),
    .lwr_data       (lwr_data),
    .lwr_grant      (lwr_grant)
  );

  vpu_store_engine u_store (
    .clk            (clk_top),
    .rst_n          (core_rst_n),
    .test_enable    (scan_enable),
    .tstore_valid   (tstore_valid),
    .tstore_thread  (tstore_thread),
    .tstore_line    (tstore_line),
    .tstore_row     (tstore_row),
    .tstore_count   (tstore_count),
    .tstore_ready   (tstore_ready),
    .store_pending  (store_pending),
    .store_busy     (store_busy),
    .check_thread   (tload_thread),
    .check_line     (tload_row[6:1]),
    .check_addr     (tload_line),
    .check_count    (tload_count),
    .check_meet     (store_meet),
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

  // Reduce and return results
  logic        red_valid;
  logic [31:0] red_data0;
  logic [31:0] red_data1;
  logic [31:0] red_data2;
  logic [31:0] red_data3;

  vpu_reduce u_reduce (
    .clk              (clk_top),
    .rst_n            (core_rst_n),
    .test_enable      (scan_enable),
    .res_issue_valid  (res_issue_valid),
    .res_issue_kind   (res_issue_kind),
    .res_issue_thread (res_issue_thread),
    .res_issue_data   (res_issue_data),
    .red_valid        (red_valid),
    .red_data0        (red_data0),
    .red_data1        (red_data1),
    .red_data2        (red_data2),
    .red_data3        (red_data3),
    .res_valid        (res_valid),
    .res_thread       (res_thread),
    .res_data         (res_data),
    .res_ready        (res_ready),
    .res_credit       (res_credit)
  );

  // Serve the register ring
  logic        reg_req_valid;
  logic        reg_req_write;
  logic [3:0]  reg_req_reg;
  logic [31:0] reg_req_data;
  logic        reg_resp_valid;
  logic        reg_resp_err;
  logic [31:0] reg_resp_data;

  vpu_ring_node u_ring (
    .ring_clk        (ring_domain_clk),
    .ring_rst_n      (ring_rst_ring_n),
    .core_rst_ring_n (core_rst_ring_n),
    .clk             (clk_top),
    .core_rst_n      (core_rst_n),
    .ring_rst_core_n (ring_rst_core_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_frame   (ring_in_frame),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_frame  (ring_out_frame),
    .req_valid       (reg_req_valid),
    .req_write       (reg_req_write),
    .req_reg         (reg_req_reg),
    .req_data        (reg_req_data),
    .resp_valid      (reg_resp_valid),
    .resp_err        (reg_resp_err),
    .resp_data       (reg_resp_data)
  );

  vpu_core_regs u_regs (
    .clk           (clk_top),
    .rst_n         (core_rst_n),
    .test_enable   (scan_enable),
    .req_valid     (reg_req_valid),
    .req_write     (reg_req_write),
    .req_reg       (reg_req_reg),
    .req_data      (reg_req_data),
    .resp_valid    (reg_resp_valid),
    .resp_err      (reg_resp_err),
    .resp_data     (reg_resp_data),
    .thread_enable (thread_enable),
    .thread_busy   (thread_busy),
    .load_busy     (load_busy),
    .store_busy    (store_busy),
    .fma_issue     (fma_issue),
    .illegal       (illegal)
  );

  // Lane pairs in lockstep; pair 0 gives the valid flags for all four, so
  // the other pairs' valid outputs are left open
  /* verilator lint_off PINCONNECTEMPTY */
  vpu_pair u_pair0 (
    .clk        (pair_clk0),
    .rst_n      (core_rst_n),
    .uop_valid  (uop_valid),
    .uop_op     (uop_op),
    .uop_fmt    (uop_fmt),
    .uop_thread (uop_thread),
    .uop_rd     (uop_rd),
    .uop_ra     (uop_ra),
    .uop_rb     (uop_rb),
    .uop_rc     (uop_rc),
    .uop_sel_a  (uop_sel_a),
    .uop_sel_b  (uop_sel_b),
    .uop_sel_c  (uop_sel_c),
    .uop_mask   (uop_mask[1:0]),
    .uop_wen    (uop_wen),
    .uop_imm    (uop_imm),
    .uop_scalar (uop_scalar),
    .row_valid  (row_valid),
    .row_data   (row_data[63:0]),
    .st_valid   (st_valid),
    .st_data    (st_data[63:0]),
    .red_valid  (red_valid),
    .red_data   (red_data0),
    .cmp_valid  (cmp_valid),
    .cmp_bits   (cmp_bits[1:0]),
    .scan_en    (scan_enable),
    .scan_in    (scan_in[7:0]),
    .scan_out   (pair_scan_out[7:0])
  );

  vpu_pair u_pair1 (
    .clk        (pair_clk1),
    .rst_n      (core_rst_n),
    .uop_valid  (uop_valid),
    .uop_op     (uop_op),
    .uop_fmt    (uop_fmt),
    .uop_thread (uop_thread),
    .uop_rd     (uop_rd),
    .uop_ra     (uop_ra),
    .uop_rb     (uop_rb),
    .uop_rc     (uop_rc),
    .uop_sel_a  (uop_sel_a),
    .uop_sel_b  (uop_sel_b),
    .uop_sel_c  (uop_sel_c),
    .uop_mask   (uop_mask[3:2]),
    .uop_wen    (uop_wen),
    .uop_imm    (uop_imm),
    .uop_scalar (uop_scalar),
    .row_valid  (row_valid),
    .row_data   (row_data[127:64]),
    .st_valid   (),
    .st_data    (st_data[127:64]),
    .red_valid  (),
    .red_data   (red_data1),
    .cmp_valid  (),
    .cmp_bits   (cmp_bits[3:2]),
    .scan_en    (scan_enable),
    .scan_in    (scan_in[15:8]),
    .scan_out   (pair_scan_out[15:8])
  );

  vpu_pair u_pair2 (
    .clk        (pair_clk2),
    .rst_n      (core_rst_n),
    .uop_valid  (uop_valid),
    .uop_op     (uop_op),
    .uop_fmt    (uop_fmt),
    .uop_thread (uop_thread),
    .uop_rd     (uop_rd),
    .uop_ra     (uop_ra),
    .uop_rb     (uop_rb),
    .uop_rc     (uop_rc),
    .uop_sel_a  (uop_sel_a),
    .uop_sel_b  (uop_sel_b),
    .uop_sel_c  (uop_sel_c),
    .uop_mask   (uop_mask[5:4]),
    .uop_wen    (uop_wen),
    .uop_imm    (uop_imm),
    .uop_scalar (uop_scalar),
    .row_valid  (row_valid),
    .row_data   (row_data[191:128]),
    .st_valid   (),
    .st_data    (st_data[191:128]),
    .red_valid  (),
    .red_data   (red_data2),
    .cmp_valid  (),
    .cmp_bits   (cmp_bits[5:4]),
    .scan_en    (scan_enable),
    .scan_in    (scan_in[23:16]),
    .scan_out   (pair_scan_out[23:16])
  );

  vpu_pair u_pair3 (
    .clk        (pair_clk3),
    .rst_n      (core_rst_n),
    .uop_valid  (uop_valid),
    .uop_op     (uop_op),
    .uop_fmt    (uop_fmt),
    .uop_thread (uop_thread),
    .uop_rd     (uop_rd),
    .uop_ra     (uop_ra),
    .uop_rb     (uop_rb),
    .uop_rc     (uop_rc),
    .uop_sel_a  (uop_sel_a),
    .uop_sel_b  (uop_sel_b),
    .uop_sel_c  (uop_sel_c),
    .uop_mask   (uop_mask[7:6]),
    .uop_wen    (uop_wen),
    .uop_imm    (uop_imm),
    .uop_scalar (uop_scalar),
    .row_valid  (row_valid),
    .row_data   (row_data[255:192]),
    .st_valid   (),
    .st_data    (st_data[255:192]),
    .red_valid  (),
    .red_data   (red_data3),
    .cmp_valid  (),
    .cmp_bits   (cmp_bits[7:6]),
    .scan_en    (scan_enable),
    .scan_in    (scan_in[31:24]),
    .scan_out   (pair_scan_out[31:24])
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
