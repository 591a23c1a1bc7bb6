// Sequencer unit testbench

module vpu_seq_tb;

  // Drive the clock
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // Connect the issue interface and the sequencer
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
  logic [1:0]  q_pop;
  logic [1:0]  thread_enable = 2'b11;
  logic        uop_valid;
  logic [5:0]  uop_op;
  logic [1:0]  uop_fmt;
  logic        uop_thread;
  logic [4:0]  uop_rd;
  logic [4:0]  uop_ra;
  logic [4:0]  uop_rb;
  logic [4:0]  uop_rc;
  logic [2:0]  uop_sel_a;
  logic [2:0]  uop_sel_b;
  logic [2:0]  uop_sel_c;
  logic [7:0]  uop_mask;
  logic        uop_wen;
  logic [15:0] uop_imm;
  logic [31:0] uop_scalar;
  logic [1:0]  cmd_valid;
  logic [1:0]  cmd_write;
  logic [1:0]  cmd_stream;
  logic [1:0]  cmd_rmw;
  logic [5:0]  cmd_index0;
  logic [5:0]  cmd_index1;
  logic [7:0]  cmd_lanes0;
  logic [7:0]  cmd_lanes1;
  logic [1:0]  spad_starved = 2'b00;
  logic        cmp_valid = 1'b0;
  logic [7:0]  cmp_bits = '0;
  logic        res_issue_valid;
  logic [1:0]  res_issue_kind;
  logic        res_issue_thread;
  logic [7:0]  res_issue_data;
  logic        res_credit = 1'b0;
  logic        tload_valid;
  logic        tload_thread;
  logic [25:0] tload_line;
  logic [6:0]  tload_row;
  logic [6:0]  tload_count;
  logic        tload_ready = 1'b1;
  logic        tstore_valid;
  logic        tstore_thread;
  logic [25:0] tstore_line;
  logic [6:0]  tstore_row;
  logic [6:0]  tstore_count;
  logic        tstore_ready = 1'b1;
  logic [1:0]  load_pending = 2'b00;
  logic [1:0]  store_pending = 2'b00;
  logic [1:0]  thread_busy;
  logic        fma_issue;
  logic [1:0]  illegal;

  vpu_issue u_issue (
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

  vpu_sequencer u_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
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
    .load_meet        (1'b0),
    .store_meet       (1'b0),
    .thread_busy      (thread_busy),
    .fma_issue        (fma_issue),
    .illegal          (illegal)
  );

  // Name the opcodes
  localparam logic [5:0] NOP    = 6'h00;
  localparam logic [5:0] VFMA   = 6'h01;
  localparam logic [5:0] VFMS   = 6'h02;
  localparam logic [5:0] VFNMA  = 6'h03;
  localparam logic [5:0] VFNMS  = 6'h04;
  localparam logic [5:0] VFMUL  = 6'h05;
  localparam logic [5:0] VFADD  = 6'h06;
  localparam logic [5:0] VFSUB  = 6'h07;
  localparam logic [5:0] TFMA   = 6'h08;
  localparam logic [5:0] VDOT8  = 6'h09;
  localparam logic [5:0] TDOT8  = 6'h0A;
  localparam logic [5:0] VADD   = 6'h10;
  localparam logic [5:0] VMOV   = 6'h1C;
  localparam logic [5:0] VSWAP  = 6'h1D;
  localparam logic [5:0] VCMPEQ = 6'h20;
  localparam logic [5:0] VCMPLT = 6'h21;
  localparam logic [5:0] VFCMPLT = 6'h24;
  localparam logic [5:0] MAND   = 6'h28;
  localparam logic [5:0] MOR    = 6'h29;
  localparam logic [5:0] MXOR   = 6'h2A;
  localparam logic [5:0] MNOT   = 6'h2B;
  localparam logic [5:0] MSET   = 6'h2C;
  localparam logic [5:0] MRD    = 6'h2D;
  localparam logic [5:0] VRCPS  = 6'h30;
  localparam logic [5:0] VLOG2S = 6'h32;
  localparam logic [5:0] VRCP   = 6'h33;
  localparam logic [5:0] VREDF  = 6'h38;
  localparam logic [5:0] VREDI  = 6'h39;
  localparam logic [5:0] VST    = 6'h3B;
  localparam logic [5:0] TLOAD  = 6'h3C;
  localparam logic [5:0] TSTORE = 6'h3D;
  localparam logic [5:0] VSYNC  = 6'h3E;

  // Count checks and tests
  int cyc = 0;
  int checks = 0;
  int errors = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  int test_errors = 0;

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 40) begin
        $display("  cycle %0d: FAIL %s", cyc, what);
      end
    end
  endfunction

  // Queue the expected micro-ops
  typedef struct packed {
    logic        res_only;
    logic [5:0]  op;
    logic [1:0]  fmt;
    logic [4:0]  rd;
    logic        wen;
    logic [1:0]  mode_a;
    logic [1:0]  mode_b;
    logic [1:0]  mode_c;
    logic [4:0]  ra;
    logic [4:0]  rb;
    logic [4:0]  rc;
    logic [2:0]  fix_a;
    logic [2:0]  fix_b;
    logic [2:0]  fix_c;
    logic [15:0] imm;
    logic [31:0] scalar;
    logic [7:0]  mask;
    logic        res;
    logic [1:0]  kind;
    logic [7:0]  data;
    logic        fma;
    logic        stream;
    logic        vst;
    logic [6:0]  row;
    logic        sync;
    logic [15:0] sync_count;
    logic [15:0] index;
  } uop_entry;

  typedef struct packed {
    logic [15:0] seq;
    logic [25:0] line;
    logic [6:0]  row;
    logic [6:0]  count;
  } transfer_entry;

  localparam logic [1:0] REG    = 2'd1;
  localparam logic [1:0] FIXED  = 2'd2;

  uop_entry  expect_uop [2][$];
  transfer_entry expect_load [2][$];
  transfer_entry expect_store [2][$];
  int    expect_illegal [2];
  int    seen_illegal [2];
  logic [7:0] mask_model [2][8];
  bit    sync_armed [2];
  int    sync_need [2];
  int    transfers_sent [2];
  int    program_index = 0;

  // Model the partition timing
  int        last_write [2][32];
  bit        slot_used [int];
  int        vst_write_cycle [128];
  int        last_vst_write = -100;

  function automatic int depth_of(input logic [5:0] op);
    if ((op >= 6'h01 && op <= 6'h05) || op == 6'h07 || op == 6'h08 || op == 6'h0A) begin
      return 4;
    end
    if (op == 6'h09) begin
      return 2;
    end
    return 1;
  endfunction

  function automatic bit is_fma_code(input logic [5:0] op);
    return (op >= 6'h01 && op <= 6'h04) || op == 6'h07 || op == 6'h08 || op == 6'h0A;
  endfunction

  // Record the bank commands
  typedef struct packed {
    logic       write;
    logic       stream;
    logic       rmw;
    logic [5:0] index;
    logic [7:0] lanes;
  } cmd_entry;

  cmd_entry expect_cmd0 [int];
  cmd_entry expect_cmd1 [int];
  int   window0 [int];
  int   window1 [int];
  int   uop_serial = 0;
  cmd_entry seen_cmd0 [int];
  cmd_entry seen_cmd1 [int];
  bit   seen_valid0 [int];
  bit   seen_valid1 [int];
  bit   starved_at0 [int];
  bit   starved_at1 [int];

  function automatic void expect_bank(input int bank, input int cycle, input cmd_entry c, input string what);
    if (bank == 0) begin
      check(!window0.exists(cycle) || window0[cycle] == uop_serial,
            $sformatf("%s on bank 0 inside a merge window in cycle %0d", what, cycle));
    end else begin
      check(!window1.exists(cycle) || window1[cycle] == uop_serial,
            $sformatf("%s on bank 1 inside a merge window in cycle %0d", what, cycle));
    end
    if (bank == 0) begin
      check(!expect_cmd0.exists(cycle), $sformatf("two commands on bank 0 in cycle %0d (%s)", cycle, what));
      expect_cmd0[cycle] = c;
    end else begin
      check(!expect_cmd1.exists(cycle), $sformatf("two commands on bank 1 in cycle %0d (%s)", cycle, what));
      expect_cmd1[cycle] = c;
    end
  endfunction

  function automatic bit starved_at(input int bank, input int cycle);
    if (bank == 0) begin
      return starved_at0.exists(cycle) && starved_at0[cycle];
    end
    return starved_at1.exists(cycle) && starved_at1[cycle];
  endfunction

  // Decode instructions for reference
  function automatic logic [2:0] imm_select(input logic [5:0] op, input logic [1:0] fmt);
    if (op >= 6'h01 && op <= 6'h07) begin
      return (fmt == 2'd1) ? 3'd6 : 3'd7;
    end
    if ((op >= 6'h23 && op <= 6'h25) || (op >= 6'h30 && op <= 6'h33) || op == 6'h38) begin
      return 3'd7;
    end
    return 3'd5;
  endfunction

  function automatic bit legal_op(input logic [5:0] op);
    return op <= 6'h0A || (op >= 6'h10 && op <= 6'h1E) || (op >= 6'h20 && op <= 6'h25)
        || (op >= 6'h28 && op <= 6'h2D) || (op >= 6'h30 && op <= 6'h33) || op == 6'h38
        || op == 6'h39 || (op >= 6'h3B && op <= 6'h3E);
  endfunction

  function automatic uop_entry blank_uop(input bit t);
    uop_entry e;
    e = '0;
    e.mask = 8'hFF;
    e.index = 16'(program_index);
    e.sync = sync_armed[t];
    e.sync_count = 16'(sync_need[t]);
    sync_armed[t] = 1'b0;
    return e;
  endfunction

  // Find the mode, register, select and scalar of operand B
  function automatic void operand_b(input logic [63:0] w, input logic [31:0] sc,
                                    output logic [1:0] mode, output logic [4:0] r,
                                    output logic [2:0] fix, output logic [31:0] scalar);
    logic [5:0] op;
    op = w[63:58];
    mode = FIXED;
    r = 5'd0;
    fix = 3'd0;
    scalar = sc;
    case (w[31:30])
      2'd0: begin
        mode = REG;
        r = w[45:41];
      end
      2'd1: fix = 3'd3;
      2'd2: fix = 3'd4;
      default: begin
        if (op == VRCP || op == VREDF) begin
          fix = 3'd4;
          scalar = {w[15:0], 16'h0};
        end else begin
          fix = imm_select(op, w[57:56]);
        end
      end
    endcase
  endfunction

  function automatic void expect_instr(input bit t, input logic [63:0] w, input logic [31:0] sc);
    logic [5:0]  op;
    logic [1:0]  fmt;
    logic [4:0]  vd;
    logic [4:0]  va;
    logic [4:0]  vb;
    logic [4:0]  vc;
    logic        pred;
    logic [2:0]  pm;
    logic [1:0]  bsrc;
    logic [6:0]  row;
    logic [6:0]  count;
    logic [15:0] imm;
    logic [7:0]  lanes;
    logic [1:0]  bmode;
    logic [4:0]  breg;
    logic [2:0]  bfix;
    logic [31:0] bscalar;
    bit          bad;
    uop_entry        e;
    transfer_entry       x;

    op    = w[63:58];
    fmt   = w[57:56];
    vd    = w[55:51];
    va    = w[50:46];
    vb    = w[45:41];
    vc    = w[40:36];
    pred  = w[35];
    pm    = w[34:32];
    bsrc  = w[31:30];
    row   = w[29:23];
    count = w[22:16];
    imm   = w[15:0];
    program_index++;

    bad = !legal_op(op)
       || (((op >= VFMA && op <= VFNMS) || op == TFMA) && fmt[1])
       || (pred && (op == VFMUL || op == VFADD || op == VFSUB || op == VRCP))
       || ((op == TFMA || op == TDOT8 || op == TLOAD || op == TSTORE) && count == 0)
       || ((op == TFMA || op == TDOT8) && vd > 27)
       || ((op == TLOAD || op == TSTORE) && row[0])
       || ((op == TFMA || op == TDOT8) && bsrc != 2'd1);
    if (bad) begin
      expect_illegal[t]++;
      return;
    end

    lanes = pred ? mask_model[t][pm] : 8'hFF;
    operand_b(w, sc, bmode, breg, bfix, bscalar);

    if (op >= VFMA && op <= VFNMS) begin
      e = blank_uop(t);
      e.op = op;
      e.fmt = fmt;
      e.rd = vd;
      e.wen = 1'b1;
      e.mode_a = REG;
      e.ra = va;
      e.mode_b = bmode;
      e.rb = breg;
      e.fix_b = bfix;
      e.scalar = bscalar;
      e.mode_c = REG;
      e.rc = pred ? vd : vc;
      e.imm = imm;
      e.mask = lanes;
      e.fma = 1'b1;
      e.stream = bsrc == 2'd1;
      e.row = row;
      expect_uop[t].push_back(e);
    end else if (op == VFMUL || op == VFADD || op == VFSUB) begin
      e = blank_uop(t);
      e.op = (op == VFMUL) ? 6'h07 : ((op == VFADD) ? 6'h08 : 6'h0A);
      e.fmt = {1'b0, fmt == 2'd1};
      e.rd = vd;
      e.wen = 1'b1;
      e.mode_a = REG;
      e.ra = va;
      if (op == VFMUL) begin
        e.mode_b = bmode;
        e.rb = breg;
        e.fix_b = bfix;
      end else begin
        e.mode_c = bmode;
        e.rc = breg;
        e.fix_c = bfix;
      end
      e.scalar = bscalar;
      e.imm = imm;
      e.fma = 1'b1;
      e.stream = bsrc == 2'd1;
      e.row = row;
      expect_uop[t].push_back(e);
    end else if (op == TFMA || op == TDOT8) begin
      for (int k = 0; k < int'(count); k++) begin
        e = blank_uop(t);
        e.op = (op == TFMA) ? 6'h01 : 6'h09;
        e.fmt = (op == TFMA) ? fmt : 2'd0;
        e.rd = vd + 5'(k % 5);
        e.wen = 1'b1;
        e.mode_a = REG;
        e.ra = va;
        e.mode_b = FIXED;
        e.fix_b = 3'd3;
        e.mode_c = REG;
        e.rc = e.rd;
        e.imm = imm;
        e.mask = lanes;
        e.fma = op == TFMA;
        e.stream = 1'b1;
        e.row = row + 7'(k);
        expect_uop[t].push_back(e);
      end
    end else if (op == VDOT8) begin
      e = blank_uop(t);
      e.op = op;
      e.rd = vd;
      e.wen = 1'b1;
      e.mode_a = REG;
      e.ra = va;
      e.mode_b = bmode;
      e.rb = breg;
      e.fix_b = bfix;
      e.scalar = bscalar;
      e.mode_c = REG;
      e.rc = pred ? vd : vc;
      e.imm = imm;
      e.mask = lanes;
      e.stream = bsrc == 2'd1;
      e.row = row;
      expect_uop[t].push_back(e);
    end else if ((op >= 6'h10 && op <= 6'h1E) || (op >= VRCPS && op <= VLOG2S)) begin
      e = blank_uop(t);
      e.op = op;
      e.rd = vd;
      e.wen = 1'b1;
      if (op <= 6'h1B) begin
        e.mode_a = REG;
        e.ra = va;
      end
      e.mode_b = bmode;
      e.rb = breg;
      e.fix_b = bfix;
      e.scalar = bscalar;
      if (pred) begin
        e.mode_c = REG;
        e.rc = vd;
      end
      e.imm = imm;
      e.mask = lanes;
      e.stream = bsrc == 2'd1;
      e.row = row;
      expect_uop[t].push_back(e);
    end else if (op >= VCMPEQ && op <= 6'h25) begin
      e = blank_uop(t);
      e.op = op;
      e.mode_a = REG;
      e.ra = va;
      e.mode_b = bmode;
      e.rb = breg;
      e.fix_b = bfix;
      e.scalar = bscalar;
      e.imm = imm;
      e.mask = lanes;
      e.stream = bsrc == 2'd1;
      e.row = row;
      expect_uop[t].push_back(e);
      // The partition model answers a compare with imm[7:0]
      mask_model[t][vd[2:0]] = (mask_model[t][vd[2:0]] & ~lanes) | (imm[7:0] & lanes);
    end else if (op >= MAND && op <= MSET) begin
      case (op)
        MAND:    mask_model[t][vd[2:0]] = mask_model[t][va[2:0]] & mask_model[t][vb[2:0]];
        MOR:     mask_model[t][vd[2:0]] = mask_model[t][va[2:0]] | mask_model[t][vb[2:0]];
        MXOR:    mask_model[t][vd[2:0]] = mask_model[t][va[2:0]] ^ mask_model[t][vb[2:0]];
        MNOT:    mask_model[t][vd[2:0]] = ~mask_model[t][va[2:0]];
        default: mask_model[t][vd[2:0]] = imm[7:0];
      endcase
    end else if (op == MRD) begin
      e = blank_uop(t);
      e.res_only = 1'b1;
      e.res = 1'b1;
      e.kind = 2'd2;
      e.data = mask_model[t][va[2:0]];
      expect_uop[t].push_back(e);
    end else if (op == VRCP) begin
      for (int s = 0; s < 5; s++) begin
        e = blank_uop(t);
        e.wen = 1'b1;
        e.scalar = bscalar;
        e.imm = imm;
        if (s == 0) begin
          e.op = VRCPS;
          e.rd = vd;
          e.mode_b = bmode;
          e.rb = breg;
          e.fix_b = bfix;
          e.stream = bsrc == 2'd1;
          e.row = row;
        end else if (s == 1 || s == 3) begin
          e.op = VFNMA;
          e.rd = vc;
          e.mode_a = REG;
          e.ra = vd;
          e.mode_b = bmode;
          e.rb = breg;
          e.fix_b = bfix;
          e.mode_c = FIXED;
          e.fix_c = 3'd7;
          e.imm = 16'h3F80;
          e.fma = 1'b1;
          e.stream = bsrc == 2'd1;
          e.row = row;
        end else begin
          e.op = VFMA;
          e.rd = vd;
          e.mode_a = REG;
          e.ra = vd;
          e.mode_b = REG;
          e.rb = vc;
          e.mode_c = REG;
          e.rc = vd;
          e.fma = 1'b1;
        end
        expect_uop[t].push_back(e);
      end
    end else if (op == VREDF || op == VREDI) begin
      e = blank_uop(t);
      e.op = (op == VREDF) ? 6'h05 : 6'h06;
      e.mode_a = bmode;
      e.ra = breg;
      e.fix_a = bfix;
      e.scalar = bscalar;
      if (op == VREDF) begin
        e.mode_b = FIXED;
        e.fix_b = 3'd7;
        e.imm = 16'h3F80;
      end else begin
        e.imm = imm;
      end
      e.mask = lanes;
      e.res = 1'b1;
      e.kind = (op == VREDF) ? 2'd0 : 2'd1;
      e.data = lanes;
      e.stream = bsrc == 2'd1;
      e.row = row;
      expect_uop[t].push_back(e);
    end else if (op == VST) begin
      e = blank_uop(t);
      e.op = op;
      e.mode_a = REG;
      e.ra = va;
      e.imm = imm;
      e.mask = lanes;
      e.vst = 1'b1;
      e.row = row;
      expect_uop[t].push_back(e);
    end else if (op == TLOAD || op == TSTORE) begin
      x.seq = 16'(transfers_sent[t]);
      x.line = sc[25:0];
      x.row = row;
      x.count = count;
      transfers_sent[t]++;
      if (op == TLOAD) begin
        expect_load[t].push_back(x);
      end else begin
        expect_store[t].push_back(x);
      end
    end else if (op == VSYNC) begin
      sync_armed[t] = 1'b1;
      sync_need[t] = transfers_sent[t];
    end
  endfunction

  // Build instruction words
  function automatic logic [63:0] instr(input logic [5:0] op, input logic [4:0] vd, input logic [4:0] va,
                                        input logic [4:0] vb, input logic [4:0] vc);
    return {op, 2'd0, vd, va, vb, vc, 1'b0, 3'd0, 2'd0, 7'd0, 7'd0, 16'd0};
  endfunction

  function automatic logic [63:0] with_b(input logic [63:0] w, input logic [1:0] bsrc, input logic [6:0] row,
                                         input logic [15:0] imm);
    logic [63:0] r;
    r = w;
    r[31:30] = bsrc;
    r[29:23] = row;
    r[15:0] = imm;
    return r;
  endfunction

  function automatic logic [63:0] with_pred(input logic [63:0] w, input logic [2:0] pm);
    logic [63:0] r;
    r = w;
    r[35] = 1'b1;
    r[34:32] = pm;
    return r;
  endfunction

  function automatic logic [63:0] with_fmt(input logic [63:0] w, input logic [1:0] fmt);
    logic [63:0] r;
    r = w;
    r[57:56] = fmt;
    return r;
  endfunction

  function automatic logic [63:0] tensor(input logic [5:0] op, input logic [4:0] vd, input logic [4:0] va,
                                         input logic [6:0] row, input logic [6:0] count);
    return {op, 2'd0, vd, va, 5'd0, 5'd0, 1'b0, 3'd0, 2'd1, row, count, 16'd0};
  endfunction

  function automatic logic [63:0] transfer(input logic [5:0] op, input logic [6:0] row, input logic [6:0] count);
    return {op, 2'd0, 5'd0, 5'd0, 5'd0, 5'd0, 1'b0, 3'd0, 2'd0, row, count, 16'd0};
  endfunction

  // Feed the issue port
  typedef struct packed {
    logic        thread;
    logic [63:0] word;
    logic [31:0] scalar;
  } send_entry;

  send_entry send_q [$];

  task automatic send(input bit t, input logic [63:0] w, input logic [31:0] sc = 32'h0);
    send_entry s;
    s.thread = t;
    s.word = w;
    s.scalar = sc;
    send_q.push_back(s);
    expect_instr(t, w, sc);
  endtask

  // Model the environment
  bit   host_ready = 1'b1;
  int   result_ready_at [$];
  int   results_out = 0;
  int   cmp_due [int];
  bit   random_stalls = 1'b0;
  bit   fills_on = 1'b0;
  int   fill_gap = 2;

  typedef struct packed {
    logic        thread;
    logic [15:0] seq;
    logic [15:0] id;
  } row_entry;

  row_entry bank_q0 [$];
  row_entry bank_q1 [$];
  row_entry line_q [$];
  int      rows_left [int];
  int      transfer_thread [int];
  int      transfer_store [int];
  int      done_cycle [2][int];
  int      next_id = 0;
  int      bank_wait [2];
  int      engine_block [2];
  int      starved_cycles = 0;
  int      fill_timer = 0;
  bit      tload_new = 1'b1;
  bit      tstore_new = 1'b1;

  bit      rst_before = 1'b1;

  // Collect measurements
  int fma_count = 0;
  int uop_count = 0;
  int last_thread_seen = -1;
  int alternations = 0;
  int same_thread = 0;
  int issue_of [int];

  task automatic start_transfer(input bit store, input bit t, input transfer_entry x);
    int id;
    row_entry r;
    id = next_id;
    next_id++;
    rows_left[id] = 2 * int'(x.count);
    transfer_thread[id] = int'(t);
    transfer_store[id] = int'(store);
    r.thread = t;
    r.seq = x.seq;
    r.id = 16'(id);
    for (int k = 0; k < int'(x.count); k++) begin
      line_q.push_back(r);
    end
  endtask

  function automatic void finish_row(input row_entry r);
    int id;
    id = int'(r.id);
    rows_left[id] = rows_left[id] - 1;
    if (rows_left[id] == 0) begin
      done_cycle[r.thread][int'(r.seq)] = cyc;
    end
  endfunction

  function automatic bit thread_pending(input bit store, input bit t);
    foreach (rows_left[id]) begin
      if (rows_left[id] > 0 && transfer_thread[id] == int'(t) && transfer_store[id] == int'(store)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit sync_met(input bit t, input int count, input int cycle_limit);
    for (int s = 0; s < count; s++) begin
      if (!done_cycle[t].exists(s) || done_cycle[t][s] >= cycle_limit) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Check one issued micro-op against the reference
  task automatic check_uop(input bit t, input uop_entry e);
    int I;
    logic [2:0] sel [3];
    logic [4:0] regs [3];
    logic [1:0] modes [3];
    logic [2:0] fixes [3];
    bit uses_scalar;
    int w;
    cmd_entry c;
    I = cyc;
    issue_of[int'(e.index)] = I;
    uop_serial++;

    check(uop_valid == !e.res_only, $sformatf("uop_valid for item %0d", e.index));
    check(res_issue_valid == e.res, $sformatf("res_issue_valid for item %0d", e.index));
    if (e.res) begin
      check(res_issue_kind == e.kind, $sformatf("res kind %0d, expected %0d", res_issue_kind, e.kind));
      check(res_issue_thread == t, "res thread");
      check(res_issue_data == e.data, $sformatf("res data %02h, expected %02h", res_issue_data, e.data));
    end
    if (e.res_only) begin
      return;
    end

    check(uop_op == e.op, $sformatf("op %02h, expected %02h (item %0d)", uop_op, e.op, e.index));
    check(uop_fmt == e.fmt, $sformatf("fmt %0d, expected %0d", uop_fmt, e.fmt));
    check(uop_wen == e.wen, $sformatf("wen for op %02h", e.op));
    check(uop_mask == e.mask, $sformatf("mask %02h, expected %02h (op %02h item %0d)", uop_mask, e.mask, e.op, e.index));
    check(uop_imm == e.imm, $sformatf("imm %04h, expected %04h", uop_imm, e.imm));
    check(fma_issue == e.fma, $sformatf("fma_issue for op %02h", e.op));
    if (e.wen) begin
      check(uop_rd == e.rd, $sformatf("rd %0d, expected %0d (op %02h)", uop_rd, e.rd, e.op));
    end

    sel[0] = uop_sel_a;
    sel[1] = uop_sel_b;
    sel[2] = uop_sel_c;
    regs[0] = e.ra;
    regs[1] = e.rb;
    regs[2] = e.rc;
    modes[0] = e.mode_a;
    modes[1] = e.mode_b;
    modes[2] = e.mode_c;
    fixes[0] = e.fix_a;
    fixes[1] = e.fix_b;
    fixes[2] = e.fix_c;
    uses_scalar = 1'b0;
    for (int p = 0; p < 3; p++) begin
      logic [4:0] actual;
      actual = (p == 0) ? uop_ra : ((p == 1) ? uop_rb : uop_rc);
      if (modes[p] == REG) begin
        int W;
        logic [2:0] want;
        W = last_write[t][regs[p]];
        check(actual == regs[p], $sformatf("port %0d register %0d, expected %0d (op %02h)", p, actual, regs[p], e.op));
        check(I + 2 >= W, $sformatf("port %0d reads v%0d at %0d before its write at %0d", p, regs[p], I + 2, W));
        want = (I + 2 == W) ? 3'd1 : ((I + 2 == W + 1) ? 3'd2 : 3'd0);
        check(sel[p] == want, $sformatf("port %0d select %0d, expected %0d (v%0d, I %0d, W %0d, op %02h)",
                                        p, sel[p], want, regs[p], I, W, e.op));
      end else if (modes[p] == FIXED) begin
        check(sel[p] == fixes[p], $sformatf("port %0d select %0d, expected %0d (op %02h)", p, sel[p], fixes[p], e.op));
        if (fixes[p] == 3'd4) begin
          uses_scalar = 1'b1;
        end
      end
    end
    if (uses_scalar) begin
      check(uop_scalar == e.scalar, $sformatf("scalar %08h, expected %08h", uop_scalar, e.scalar));
    end

    // Check write order and the single write port
    if (e.wen) begin
      w = I + 3 + depth_of(e.op);
      check(w > last_write[t][e.rd], $sformatf("write to v%0d at %0d not after earlier write at %0d", e.rd, w, last_write[t][e.rd]));
      check(!slot_used.exists(w), $sformatf("two writes in slot %0d", w));
      slot_used[w] = 1'b1;
      last_write[t][e.rd] = w;
    end

    // Check the scratchpad accesses
    if (e.stream) begin
      c = '0;
      c.stream = 1'b1;
      c.index = e.row[6:1];
      c.lanes = 8'hFF;
      expect_bank(int'(e.row[0]), I - 1, c, "stream read");
      check(vst_write_cycle[e.row] < I - 1, $sformatf("row %0d read at %0d before its VST write at %0d",
                                                       e.row, I - 1, vst_write_cycle[e.row]));
      check(!starved_at(int'(e.row[0]), I - 2), "stream read started on a starved bank");
    end
    if (e.vst) begin
      check(!starved_at(int'(e.row[0]), I - 2), "VST started on a starved bank");
      if (e.mask != 8'hFF) begin
        c = '0;
        c.rmw = 1'b1;
        c.index = e.row[6:1];
        c.lanes = e.mask;
        for (int k = 2; k <= 5; k++) begin
          check(!expect_cmd0.exists(I + k) || e.row[0], "bank 0 already used inside a new merge window");
          check(!expect_cmd1.exists(I + k) || !e.row[0], "bank 1 already used inside a new merge window");
          if (e.row[0]) begin
            window1[I + k] = uop_serial;
          end else begin
            window0[I + k] = uop_serial;
          end
        end
        expect_bank(int'(e.row[0]), I + 2, c, "merge read");
        check(vst_write_cycle[e.row] < I + 2, "merge read before an earlier VST write");
      end
      c = '0;
      c.write = 1'b1;
      c.index = e.row[6:1];
      c.lanes = e.mask;
      expect_bank(int'(e.row[0]), I + 5, c, "VST write");
      vst_write_cycle[e.row] = I + 5;
      if (I + 5 > last_vst_write) begin
        last_vst_write = I + 5;
      end
    end

    // Answer compares in cycle I+4
    if (e.op >= 6'h20 && e.op <= 6'h25) begin
      cmp_due[I + 4] = int'(uop_imm[7:0]);
    end

    // Check that a VSYNC saw every earlier transfer end
    if (e.sync) begin
      check(sync_met(t, int'(e.sync_count), I), $sformatf("micro-op after VSYNC issued at %0d before transfers ended", I));
    end
  endtask

  // Check and model every cycle
  always @(posedge clk) begin
    int t;
    cmd_entry c;
    uop_entry e;
    transfer_entry x;

    if (!rst_n && !rst_before) begin
      check(!uop_valid && !res_issue_valid && cmd_valid == 2'b00, "outputs quiet in reset");
      check(!iss_ready && !tload_valid && !tstore_valid, "ready and engine requests low in reset");
    end
    rst_before = rst_n;

    // Present the next instruction
    if (iss_valid && iss_ready) begin
      void'(send_q.pop_front());
    end
    if (send_q.size() > 0 && rst_n) begin
      iss_valid  <= 1'b1;
      iss_thread <= send_q[0].thread;
      iss_instr  <= send_q[0].word;
      iss_scalar <= send_q[0].scalar;
    end else begin
      iss_valid <= 1'b0;
    end

    // Match micro-ops and results
    if (rst_n && (uop_valid || res_issue_valid)) begin
      t = uop_valid ? int'(uop_thread) : int'(res_issue_thread);
      if (expect_uop[t].size() == 0) begin
        check(1'b0, $sformatf("unexpected micro-op %02h on thread %0d", uop_op, t));
      end else begin
        e = expect_uop[t].pop_front();
        check_uop(t[0], e);
      end
      uop_count++;
      if (uop_valid) begin
        if (last_thread_seen == t) begin
          same_thread++;
        end else if (last_thread_seen >= 0) begin
          alternations++;
        end
        last_thread_seen = t;
      end
    end else if (rst_n) begin
      check(!fma_issue, "fma_issue without a micro-op");
    end
    if (fma_issue) begin
      fma_count++;
    end
    if (rst_n && res_issue_valid) begin
      results_out++;
      result_ready_at.push_back(cyc + 9);
    end
    check(results_out <= 4, $sformatf("%0d results outstanding", results_out));

    // Count illegal pulses
    for (int k = 0; k < 2; k++) begin
      if (rst_n && illegal[k]) begin
        seen_illegal[k]++;
      end
    end

    // Record this cycle's bank commands
    if (cmd_valid[0]) begin
      c.write = cmd_write[0];
      c.stream = cmd_stream[0];
      c.rmw = cmd_rmw[0];
      c.index = cmd_index0;
      c.lanes = cmd_lanes0;
      seen_cmd0[cyc] = c;
    end
    if (cmd_valid[1]) begin
      c.write = cmd_write[1];
      c.stream = cmd_stream[1];
      c.rmw = cmd_rmw[1];
      c.index = cmd_index1;
      c.lanes = cmd_lanes1;
      seen_cmd1[cyc] = c;
    end
    seen_valid0[cyc] = cmd_valid[0];
    seen_valid1[cyc] = cmd_valid[1];
    starved_at0[cyc] = spad_starved[0];
    starved_at1[cyc] = spad_starved[1];

    // Compare the commands of the previous cycle, now that its stream reads are known
    if (rst_n) begin
      int p;
      p = cyc - 1;
      if (expect_cmd0.exists(p)) begin
        check(seen_valid0.exists(p) && seen_valid0[p], $sformatf("missing command on bank 0 in cycle %0d", p));
        if (seen_cmd0.exists(p)) begin
          check(seen_cmd0[p].write == expect_cmd0[p].write && seen_cmd0[p].stream == expect_cmd0[p].stream
                && seen_cmd0[p].rmw == expect_cmd0[p].rmw && seen_cmd0[p].index == expect_cmd0[p].index,
                $sformatf("bank 0 command in cycle %0d", p));
          if (expect_cmd0[p].write) begin
            check(seen_cmd0[p].lanes == expect_cmd0[p].lanes, "bank 0 write lanes");
          end
        end
      end else begin
        check(!(seen_valid0.exists(p) && seen_valid0[p]), $sformatf("stray command on bank 0 in cycle %0d", p));
      end
      if (expect_cmd1.exists(p)) begin
        check(seen_valid1.exists(p) && seen_valid1[p], $sformatf("missing command on bank 1 in cycle %0d", p));
        if (seen_cmd1.exists(p)) begin
          check(seen_cmd1[p].write == expect_cmd1[p].write && seen_cmd1[p].stream == expect_cmd1[p].stream
                && seen_cmd1[p].rmw == expect_cmd1[p].rmw && seen_cmd1[p].index == expect_cmd1[p].index,
                $sformatf("bank 1 command in cycle %0d", p));
          if (expect_cmd1[p].write) begin
            check(seen_cmd1[p].lanes == expect_cmd1[p].lanes, "bank 1 write lanes");
          end
        end
      end else begin
        check(!(seen_valid1.exists(p) && seen_valid1[p]), $sformatf("stray command on bank 1 in cycle %0d", p));
      end
    end

    // Return compare results
    if (cmp_due.exists(cyc + 1)) begin
      cmp_valid <= 1'b1;
      cmp_bits  <= 8'(cmp_due[cyc + 1]);
    end else begin
      cmp_valid <= 1'b0;
      cmp_bits  <= 8'hXX;
    end

    // Return result credits
    if (rst_n && res_credit) begin
      results_out--;
    end
    if (host_ready && result_ready_at.size() > 0 && result_ready_at[0] <= cyc) begin
      void'(result_ready_at.pop_front());
      res_credit <= 1'b1;
    end else begin
      res_credit <= 1'b0;
    end

    // Accept tensor transfers
    if (rst_n && tload_valid) begin
      if (tload_new) begin
        check(last_vst_write < cyc, "TLOAD handed over before an earlier VST wrote");
      end
      tload_new = 1'b0;
    end
    if (rst_n && tload_valid && tload_ready) begin
      t = int'(tload_thread);
      if (expect_load[t].size() == 0) begin
        check(1'b0, "unexpected TLOAD");
      end else begin
        x = expect_load[t].pop_front();
        check(tload_line == x.line && tload_row == x.row && tload_count == x.count, "TLOAD fields");
        start_transfer(1'b0, t[0], x);
      end
      tload_new = 1'b1;
    end
    if (rst_n && tstore_valid) begin
      if (tstore_new) begin
        check(last_vst_write < cyc, "TSTORE handed over before an earlier VST wrote");
      end
      tstore_new = 1'b0;
    end
    if (rst_n && tstore_valid && tstore_ready) begin
      t = int'(tstore_thread);
      if (expect_store[t].size() == 0) begin
        check(1'b0, "unexpected TSTORE");
      end else begin
        x = expect_store[t].pop_front();
        check(tstore_line == x.line && tstore_row == x.row && tstore_count == x.count, "TSTORE fields");
        start_transfer(1'b1, t[0], x);
      end
      tstore_new = 1'b1;
    end

    // Turn arriving lines into row requests
    fill_timer++;
    if (line_q.size() > 0 && fill_timer >= fill_gap) begin
      row_entry r;
      r = line_q.pop_front();
      bank_q0.push_back(r);
      bank_q1.push_back(r);
      fill_timer = 0;
    end

    // Engines use a bank only in a cycle without a sequencer command, and
    // keep out of the two cycles between a merge read and its write
    for (int b = 0; b < 2; b++) begin
      if (engine_block[b] > 0) begin
        engine_block[b]--;
      end
    end
    if (cmd_valid[0] && cmd_rmw[0]) begin
      engine_block[0] = 3;
    end
    if (cmd_valid[1] && cmd_rmw[1]) begin
      engine_block[1] = 3;
    end
    if (bank_q0.size() > 0) begin
      if (!cmd_valid[0] && engine_block[0] == 0) begin
        finish_row(bank_q0.pop_front());
        bank_wait[0] = 0;
      end else begin
        bank_wait[0]++;
      end
    end else begin
      bank_wait[0] = 0;
    end
    if (bank_q1.size() > 0) begin
      if (!cmd_valid[1] && engine_block[1] == 0) begin
        finish_row(bank_q1.pop_front());
        bank_wait[1] = 0;
      end else begin
        bank_wait[1]++;
      end
    end else begin
      bank_wait[1] = 0;
    end
    if (spad_starved != 2'b00) begin
      starved_cycles++;
    end
    spad_starved[0] <= bank_wait[0] >= 4;
    spad_starved[1] <= bank_wait[1] >= 4;

    // Keep fills running
    if (fills_on && line_q.size() < 4) begin
      row_entry r;
      r = '0;
      r.id = 16'hFFFF;
      line_q.push_back(r);
    end

    load_pending[0]  <= thread_pending(1'b0, 1'b0);
    load_pending[1]  <= thread_pending(1'b0, 1'b1);
    store_pending[0] <= thread_pending(1'b1, 1'b0);
    store_pending[1] <= thread_pending(1'b1, 1'b1);

    if (random_stalls) begin
      tload_ready  <= ($urandom % 4) != 0;
      tstore_ready <= ($urandom % 4) != 0;
      host_ready   = ($urandom % 3) != 0;
    end

    cyc++;
  end

  // Give background fills a transfer of their own
  initial begin
    rows_left[65535] = 1000000000;
    transfer_thread[65535] = 2;
    transfer_store[65535] = 0;
  end

  // Reset the models
  function automatic void clear_models();
    for (int t = 0; t < 2; t++) begin
      expect_uop[t].delete();
      expect_load[t].delete();
      expect_store[t].delete();
      expect_illegal[t] = 0;
      seen_illegal[t] = 0;
      sync_armed[t] = 1'b0;
      sync_need[t] = 0;
      transfers_sent[t] = 0;
      done_cycle[t].delete();
      for (int m = 0; m < 8; m++) begin
        mask_model[t][m] = 8'hFF;
      end
      for (int r = 0; r < 32; r++) begin
        last_write[t][r] = -100;
      end
    end
    for (int r = 0; r < 128; r++) begin
      vst_write_cycle[r] = -100;
    end
    last_vst_write = -100;
    slot_used.delete();
    expect_cmd0.delete();
    expect_cmd1.delete();
    window0.delete();
    window1.delete();
    engine_block[0] = 0;
    engine_block[1] = 0;
    send_q.delete();
    result_ready_at.delete();
    results_out = 0;
    cmp_due.delete();
    line_q.delete();
    bank_q0.delete();
    bank_q1.delete();
    foreach (rows_left[id]) begin
      if (id != 65535) begin
        rows_left[id] = 0;
      end
    end
    tload_new = 1'b1;
    tstore_new = 1'b1;
  endfunction

  // Drive control inputs between edges, away from the sampling edge
  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    clear_models();
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
  endtask

  task automatic set_load_ready(input bit value);
    @(negedge clk);
    tload_ready = value;
  endtask

  task automatic set_enable(input logic [1:0] value);
    @(negedge clk);
    thread_enable = value;
  endtask

  int test_start;
  int test_uops;

  task automatic begin_test(input string name);
    test_errors = errors;
    test_start = cyc;
    test_uops = uop_count;
    $display("test %s", name);
  endtask

  task automatic end_test();
    $display("  %0d micro-ops and results in %0d cycles", uop_count - test_uops, cyc - test_start);
    if (errors == test_errors) begin
      tests_passed++;
      $display("  passed");
    end else begin
      tests_failed++;
      $display("  FAILED with %0d errors", errors - test_errors);
    end
  endtask

  // Wait until everything sent has issued and the threads are idle
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((send_q.size() > 0 || expect_uop[0].size() > 0 || expect_uop[1].size() > 0
            || expect_load[0].size() > 0 || expect_load[1].size() > 0
            || expect_store[0].size() > 0 || expect_store[1].size() > 0
            || thread_busy != 2'b00 || iss_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (12) @(posedge clk);
    check(waited < limit, $sformatf("threads still busy after %0d cycles: %0d and %0d micro-ops left",
                                    limit, expect_uop[0].size(), expect_uop[1].size()));
    check(expect_illegal[0] == seen_illegal[0] && expect_illegal[1] == seen_illegal[1],
          $sformatf("illegal pulses %0d/%0d, expected %0d/%0d", seen_illegal[0], seen_illegal[1],
                    expect_illegal[0], expect_illegal[1]));
  endtask

  // Issue one producer and a consumer after a number of independent fillers
  task automatic distance(input logic [5:0] producer, input int fillers, input int port, input int expect_gap);
    int first;
    int gap;
    logic [63:0] w;
    first = program_index + 1;
    send(0, with_b(instr(producer, 5'd1, 5'd2, 5'd3, 5'd4), 2'd0, 7'd0, 16'd0));
    for (int k = 0; k < fillers; k++) begin
      send(0, instr(VFMA, 5'(10 + k), 5'd2, 5'd3, 5'd4));
    end
    case (port)
      0:       w = instr(VFMA, 5'd20, 5'd1, 5'd3, 5'd4);
      1:       w = instr(VFMA, 5'd20, 5'd2, 5'd1, 5'd4);
      default: w = instr(VFMA, 5'd20, 5'd2, 5'd3, 5'd1);
    endcase
    send(0, w);
    @(posedge clk);
    while (!issue_of.exists(first + fillers + 1)) begin
      @(posedge clk);
    end
    gap = issue_of[first + fillers + 1] - issue_of[first];
    check(gap == expect_gap, $sformatf("producer %02h, %0d fillers, port %0d: gap %0d, expected %0d",
                                       producer, fillers, port, gap, expect_gap));
    drain(200);
  endtask

  // Count FMA micro-ops over a window
  task automatic measure(input int window, output int count);
    int start;
    start = fma_count;
    repeat (window) @(posedge clk);
    count = fma_count - start;
  endtask

  // Draw random instructions
  function automatic logic [63:0] random_instr();
    logic [63:0] w;
    int pick;
    logic [4:0] vd;
    pick = $urandom % 100;
    w = {$urandom, $urandom};
    w[35] = ($urandom % 3) == 0;
    if (pick < 10) begin
      w[63:58] = 6'(1 + $urandom % 7);
      w[57:56] = 2'($urandom % 2);
    end else if (pick < 16) begin
      vd = 5'($urandom % 28);
      w = tensor(($urandom % 2) ? TFMA : TDOT8, vd, 5'($urandom % 32), 7'($urandom), 7'(1 + $urandom % 12));
      w[35] = ($urandom % 4) == 0;
      w[34:32] = 3'($urandom);
    end else if (pick < 20) begin
      w[63:58] = VDOT8;
    end else if (pick < 38) begin
      w[63:58] = 6'(6'h10 + $urandom % 15);
    end else if (pick < 48) begin
      w[63:58] = 6'(6'h20 + $urandom % 6);
    end else if (pick < 58) begin
      w[63:58] = 6'(6'h28 + $urandom % 6);
    end else if (pick < 63) begin
      w[63:58] = 6'(6'h30 + $urandom % 3);
    end else if (pick < 67) begin
      w[63:58] = VRCP;
      w[35] = 1'b0;
    end else if (pick < 74) begin
      w[63:58] = ($urandom % 2) ? VREDF : VREDI;
    end else if (pick < 84) begin
      w[63:58] = VST;
    end else if (pick < 90) begin
      w = transfer(($urandom % 2) ? TLOAD : TSTORE, 7'(2 * ($urandom % 64)), 7'(1 + $urandom % 4));
      w[35] = 1'b0;
    end else if (pick < 93) begin
      w[63:58] = VSYNC;
    end else if (pick < 96) begin
      w[63:58] = NOP;
    end else begin
      w[63:58] = 6'($urandom);
    end
    return w;
  endfunction

  // Run the tests
  int rate_one;
  int rate_two;

  initial begin
    begin_test("reset values");
    clear_models();
    apply_reset(4);
    repeat (4) @(posedge clk);
    check(iss_ready, "iss_ready low after reset");
    check(thread_busy == 2'b00, "threads busy after reset");
    end_test();

    begin_test("dependent FMA at each distance");
    for (int fillers = 0; fillers <= 7; fillers++) begin
      for (int port = 0; port < 3; port++) begin
        distance(VFMA, fillers, port, (fillers + 1 > 5) ? fillers + 1 : 5);
      end
    end
    end_test();

    begin_test("dependent consumers of integer and DOT8 producers");
    for (int fillers = 0; fillers <= 3; fillers++) begin
      distance(VADD, fillers, 0, (fillers + 1 > 2) ? fillers + 1 : 2);
      distance(VDOT8, fillers, 2, (fillers + 1 > 3) ? fillers + 1 : 3);
    end
    end_test();

    begin_test("short write after long write to one register");
    send(0, instr(VFMA, 5'd5, 5'd1, 5'd2, 5'd3));
    send(0, instr(VADD, 5'd5, 5'd1, 5'd2, 5'd0));
    send(0, instr(VDOT8, 5'd6, 5'd1, 5'd2, 5'd3));
    send(0, instr(VADD, 5'd7, 5'd1, 5'd2, 5'd0));
    send(0, instr(VADD, 5'd5, 5'd5, 5'd6, 5'd0));
    drain(200);
    end_test();

    begin_test("operand sources and selects");
    send(0, with_b(instr(VFMA, 5'd1, 5'd2, 5'd0, 5'd3), 2'd1, 7'd9, 16'd0));
    send(0, with_b(instr(VFMA, 5'd1, 5'd2, 5'd0, 5'd3), 2'd2, 7'd0, 16'd0), 32'hDEADBEEF);
    send(0, with_b(instr(VFMA, 5'd1, 5'd2, 5'd0, 5'd3), 2'd3, 7'd0, 16'h4040));
    send(0, with_fmt(with_b(instr(VFMS, 5'd1, 5'd2, 5'd0, 5'd3), 2'd3, 7'd0, 16'h4040), 2'd1));
    send(0, with_b(instr(VFMUL, 5'd4, 5'd2, 5'd6, 5'd0), 2'd0, 7'd0, 16'd0));
    send(0, with_b(instr(VFADD, 5'd4, 5'd2, 5'd6, 5'd0), 2'd0, 7'd0, 16'd0));
    send(0, with_b(instr(VFSUB, 5'd4, 5'd2, 5'd6, 5'd0), 2'd3, 7'd0, 16'h3F00));
    send(0, with_fmt(with_b(instr(VFADD, 5'd4, 5'd2, 5'd6, 5'd0), 2'd1, 7'd17, 16'd0), 2'd1));
    send(0, with_b(instr(VADD, 5'd8, 5'd2, 5'd6, 5'd0), 2'd3, 7'd0, 16'hFFF0));
    send(0, with_b(instr(VMOV, 5'd9, 5'd0, 5'd0, 5'd0), 2'd1, 7'd33, 16'd0));
    send(0, with_b(instr(VSWAP, 5'd9, 5'd0, 5'd8, 5'd0), 2'd0, 7'd0, 16'd0));
    send(0, with_b(instr(VLOG2S, 5'd10, 5'd0, 5'd0, 5'd0), 2'd3, 7'd0, 16'h4000));
    send(0, with_b(instr(VFCMPLT, 5'd2, 5'd10, 5'd0, 5'd0), 2'd3, 7'd0, 16'h00F0));
    send(0, with_b(instr(VDOT8, 5'd11, 5'd2, 5'd0, 5'd3), 2'd3, 7'd0, 16'h0001));
    send(0, with_b(instr(VREDF, 5'd0, 5'd0, 5'd0, 5'd0), 2'd3, 7'd0, 16'h4100));
    send(0, with_b(instr(VREDI, 5'd0, 5'd0, 5'd4, 5'd0), 2'd0, 7'd0, 16'd0));
    send(0, with_b(instr(VREDI, 5'd0, 5'd0, 5'd0, 5'd0), 2'd3, 7'd0, 16'h8001));
    drain(300);
    end_test();

    begin_test("predication selects");
    send(0, {MSET, 2'd0, 5'd3, 15'd0, 1'b0, 3'd0, 2'd0, 14'd0, 16'h005A});
    send(0, instr(VFMA, 5'd12, 5'd1, 5'd2, 5'd3));
    send(0, with_pred(instr(VFMA, 5'd12, 5'd1, 5'd2, 5'd3), 3'd3));
    send(0, with_pred(instr(VADD, 5'd12, 5'd1, 5'd2, 5'd0), 3'd3));
    send(0, with_pred(with_b(instr(VMOV, 5'd13, 5'd0, 5'd0, 5'd0), 2'd1, 7'd40, 16'd0), 3'd3));
    send(0, with_pred(instr(VDOT8, 5'd13, 5'd1, 5'd2, 5'd3), 3'd3));
    send(0, with_pred(instr(VRCPS, 5'd13, 5'd0, 5'd2, 5'd0), 3'd3));
    send(0, with_pred(with_b(instr(VREDI, 5'd0, 5'd0, 5'd13, 5'd0), 2'd0, 7'd0, 16'd0), 3'd3));
    send(0, with_pred(tensor(TFMA, 5'd20, 5'd1, 7'd50, 7'd7), 3'd3));
    drain(300);
    end_test();

    begin_test("VRCP expansion");
    send(0, instr(VRCP, 5'd4, 5'd0, 5'd7, 5'd5));
    send(0, with_b(instr(VRCP, 5'd6, 5'd0, 5'd0, 5'd8), 2'd1, 7'd21, 16'd0));
    send(1, with_b(instr(VRCP, 5'd6, 5'd0, 5'd0, 5'd8), 2'd2, 7'd0, 16'd0), 32'h40400000);
    send(1, with_b(instr(VRCP, 5'd9, 5'd0, 5'd0, 5'd10), 2'd3, 7'd0, 16'h4080));
    drain(400);
    end_test();

    begin_test("compare, mask stalls and MRD");
    begin
      int first;
      first = program_index + 1;
      send(0, with_b(instr(VCMPEQ, 5'd1, 5'd2, 5'd0, 5'd0), 2'd3, 7'd0, 16'h00C3));
      send(0, with_pred(instr(VADD, 5'd14, 5'd1, 5'd2, 5'd0), 3'd1));
      send(0, with_b(with_pred(instr(VCMPLT, 5'd1, 5'd2, 5'd0, 5'd0), 3'd1), 2'd3, 7'd0, 16'h0011));
      send(0, {MRD, 2'd0, 5'd0, 5'd1, 10'd0, 1'b0, 3'd0, 32'd0});
      send(0, {MNOT, 2'd0, 5'd2, 5'd1, 10'd0, 1'b0, 3'd0, 32'd0});
      send(0, {MAND, 2'd0, 5'd3, 5'd1, 5'd2, 5'd0, 1'b0, 3'd0, 32'd0});
      send(0, {MOR, 2'd0, 5'd4, 5'd1, 5'd2, 5'd0, 1'b0, 3'd0, 32'd0});
      send(0, {MXOR, 2'd0, 5'd5, 5'd4, 5'd3, 5'd0, 1'b0, 3'd0, 32'd0});
      send(0, {MRD, 2'd0, 5'd0, 5'd5, 10'd0, 1'b0, 3'd0, 32'd0});
      send(0, with_pred(instr(VST, 5'd0, 5'd3, 5'd0, 5'd0), 3'd5));
      send(1, {MRD, 2'd0, 5'd0, 5'd1, 10'd0, 1'b0, 3'd0, 32'd0});
      drain(300);
      check(issue_of[first + 1] - issue_of[first] == 8,
            $sformatf("predicated op after its compare: gap %0d, expected 8", issue_of[first + 1] - issue_of[first]));
    end
    end_test();

    begin_test("VST merge window and row order");
    send(0, {MSET, 2'd0, 5'd2, 15'd0, 1'b0, 3'd0, 2'd0, 14'd0, 16'h0033});
    send(0, with_pred(with_b(instr(VST, 5'd0, 5'd4, 5'd0, 5'd0), 2'd0, 7'd10, 16'd0), 3'd2));
    send(0, with_b(instr(VMOV, 5'd6, 5'd0, 5'd0, 5'd0), 2'd1, 7'd10, 16'd0));
    send(1, with_b(instr(VMOV, 5'd6, 5'd0, 5'd0, 5'd0), 2'd1, 7'd12, 16'd0));
    send(1, with_b(instr(VST, 5'd0, 5'd4, 5'd0, 5'd0), 2'd0, 7'd12, 16'd0));
    send(1, with_b(instr(VADD, 5'd6, 5'd0, 5'd0, 5'd0), 2'd1, 7'd12, 16'd0));
    send(0, with_b(instr(VST, 5'd0, 5'd4, 5'd0, 5'd0), 2'd0, 7'd11, 16'd0));
    send(0, transfer(TSTORE, 7'd10, 7'd1), 32'h123);
    send(1, with_pred(with_b(instr(VST, 5'd0, 5'd4, 5'd0, 5'd0), 2'd0, 7'd14, 16'd0), 3'd0));
    send(1, transfer(TLOAD, 7'd20, 7'd2), 32'h456);
    drain(300);
    end_test();

    begin_test("result credits");
    host_ready = 1'b0;
    for (int k = 0; k < 6; k++) begin
      send(k % 2, with_b(instr(VREDI, 5'd0, 5'd0, 5'(k), 5'd0), 2'd0, 7'd0, 16'd0));
    end
    repeat (80) @(posedge clk);
    check(results_out == 4, $sformatf("%0d results issued with no credit returned, expected 4", results_out));
    check(expect_uop[0].size() + expect_uop[1].size() == 2, "two reductions still waiting for credits");
    host_ready = 1'b1;
    drain(200);
    end_test();

    begin_test("VSYNC waits for transfers");
    set_load_ready(1'b0);
    send(0, transfer(TLOAD, 7'd64, 7'd6), 32'h1000);
    send(0, transfer(TSTORE, 7'd80, 7'd3), 32'h2000);
    send(0, {VSYNC, 58'd0});
    send(0, instr(VADD, 5'd1, 5'd2, 5'd3, 5'd0));
    send(1, instr(VADD, 5'd1, 5'd2, 5'd3, 5'd0));
    repeat (30) @(posedge clk);
    check(expect_uop[0].size() == 1, "thread 0 passed VSYNC while its TLOAD waited");
    check(expect_uop[1].size() == 0, "thread 1 held up by the other thread's VSYNC");
    set_load_ready(1'b1);
    drain(400);
    end_test();

    begin_test("thread enable");
    set_enable(2'b01);
    send(1, instr(VADD, 5'd1, 5'd2, 5'd3, 5'd0));
    send(0, instr(VADD, 5'd1, 5'd2, 5'd3, 5'd0));
    repeat (40) @(posedge clk);
    check(expect_uop[1].size() == 1 && expect_uop[0].size() == 0, "disabled thread issued");
    check(thread_busy[1], "disabled thread with work not busy");
    set_enable(2'b11);
    drain(100);
    end_test();

    begin_test("illegal instructions");
    send(0, {6'h0B, 58'd0});
    send(0, with_fmt(instr(VFMA, 5'd1, 5'd2, 5'd3, 5'd4), 2'd2));
    send(0, with_pred(instr(VFADD, 5'd1, 5'd2, 5'd3, 5'd4), 3'd1));
    send(0, with_pred(instr(VRCP, 5'd1, 5'd2, 5'd3, 5'd4), 3'd1));
    send(0, tensor(TFMA, 5'd1, 5'd2, 7'd0, 7'd0));
    send(0, tensor(TDOT8, 5'd28, 5'd2, 7'd0, 7'd3));
    send(0, transfer(TLOAD, 7'd3, 7'd1));
    send(0, transfer(TSTORE, 7'd2, 7'd0));
    send(1, with_b(tensor(TFMA, 5'd1, 5'd2, 7'd0, 7'd3), 2'd0, 7'd0, 16'd0));
    send(1, with_fmt(tensor(TFMA, 5'd1, 5'd2, 7'd0, 7'd3), 2'd3));
    send(0, instr(VADD, 5'd1, 5'd2, 5'd3, 5'd0));
    send(1, {NOP, 58'd0});
    send(1, instr(VADD, 5'd1, 5'd2, 5'd3, 5'd0));
    drain(200);
    end_test();

    begin_test("one thread TFMA rate with fills");
    fills_on = 1'b1;
    for (int k = 0; k < 30; k++) begin
      send(0, tensor(TFMA, 5'd0, 5'd30, 7'(k), 7'd60));
    end
    repeat (300) @(posedge clk);
    measure(1000, rate_one);
    drain(3000);
    $display("  FMA micro-ops per 1000 cycles, one thread: %0d", rate_one);
    check(rate_one == 1000, "one thread does not sustain one FMA per cycle");
    end_test();

    begin_test("two thread TFMA rate with fills");
    for (int k = 0; k < 14; k++) begin
      send(0, tensor(TFMA, 5'd0, 5'd30, 7'd0, 7'd60));
      send(1, tensor(TFMA, 5'd5, 5'd31, 7'd64, 7'd60));
    end
    repeat (300) @(posedge clk);
    alternations = 0;
    same_thread = 0;
    measure(1000, rate_two);
    check(same_thread == 0, $sformatf("threads did not alternate (%0d repeats)", same_thread));
    $display("  threads alternated %0d times in the window", alternations);
    drain(4000);
    fills_on = 1'b0;
    $display("  FMA micro-ops per 1000 cycles, two threads: %0d", rate_two);
    check(rate_two == 1000, "two threads do not sustain one FMA per cycle");
    end_test();

    begin_test("integer op of one thread beside the other thread's FMA stream");
    begin
      int stream;
      int last_add;
      stream = program_index + 1;
      send(0, tensor(TFMA, 5'd0, 5'd30, 7'd0, 7'd120));
      repeat (20) @(posedge clk);
      for (int k = 0; k < 10; k++) begin
        send(1, instr(VADD, 5'(1 + k), 5'd20, 5'd21, 5'd0));
      end
      drain(500);
      last_add = 0;
      for (int k = 1; k <= 10; k++) begin
        if (issue_of[stream + k] > last_add) begin
          last_add = issue_of[stream + k];
        end
      end
      check(last_add < issue_of[stream], $sformatf("integer ops waited for the whole stream (last at %0d, stream ended at %0d)",
                                                   last_add, issue_of[stream]));
      $display("  ten integer ops done %0d cycles before the stream ended", issue_of[stream] - last_add);
    end
    end_test();

    begin_test("stream reads wait for VST writes to their row");
    begin
      int first;
      first = program_index + 1;
      send(0, with_b(instr(VST, 5'd0, 5'd4, 5'd0, 5'd0), 2'd0, 7'd30, 16'd0));
      send(0, with_b(instr(VMOV, 5'd6, 5'd0, 5'd0, 5'd0), 2'd1, 7'd30, 16'd0));
      drain(100);
      check(issue_of[first + 1] - issue_of[first] == 7,
            $sformatf("read after full VST: gap %0d, expected 7", issue_of[first + 1] - issue_of[first]));
      first = program_index + 1;
      send(0, {MSET, 2'd0, 5'd1, 15'd0, 1'b0, 3'd0, 2'd0, 14'd0, 16'h000F});
      send(0, with_pred(with_b(instr(VST, 5'd0, 5'd4, 5'd0, 5'd0), 2'd0, 7'd31, 16'd0), 3'd1));
      send(1, with_b(instr(VMOV, 5'd6, 5'd0, 5'd0, 5'd0), 2'd1, 7'd31, 16'd0));
      send(0, with_b(instr(VMOV, 5'd7, 5'd0, 5'd0, 5'd0), 2'd1, 7'd33, 16'd0));
      drain(100);
      first = program_index + 1;
      send(0, with_b(instr(VST, 5'd0, 5'd4, 5'd0, 5'd0), 2'd0, 7'd40, 16'd0));
      send(1, with_b(instr(VMOV, 5'd6, 5'd0, 5'd0, 5'd0), 2'd1, 7'd40, 16'd0));
      drain(100);
      check(issue_of[first + 1] - issue_of[first] >= 7, "read on the other thread passed the VST write");
    end
    end_test();

    begin_test("starved bank pauses new accesses");
    fills_on = 1'b1;
    starved_cycles = 0;
    for (int k = 0; k < 60; k++) begin
      send(k % 2, with_b(instr(VMOV, 5'(k % 16), 5'd0, 5'd0, 5'd0), 2'd1, 7'(2 * (k % 60)), 16'd0));
      if (k % 10 == 0) begin
        send(k % 2, with_b(instr(VST, 5'd0, 5'd20, 5'd0, 5'd0), 2'd0, 7'(2 * k + 2), 16'd0));
      end
    end
    drain(1000);
    fills_on = 1'b0;
    check(starved_cycles > 0, "the bank was never starved, so the pause was not exercised");
    $display("  %0d cycles with a starved bank", starved_cycles);
    end_test();

    begin_test("random mix with stalls");
    random_stalls = 1'b1;
    fills_on = 1'b1;
    for (int k = 0; k < 3000; k++) begin
      bit t;
      t = 1'($urandom % 2);
      send(t, random_instr(), $urandom);
      while (send_q.size() > 6) begin
        @(posedge clk);
      end
    end
    drain(20000);
    random_stalls = 1'b0;
    @(negedge clk);
    tload_ready = 1'b1;
    tstore_ready = 1'b1;
    host_ready = 1'b1;
    fills_on = 1'b0;
    end_test();

    begin_test("reset in flight");
    send(0, tensor(TFMA, 5'd0, 5'd30, 7'd0, 7'd50));
    send(1, with_b(instr(VCMPEQ, 5'd1, 5'd2, 5'd0, 5'd0), 2'd3, 7'd0, 16'h0000));
    send(1, with_pred(instr(VST, 5'd0, 5'd3, 5'd0, 5'd0), 3'd1));
    repeat (12) @(posedge clk);
    apply_reset(3);
    repeat (4) @(posedge clk);
    check(thread_busy == 2'b00, "threads busy after reset");
    for (int m = 0; m < 8; m++) begin
      send(m % 2, {MRD, 2'd0, 5'd0, 5'(m), 10'd0, 1'b0, 3'd0, 32'd0});
    end
    send(0, instr(VFMA, 5'd1, 5'd2, 5'd3, 5'd4));
    drain(200);
    end_test();

    $display("%0d checks, %0d failed", checks, errors);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #4000000;
    $display("timeout");
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

endmodule
