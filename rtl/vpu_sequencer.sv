// Micro-op sequencer

module vpu_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [1:0]  q_valid,
  input  logic [63:0] q_instr0,
  input  logic [31:0] q_scalar0,
  input  logic [63:0] q_instr1,
  input  logic [31:0] q_scalar1,
  output logic [1:0]  q_pop,
  input  logic [1:0]  thread_enable,
  output logic        uop_valid,
  output logic [5:0]  uop_op,
  output logic [1:0]  uop_fmt,
  output logic        uop_thread,
  output logic [4:0]  uop_rd,
  output logic [4:0]  uop_ra,
  output logic [4:0]  uop_rb,
  output logic [4:0]  uop_rc,
  output logic [2:0]  uop_sel_a,
  output logic [2:0]  uop_sel_b,
  output logic [2:0]  uop_sel_c,
  output logic [7:0]  uop_mask,
  output logic        uop_wen,
  output logic [15:0] uop_imm,
  output logic [31:0] uop_scalar,
  output logic [1:0]  cmd_valid,
  output logic [1:0]  cmd_write,
  output logic [1:0]  cmd_stream,
  output logic [1:0]  cmd_rmw,
  output logic [5:0]  cmd_index0,
  output logic [5:0]  cmd_index1,
  output logic [7:0]  cmd_lanes0,
  output logic [7:0]  cmd_lanes1,
  input  logic [1:0]  spad_starved,
  input  logic        cmp_valid,
  input  logic [7:0]  cmp_bits,
  output logic        res_issue_valid,
  output logic [1:0]  res_issue_kind,
  output logic        res_issue_thread,
  output logic [7:0]  res_issue_data,
  input  logic        res_credit,
  output logic        tload_valid,
  output logic        tload_thread,
  output logic [25:0] tload_line,
  output logic [6:0]  tload_row,
  output logic [6:0]  tload_count,
  input  logic        tload_ready,
  output logic        tstore_valid,
  output logic        tstore_thread,
  output logic [25:0] tstore_line,
  output logic [6:0]  tstore_row,
  output logic [6:0]  tstore_count,
  input  logic        tstore_ready,
  input  logic [1:0]  load_pending,
  input  logic [1:0]  store_pending,
  input  logic        load_meet,
  input  logic        store_meet,
  output logic [1:0]  thread_busy,
  output logic        fma_issue,
  output logic [1:0]  illegal
);

  function automatic logic [2:0] bypass(input logic [1:0] due);
    bypass = due[1] ? 3'd1 : (due[0] ? 3'd2 : 3'd0);
  endfunction

  // Decode each thread into its next micro-op
  logic [1:0]       next_valid;
  logic [1:0]       next_uop;
  logic [1:0]       next_maskop;
  logic [1:0]       next_mrd;
  logic [1:0]       next_tload;
  logic [1:0]       next_tstore;
  logic [1:0][5:0]  next_op;
  logic [1:0][1:0]  next_fmt;
  logic [1:0][4:0]  next_rd;
  logic [1:0][4:0]  next_ra;
  logic [1:0][4:0]  next_rb;
  logic [1:0][4:0]  next_rc;
  logic [1:0]       next_use_a;
  logic [1:0]       next_use_b;
  logic [1:0]       next_use_c;
  logic [1:0][2:0]  next_fixed_a;
  logic [1:0][2:0]  next_fixed_b;
  logic [1:0][2:0]  next_fixed_c;
  logic [1:0]       next_wen;
  logic [1:0][2:0]  next_depth;
  logic [1:0][15:0] next_imm;
  logic [1:0][31:0] next_scalar;
  logic [1:0]       next_pred;
  logic [1:0][7:0]  next_pm;
  logic [1:0]       next_stream;
  logic [1:0][6:0]  next_row;
  logic [1:0][6:0]  next_count;
  logic [1:0]       next_vst;
  logic [1:0]       next_cmp;
  logic [1:0]       next_result;
  logic [1:0][1:0]  next_kind;
  logic [1:0]       next_fma;
  logic [1:0][7:0]  next_ma;
  logic [1:0][7:0]  next_mb;
  logic [1:0][7:0]  next_md;
  logic [1:0][5:0]  next_due_a;
  logic [1:0][5:0]  next_due_b;
  logic [1:0][5:0]  next_due_c;
  logic [1:0][5:0]  next_due_d;
  logic [1:0][4:0]  look_a;
  logic [1:0][4:0]  look_b;
  logic [1:0][4:0]  look_c;
  logic [1:0][4:0]  look_d;
  logic [1:0][5:0]  found_a;
  logic [1:0][5:0]  found_b;
  logic [1:0][5:0]  found_c;
  logic [1:0][5:0]  found_d;

  logic [1:0]       grant;
  logic             issued;
  logic             chosen;
  logic [1:0]       sync_clear;

  logic [63:0]      head_instr [2];
  logic [31:0]      head_scalar [2];

  assign head_instr[0]  = q_instr0;
  assign head_instr[1]  = q_instr1;
  assign head_scalar[0] = q_scalar0;
  assign head_scalar[1] = q_scalar1;

  for (genvar t = 0; t < 2; t++) begin : g_thread

    vpu_seq_decode u_decode (
      .clk          (clk),
      .rst_n        (rst_n),
      .head_valid   (q_valid[t]),
      .head_instr   (head_instr[t]),
      .head_scalar  (head_scalar[t]),
      .head_pop     (q_pop[t]),
      .take         (grant[t]),
      .sync_clear   (sync_clear[t]),
      .illegal      (illegal[t]),
      .look_a       (look_a[t]),
      .look_b       (look_b[t]),
      .look_c       (look_c[t]),
      .look_d       (look_d[t]),
      .found_a      (found_a[t]),
      .found_b      (found_b[t]),
      .found_c      (found_c[t]),
      .found_d      (found_d[t]),
      .next_valid   (next_valid[t]),
      .next_uop     (next_uop[t]),
      .next_maskop  (next_maskop[t]),
      .next_mrd     (next_mrd[t]),
      .next_tload   (next_tload[t]),
      .next_tstore  (next_tstore[t]),
      .next_op      (next_op[t]),
      .next_fmt     (next_fmt[t]),
      .next_rd      (next_rd[t]),
      .next_ra      (next_ra[t]),
      .next_rb      (next_rb[t]),
      .next_rc      (next_rc[t]),
      .next_use_a   (next_use_a[t]),
      .next_use_b   (next_use_b[t]),
      .next_use_c   (next_use_c[t]),
      .next_fixed_a (next_fixed_a[t]),
      .next_fixed_b (next_fixed_b[t]),
      .next_fixed_c (next_fixed_c[t]),
      .next_wen     (next_wen[t]),
      .next_depth   (next_depth[t]),
      .next_imm     (next_imm[t]),
      .next_scalar  (next_scalar[t]),
      .next_pred    (next_pred[t]),
      .next_pm      (next_pm[t]),
      .next_stream  (next_stream[t]),
      .next_row     (next_row[t]),
      .next_count   (next_count[t]),
      .next_vst     (next_vst[t]),
      .next_cmp     (next_cmp[t]),
      .next_result  (next_result[t]),
      .next_kind    (next_kind[t]),
      .next_fma     (next_fma[t]),
      .next_ma      (next_ma[t]),
      .next_mb      (next_mb[t]),
      .next_md      (next_md[t]),
      .next_due_a   (next_due_a[t]),
      .next_due_b   (next_due_b[t]),
      .next_due_c   (next_due_c[t]),
      .next_due_d   (next_due_d[t])
    );

    vpu_seq_scoreboard u_scoreboard (
      .clk    (clk),
      .rst_n  (rst_n),
      .issue  (grant[t]),
      .wen    (next_wen[t]),
      .rd     (next_rd[t]),
      .depth  (next_depth[t]),
      .look_a (look_a[t]),
      .look_b (look_b[t]),
      .look_c (look_c[t]),
      .look_d (look_d[t]),
      .due_a  (found_a[t]),
      .due_b  (found_b[t]),
      .due_c  (found_c[t]),
      .due_d  (found_d[t])
    );

  end

  // Keep the masks
  logic [1:0][7:0] pm_value;
  logic [1:0][7:0] ma_value;
  logic [1:0][7:0] mb_value;
  logic [1:0]      pm_busy;
  logic [1:0]      ma_busy;
  logic [1:0]      mb_busy;
  logic [1:0]      md_busy;

  logic [1:0]      mask_pending;
  logic [1:0]      set_valid;
  logic [1:0][7:0] mask_value;
  logic [1:0]      mark_valid;
  logic            issue_cmp;
  logic [7:0]      issue_md;

  assign mask_pending = next_valid & (next_maskop | next_cmp);

  vpu_seq_masks u_masks (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .pm            (next_pm),
    .ma            (next_ma),
    .mb            (next_mb),
    .md            (next_md),
    .pm_value      (pm_value),
    .ma_value      (ma_value),
    .mb_value      (mb_value),
    .pm_busy       (pm_busy),
    .ma_busy       (ma_busy),
    .mb_busy       (mb_busy),
    .md_busy       (md_busy),
    .write_pending (mask_pending),
    .set_valid     (set_valid),
    .set_value     (mask_value),
    .mark_valid    (mark_valid),
    .issue_cmp     (issue_cmp),
    .issue_thread  (uop_thread),
    .issue_md      (issue_md),
    .issue_lanes   (uop_mask),
    .cmp_valid     (cmp_valid),
    .cmp_bits      (cmp_bits)
  );

  // Reserve the scratchpad banks
  logic [1:0] row_pending;
  logic [1:0] read_taken;
  logic [1:0] merge_taken;
  logic       vst_pending;
  logic       stream_valid;
  logic       store_valid;
  logic [1:0]      store_merge;
  logic [1:0][7:0] lanes;

  vpu_seq_banks u_banks (
    .clk           (clk),
    .rst_n         (rst_n),
    .check_row     (next_row),
    .row_pending   (row_pending),
    .read_taken    (read_taken),
    .merge_taken   (merge_taken),
    .store_pending (vst_pending),
    .stream_valid  (stream_valid),
    .stream_row    (next_row[chosen]),
    .store_valid   (store_valid),
    .store_row     (next_row[chosen]),
    .store_lanes   (lanes[chosen]),
    .store_merge   (store_merge[chosen]),
    .cmd_valid     (cmd_valid),
    .cmd_write     (cmd_write),
    .cmd_stream    (cmd_stream),
    .cmd_rmw       (cmd_rmw),
    .cmd_index0    (cmd_index0),
    .cmd_index1    (cmd_index1),
    .cmd_lanes0    (cmd_lanes0),
    .cmd_lanes1    (cmd_lanes1)
  );

  // Track the state common to both threads
  logic       tload_full;
  logic       tstore_full;
  logic [2:0] slot;
  logic [2:0] credits;
  logic       credit_full;
  logic       last_thread;
  logic [1:0] yield;

  assign credit_full = credits[2];

  // Check each thread's next micro-op
  logic [1:0]      ready_base;
  logic [1:0]      ready_space;
  logic [1:0]      eligible;
  logic [1:0][2:0] sel_a;
  logic [1:0][2:0] sel_b;
  logic [1:0][2:0] sel_c;

  for (genvar t = 0; t < 2; t++) begin : g_check
    logic       bank;
    logic       slot_taken;
    logic       uop_ok;
    logic       maskop_ok;
    logic       mrd_ok;
    logic       tload_ok;
    logic       tstore_ok;
    logic       stream_ok;
    logic       store_ok;
    logic [2:0] mask_kind;
    logic       data_hold;
    logic       waw;

    assign bank      = next_row[t][0];
    assign lanes[t]  = next_pred[t] ? pm_value[t] : 8'hFF;
    assign store_merge[t] = ~&lanes[t];

    assign slot_taken = (next_depth[t][0] & slot[0]) | (next_depth[t][1] & slot[1]);

    // Wait for the sources and keep writes in order. Operands are read four
    // cycles after the decision, so a write due in three or four cycles is
    // bypassed and a later one stalls.
    assign waw = (next_depth[t][0] & (|next_due_d[t][5:3])) | (next_depth[t][1] & (|next_due_d[t][5:4]));

    assign data_hold = (next_use_a[t] & (|next_due_a[t][5:2]))
                     | (next_use_b[t] & (|next_due_b[t][5:2]))
                     | (next_use_c[t] & (|next_due_c[t][5:2]))
                     | (next_wen[t] & waw);

    assign uop_ok = next_uop[t] & ~data_hold
                  & ~(next_pred[t] & pm_busy[t])
                  & ~(next_cmp[t] & md_busy[t])
                  & ~(next_result[t] & credit_full);

    assign mask_kind = next_op[t][2:0];

    assign maskop_ok = next_maskop[t] & ~md_busy[t]
                     & ~((mask_kind != 3'd4) & ma_busy[t])
                     & ~((mask_kind < 3'd3) & mb_busy[t]);

    assign mrd_ok    = next_mrd[t] & ~ma_busy[t] & ~credit_full;
    assign tload_ok  = next_tload[t] & ~tload_full & ~vst_pending;
    assign tstore_ok = next_tstore[t] & ~tstore_full & ~vst_pending;

    assign ready_base[t] = next_valid[t] & thread_enable[t]
                         & (uop_ok | maskop_ok | mrd_ok | tload_ok | tstore_ok);

    assign stream_ok = ~next_stream[t] | ~(read_taken[bank] | spad_starved[bank] | row_pending[t]);
    assign store_ok  = ~next_vst[t]
                     | ~(spad_starved[bank] | (store_merge[t] & (merge_taken[bank] | row_pending[t])));

    assign ready_space[t] = ~(next_wen[t] & slot_taken) & stream_ok & store_ok;

    assign eligible[t] = ready_base[t] & ready_space[t] & ~yield[t];

    // Compute the mask instruction
    always_comb begin
      case (mask_kind)
        3'd0:    mask_value[t] = ma_value[t] & mb_value[t];
        3'd1:    mask_value[t] = ma_value[t] | mb_value[t];
        3'd2:    mask_value[t] = ma_value[t] ^ mb_value[t];
        3'd3:    mask_value[t] = ~ma_value[t];
        default: mask_value[t] = next_imm[t][7:0];
      endcase
    end

    // Take the write mux or the write-back register when the write is that recent
    assign sel_a[t] = next_use_a[t] ? bypass(next_due_a[t][1:0]) : next_fixed_a[t];
    assign sel_b[t] = next_use_b[t] ? bypass(next_due_b[t][1:0]) : next_fixed_b[t];
    assign sel_c[t] = next_use_c[t] ? bypass(next_due_c[t][1:0]) : next_fixed_c[t];

    assign set_valid[t]  = grant[t] & next_maskop[t];
    assign mark_valid[t] = grant[t] & next_uop[t] & next_cmp[t];
  end

  // Alternate when both threads can go
  assign grant[0] = eligible[0] & (~eligible[1] | last_thread);
  assign grant[1] = eligible[1] & (~eligible[0] | ~last_thread);

  assign issued = |grant;
  assign chosen = grant[1];

  assign stream_valid = issued & next_stream[chosen];
  assign store_valid  = issued & next_vst[chosen];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_thread <= 1'b0;
    end else if (issued) begin
      last_thread <= chosen;
    end
  end

  // Reserve the RF write port six to eight cycles ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= {1'b0, slot[2:1]}
            | ({next_depth[chosen][2], 1'b0, next_depth[chosen][1]} & {3{issued & next_wen[chosen]}});
    end
  end

  // Count results not yet returned
  logic take_result;

  assign take_result = issued & (next_result[chosen] | next_mrd[chosen]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd0;
    end else if (take_result & !res_credit) begin
      credits <= credits + 3'd1;
    end else if (!take_result & res_credit & (credits != 3'd0)) begin
      credits <= credits - 3'd1;
    end
  end

  // Let a thread that keeps losing on reservations catch up
  logic [1:0][1:0] passed;

  for (genvar t = 0; t < 2; t++) begin : g_fair
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        passed[t] <= 2'd0;
      end else if (grant[t] | ~ready_base[t]) begin
        passed[t] <= 2'd0;
      end else if (grant[1-t] & (passed[t] != 2'd3)) begin
        passed[t] <= passed[t] + 2'd1;
      end
    end
    assign yield[1-t] = passed[t] == 2'd3;
  end

  // Load the pre-issue register (cycle I-1)
  logic        pre_valid;
  logic [5:0]  pre_op;
  logic [1:0]  pre_fmt;
  logic        pre_thread;
  logic [4:0]  pre_rd;
  logic [4:0]  pre_ra;
  logic [4:0]  pre_rb;
  logic [4:0]  pre_rc;
  logic [2:0]  pre_sel_a;
  logic [2:0]  pre_sel_b;
  logic [2:0]  pre_sel_c;
  logic [7:0]  pre_mask;
  logic        pre_wen;
  logic [15:0] pre_imm;
  logic [31:0] pre_scalar;
  logic        pre_result;
  logic [1:0]  pre_kind;
  logic [7:0]  pre_data;
  logic        pre_fma;
  logic        pre_cmp;
  logic [7:0]  pre_md;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_valid  <= 1'b0;
      pre_result <= 1'b0;
    end else begin
      pre_valid  <= issued & next_uop[chosen];
      pre_result <= take_result;
    end
  end

  always_ff @(posedge clk) begin
    if (issued) begin
      pre_op     <= next_op[chosen];
      pre_fmt    <= next_fmt[chosen];
      pre_thread <= chosen;
      pre_rd     <= next_rd[chosen];
      pre_ra     <= next_ra[chosen];
      pre_rb     <= next_rb[chosen];
      pre_rc     <= next_rc[chosen];
      pre_sel_a  <= sel_a[chosen];
      pre_sel_b  <= sel_b[chosen];
      pre_sel_c  <= sel_c[chosen];
      pre_mask   <= lanes[chosen];
      pre_wen    <= next_wen[chosen];
      pre_imm    <= next_imm[chosen];
      pre_scalar <= next_scalar[chosen];
      pre_kind   <= next_mrd[chosen] ? 2'd2 : next_kind[chosen];
      pre_data   <= next_mrd[chosen] ? ma_value[chosen] : lanes[chosen];
      pre_fma    <= next_fma[chosen];
      pre_cmp    <= next_cmp[chosen];
      pre_md     <= next_md[chosen];
    end
  end

  // Load the issue register (cycle I)
  logic issue_fma;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uop_valid       <= 1'b0;
      res_issue_valid <= 1'b0;
      issue_cmp       <= 1'b0;
      issue_fma       <= 1'b0;
    end else begin
      uop_valid       <= pre_valid;
      res_issue_valid <= pre_result;
      issue_cmp       <= pre_valid & pre_cmp;
      issue_fma       <= pre_valid & pre_fma;
    end
  end

  always_ff @(posedge clk) begin
    uop_op           <= pre_op;
    uop_fmt          <= pre_fmt;
    uop_thread       <= pre_thread;
    uop_rd           <= pre_rd;
    uop_ra           <= pre_ra;
    uop_rb           <= pre_rb;
    uop_rc           <= pre_rc;
    uop_sel_a        <= pre_sel_a;
    uop_sel_b        <= pre_sel_b;
    uop_sel_c        <= pre_sel_c;
    uop_mask         <= pre_mask;
    uop_wen          <= pre_wen;
    uop_imm          <= pre_imm;
    uop_scalar       <= pre_scalar;
    res_issue_kind   <= pre_kind;
    res_issue_thread <= pre_thread;
    res_issue_data   <= pre_data;
    issue_md         <= pre_md;
  end

  assign fma_issue = issue_fma;

  // Hand tensor transfers to the engines
  logic [1:0] handed;
  logic [1:0][1:0] settle;
  logic       tload_taken;
  logic       tstore_taken;
  logic       tload_behind;
  logic       tstore_behind;

  assign tload_taken  = tload_valid & tload_ready;
  assign tstore_taken = tstore_valid & tstore_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tload_full  <= 1'b0;
      tstore_full <= 1'b0;
    end else begin
      if (issued & next_tload[chosen]) begin
        tload_full <= 1'b1;
      end else if (tload_taken) begin
        tload_full <= 1'b0;
      end
      if (issued & next_tstore[chosen]) begin
        tstore_full <= 1'b1;
      end else if (tstore_taken) begin
        tstore_full <= 1'b0;
      end
    end
  end

  // Note which of the two held transfers came first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tload_behind  <= 1'b0;
      tstore_behind <= 1'b0;
    end else begin
      if (issued & next_tload[chosen]) begin
        tload_behind <= tstore_full & ~tstore_taken;
      end else if (tstore_taken) begin
        tload_behind <= 1'b0;
      end
      if (issued & next_tstore[chosen]) begin
        tstore_behind <= tload_full & ~tload_taken;
      end else if (tload_taken) begin
        tstore_behind <= 1'b0;
      end
    end
  end

  // Compare two transfers' row pairs, each a range of lines that wraps at 64
  function automatic logic lines_meet(input logic [5:0] line_a, input logic [7:0] count_a,
                                      input logic [5:0] line_b, input logic [7:0] count_b);
    logic [5:0] a_to_b;
    logic [5:0] b_to_a;

    a_to_b = line_b - line_a;
    b_to_a = line_a - line_b;
    lines_meet = count_a != 8'd0 && count_b != 8'd0
              && (8'(a_to_b) < count_a || 8'(b_to_a) < count_b);
  endfunction

  // Compare two ranges of memory lines, each wrapping at 2^26. One
  // difference serves both directions, because a count is below 128: B lies
  // behind A by less than count_b exactly when the difference is within 128
  // of 2^26 and its low bits plus count_b pass 128.
  function automatic logic addrs_meet(input logic [25:0] addr_a, input logic [6:0] count_a,
                                      input logic [25:0] addr_b, input logic [6:0] count_b);
    logic [25:0] a_to_b;
    logic [7:0]  wrapped;

    a_to_b = addr_b - addr_a;
    wrapped = {1'b0, a_to_b[6:0]} + {1'b0, count_b};
    addrs_meet = count_a != 7'd0 && count_b != 7'd0
              && ((a_to_b[25:7] == 19'd0 && a_to_b[6:0] < count_a)
                  || (&a_to_b[25:7] && wrapped > 8'd128));
  endfunction

  // Keep a thread's TLOADs and TSTOREs in program order where they share
  // rows or memory lines. A TLOAD waits while an earlier TSTORE of its
  // thread has a shared row still to read or a shared memory line still to
  // be accepted on the store channel: the store engine reports its own, and
  // a TSTORE still held here is compared with the TLOAD's register. A TSTORE
  // waits while an earlier TLOAD of its thread is held here or owes the load
  // engine any line.
  logic held_meet;
  logic tload_wait;
  logic tstore_wait;

  assign held_meet = tload_full & tstore_full & (tload_thread == tstore_thread)
                   & (lines_meet(tload_row[6:1], 8'(tload_count), tstore_row[6:1], 8'(tstore_count))
                      | addrs_meet(tload_line, tload_count, tstore_line, tstore_count));

  assign tload_wait  = store_meet | (held_meet & tload_behind);
  assign tstore_wait = load_meet | (tload_full & (tload_thread == tstore_thread) & tstore_behind);

  assign tload_valid  = tload_full & ~tload_wait;
  assign tstore_valid = tstore_full & ~tstore_wait;

  // Gate on a TLOAD or TSTORE waiting for issue rather than on its issue, so
  // that the issue decision stays off the clock gate.
  logic transfer_clk;

  vpu_clock_gate u_transfer_gate (
    .clk_in      (clk),
    .enable      ((next_valid & (next_tload | next_tstore)) != 2'b00),
    .test_enable (test_enable),
    .clk_out     (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    if (issued & next_tload[chosen]) begin
      tload_thread <= chosen;
      tload_line   <= next_scalar[chosen][25:0];
      tload_row    <= next_row[chosen];
      tload_count  <= next_count[chosen];
    end
    if (issued & next_tstore[chosen]) begin
      tstore_thread <= chosen;
      tstore_line   <= next_scalar[chosen][25:0];
      tstore_row    <= next_row[chosen];
      tstore_count  <= next_count[chosen];
    end
  end

  // Hold VSYNC for two cycles after a hand-over, until the engine's
  // pending flag is sure to show the new transfer.
  logic [1:0][9:0] flight;

  for (genvar t = 0; t < 2; t++) begin : g_sync
    logic waiting;

    assign handed[t] = (tload_taken & (tload_thread == t[0]))
                     | (tstore_taken & (tstore_thread == t[0]));

    assign waiting = (tload_full & (tload_thread == t[0]))
                   | (tstore_full & (tstore_thread == t[0]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        settle[t] <= 2'b00;
      end else begin
        settle[t] <= {settle[t][0], handed[t]};
      end
    end

    assign sync_clear[t] = ~waiting & ~|settle[t] & ~load_pending[t] & ~store_pending[t];

    // Report busy threads
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flight[t]      <= '0;
        thread_busy[t] <= 1'b0;
      end else begin
        flight[t]      <= {grant[t], flight[t][9:1]};
        thread_busy[t] <= q_valid[t] | next_valid[t] | (|flight[t]) | waiting | (|settle[t])
                        | load_pending[t] | store_pending[t];
      end
    end
  end

endmodule
