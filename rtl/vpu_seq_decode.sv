// Decode and expansion of one thread

module vpu_seq_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic [63:0] head_instr,
  input  logic [31:0] head_scalar,
  output logic        head_pop,
  input  logic        take,
  input  logic        sync_clear,
  output logic        illegal,
  output logic [4:0]  look_a,
  output logic [4:0]  look_b,
  output logic [4:0]  look_c,
  output logic [4:0]  look_d,
  input  logic [5:0]  found_a,
  input  logic [5:0]  found_b,
  input  logic [5:0]  found_c,
  input  logic [5:0]  found_d,
  output logic        next_valid,
  output logic        next_uop,
  output logic        next_maskop,
  output logic        next_mrd,
  output logic        next_tload,
  output logic        next_tstore,
  output logic [5:0]  next_op,
  output logic [1:0]  next_fmt,
  output logic [4:0]  next_rd,
  output logic [4:0]  next_ra,
  output logic [4:0]  next_rb,
  output logic [4:0]  next_rc,
  output logic        next_use_a,
  output logic        next_use_b,
  output logic        next_use_c,
  output logic [2:0]  next_fixed_a,
  output logic [2:0]  next_fixed_b,
  output logic [2:0]  next_fixed_c,
  output logic        next_wen,
  output logic [2:0]  next_depth,
  output logic [15:0] next_imm,
  output logic [31:0] next_scalar,
  output logic        next_pred,
  output logic [7:0]  next_pm,
  output logic        next_stream,
  output logic [6:0]  next_row,
  output logic [6:0]  next_count,
  output logic        next_vst,
  output logic        next_cmp,
  output logic        next_result,
  output logic [1:0]  next_kind,
  output logic        next_fma,
  output logic [7:0]  next_ma,
  output logic [7:0]  next_mb,
  output logic [7:0]  next_md,
  output logic [5:0]  next_due_a,
  output logic [5:0]  next_due_b,
  output logic [5:0]  next_due_c,
  output logic [5:0]  next_due_d
);

  localparam logic [2:0] SEL_ROW    = 3'd3;
  localparam logic [2:0] SEL_SCALAR = 3'd4;
  localparam logic [2:0] SEL_IMM    = 3'd5;
  localparam logic [2:0] SEL_BF16   = 3'd6;
  localparam logic [2:0] SEL_FP32   = 3'd7;
  localparam logic [15:0] ONE_HIGH  = 16'h3F80;

  localparam logic [2:0] DEPTH_ONE  = 3'b001;
  localparam logic [2:0] DEPTH_TWO  = 3'b010;
  localparam logic [2:0] DEPTH_FOUR = 3'b100;

  // Split the instruction word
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

  assign op    = head_instr[63:58];
  assign fmt   = head_instr[57:56];
  assign vd    = head_instr[55:51];
  assign va    = head_instr[50:46];
  assign vb    = head_instr[45:41];
  assign vc    = head_instr[40:36];
  assign pred  = head_instr[35];
  assign pm    = head_instr[34:32];
  assign bsrc  = head_instr[31:30];
  assign row   = head_instr[29:23];
  assign count = head_instr[22:16];
  assign imm   = head_instr[15:0];

  // Hold the expansion state
  logic       active;
  logic [2:0] step_reg;
  logic [6:0] row_reg;
  logic [6:0] left_reg;
  logic [2:0] step;

  assign step = active ? step_reg : 3'd0;

  // Classify the opcode
  logic is_nop;
  logic is_fma;
  logic is_fmul;
  logic is_fadd;
  logic is_fsub;
  logic is_tfma;
  logic is_vdot;
  logic is_tdot;
  logic is_int;
  logic is_move;
  logic is_icmp;
  logic is_fcmp;
  logic is_maskop;
  logic is_mrd;
  logic is_seed;
  logic is_vrcp;
  logic is_redf;
  logic is_redi;
  logic is_vst;
  logic is_tload;
  logic is_tstore;
  logic is_vsync;
  logic is_tensor;
  logic is_known;

  assign is_nop    = op == 6'h00;
  assign is_fma    = (op >= 6'h01) & (op <= 6'h04);
  assign is_fmul   = op == 6'h05;
  assign is_fadd   = op == 6'h06;
  assign is_fsub   = op == 6'h07;
  assign is_tfma   = op == 6'h08;
  assign is_vdot   = op == 6'h09;
  assign is_tdot   = op == 6'h0A;
  assign is_int    = (op >= 6'h10) & (op <= 6'h1B);
  assign is_move   = (op >= 6'h1C) & (op <= 6'h1E);
  assign is_icmp   = (op >= 6'h20) & (op <= 6'h22);
  assign is_fcmp   = (op >= 6'h23) & (op <= 6'h25);
  assign is_maskop = (op >= 6'h28) & (op <= 6'h2C);
  assign is_mrd    = op == 6'h2D;
  assign is_seed   = (op >= 6'h30) & (op <= 6'h32);
  assign is_vrcp   = op == 6'h33;
  assign is_redf   = op == 6'h38;
  assign is_redi   = op == 6'h39;
  assign is_vst    = op == 6'h3B;
  assign is_tload  = op == 6'h3C;
  assign is_tstore = op == 6'h3D;
  assign is_vsync  = op == 6'h3E;
  assign is_tensor = is_tfma | is_tdot;

  assign is_known = is_nop | is_fma | is_fmul | is_fadd | is_fsub | is_tfma | is_vdot | is_tdot
                  | is_int | is_move | is_icmp | is_fcmp | is_maskop | is_mrd | is_seed | is_vrcp
                  | is_redf | is_redi | is_vst | is_tload | is_tstore | is_vsync;

  // Find illegal instructions
  logic bad;

  assign bad = ~is_known
             | ((is_fma | is_tfma) & fmt[1])
             | (pred & (is_fmul | is_fadd | is_fsub | is_vrcp))
             | ((is_tensor | is_tload | is_tstore) & (count == 7'd0))
             | (is_tensor & (vd > 5'd27))
             | ((is_tload | is_tstore) & row[0])
             | (is_tensor & (bsrc != 2'd1));

  // Route operand B of the instruction
  logic       fp_format;
  logic       fp_word;
  logic       b_reg;
  logic       b_row;
  logic       b_scalar;
  logic       b_imm;
  logic       by_scalar;
  logic [2:0] imm_select;
  logic [2:0] b_fixed;
  logic       bf16;

  assign fp_format = is_fma | is_fmul | is_fadd | is_fsub;
  assign fp_word   = is_fcmp | is_seed | is_vrcp | is_redf;
  assign bf16      = fmt == 2'd1;
  assign b_reg     = bsrc == 2'd0;
  assign b_row     = bsrc == 2'd1;
  assign b_scalar  = bsrc == 2'd2;
  assign b_imm     = bsrc == 2'd3;

  // VRCP and VREDF also need imm for the constant 1.0, so their immediate
  // operand travels on the scalar bus instead.
  assign by_scalar = b_imm & (is_vrcp | is_redf);

  assign imm_select = (fp_format & bf16) ? SEL_BF16
                    : ((fp_format | fp_word) ? SEL_FP32 : SEL_IMM);

  assign b_fixed = b_row ? SEL_ROW
                 : ((b_scalar | by_scalar) ? SEL_SCALAR : imm_select);

  // Build the next micro-op
  logic        new_uop;
  logic [5:0]  new_op;
  logic [1:0]  new_fmt;
  logic [4:0]  new_rd;
  logic [4:0]  new_ra;
  logic [4:0]  new_rb;
  logic [4:0]  new_rc;
  logic        new_use_a;
  logic        new_use_b;
  logic        new_use_c;
  logic [2:0]  new_fixed_a;
  logic [2:0]  new_fixed_b;
  logic [2:0]  new_fixed_c;
  logic        new_wen;
  logic [2:0]  new_depth;
  logic [15:0] new_imm;
  logic        new_stream;
  logic        new_result;
  logic [1:0]  new_kind;
  logic        new_fma;
  logic        new_pred;
  logic [6:0]  new_row;
  logic        new_last;
  logic [4:0]  tensor_rd;

  assign tensor_rd = vd + {2'b00, step};
  assign new_row   = (active & is_tensor) ? row_reg : row;

  always_comb begin
    new_uop     = 1'b0;
    new_op      = op;
    new_fmt     = 2'd0;
    new_rd      = vd;
    new_ra      = 5'd0;
    new_use_a   = 1'b0;
    new_fixed_a = 3'd0;
    new_fixed_c = 3'd0;
    new_wen     = 1'b0;
    new_depth   = DEPTH_ONE;
    new_imm     = imm;
    new_stream  = 1'b0;
    new_result  = 1'b0;
    new_kind    = 2'd0;
    new_fma     = 1'b0;
    new_pred    = pred;
    new_last    = 1'b1;

    // Put operand B of the instruction on the B port
    new_rb      = b_reg ? vb : 5'd0;
    new_use_b   = b_reg;
    new_fixed_b = b_fixed;

    // Send the old destination on C under a predicate
    new_rc      = pred ? vd : 5'd0;
    new_use_c   = pred;

    if (is_fma) begin
      new_uop    = 1'b1;
      new_fmt    = fmt;
      new_ra     = va;
      new_use_a  = 1'b1;
      new_rc     = pred ? vd : vc;
      new_use_c  = 1'b1;
      new_wen    = 1'b1;
      new_depth  = DEPTH_FOUR;
      new_stream = b_row;
      new_fma    = 1'b1;
    end else if (is_fmul | is_fadd | is_fsub) begin
      new_uop    = 1'b1;
      new_op     = is_fmul ? 6'h07 : (is_fadd ? 6'h08 : 6'h0A);
      new_fmt    = {1'b0, bf16};
      new_ra     = va;
      new_use_a  = 1'b1;
      new_rc     = 5'd0;
      new_use_c  = 1'b0;
      new_wen    = 1'b1;
      new_depth  = DEPTH_FOUR;
      new_stream = b_row;
      new_fma    = 1'b1;
      if (!is_fmul) begin
        new_rb      = 5'd0;
        new_use_b   = 1'b0;
        new_fixed_b = 3'd0;
        new_rc      = b_reg ? vb : 5'd0;
        new_use_c   = b_reg;
        new_fixed_c = b_fixed;
      end
    end else if (is_tensor) begin
      new_uop     = 1'b1;
      new_op      = is_tfma ? 6'h01 : 6'h09;
      new_fmt     = is_tfma ? fmt : 2'd0;
      new_rd      = tensor_rd;
      new_ra      = va;
      new_use_a   = 1'b1;
      new_rb      = 5'd0;
      new_use_b   = 1'b0;
      new_fixed_b = SEL_ROW;
      new_rc      = tensor_rd;
      new_use_c   = 1'b1;
      new_wen     = 1'b1;
      new_depth   = is_tfma ? DEPTH_FOUR : DEPTH_TWO;
      new_stream  = 1'b1;
      new_fma     = is_tfma;
      new_last    = active ? (left_reg == 7'd1) : (count == 7'd1);
    end else if (is_vdot) begin
      new_uop    = 1'b1;
      new_ra     = va;
      new_use_a  = 1'b1;
      new_rc     = pred ? vd : vc;
      new_use_c  = 1'b1;
      new_wen    = 1'b1;
      new_depth  = DEPTH_TWO;
      new_stream = b_row;
    end else if (is_int | is_icmp | is_fcmp) begin
      new_uop    = 1'b1;
      new_ra     = va;
      new_use_a  = 1'b1;
      new_wen    = is_int;
      new_stream = b_row;
      if (!is_int) begin
        new_rc    = 5'd0;
        new_use_c = 1'b0;
      end
    end else if (is_move | is_seed) begin
      new_uop    = 1'b1;
      new_wen    = 1'b1;
      new_stream = b_row;
    end else if (is_vrcp) begin
      new_uop  = 1'b1;
      new_wen  = 1'b1;
      new_pred = 1'b0;
      new_last = step == 3'd4;
      case (step)
        3'd0: begin
          new_op     = 6'h30;
          new_rc     = 5'd0;
          new_use_c  = 1'b0;
          new_stream = b_row;
        end
        3'd1, 3'd3: begin
          new_op      = 6'h03;
          new_rd      = vc;
          new_ra      = vd;
          new_use_a   = 1'b1;
          new_rc      = 5'd0;
          new_use_c   = 1'b0;
          new_fixed_c = SEL_FP32;
          new_imm     = ONE_HIGH;
          new_depth   = DEPTH_FOUR;
          new_stream  = b_row;
          new_fma     = 1'b1;
        end
        default: begin
          new_op      = 6'h01;
          new_ra      = vd;
          new_use_a   = 1'b1;
          new_rb      = vc;
          new_use_b   = 1'b1;
          new_fixed_b = 3'd0;
          new_rc      = vd;
          new_use_c   = 1'b1;
          new_depth   = DEPTH_FOUR;
          new_fma     = 1'b1;
        end
      endcase
    end else if (is_redf | is_redi) begin
      new_uop     = 1'b1;
      new_op      = is_redf ? 6'h05 : 6'h06;
      new_ra      = b_reg ? vb : 5'd0;
      new_use_a   = b_reg;
      new_fixed_a = b_fixed;
      new_rb      = 5'd0;
      new_use_b   = 1'b0;
      new_fixed_b = is_redf ? SEL_FP32 : 3'd0;
      new_imm     = is_redf ? ONE_HIGH : imm;
      new_rc      = 5'd0;
      new_use_c   = 1'b0;
      new_stream  = b_row;
      new_result  = 1'b1;
      new_kind    = is_redf ? 2'd0 : 2'd1;
    end else if (is_vst) begin
      new_uop     = 1'b1;
      new_ra      = va;
      new_use_a   = 1'b1;
      new_rb      = 5'd0;
      new_use_b   = 1'b0;
      new_fixed_b = 3'd0;
      new_rc      = 5'd0;
      new_use_c   = 1'b0;
    end else begin
      new_rb      = 5'd0;
      new_use_b   = 1'b0;
      new_fixed_b = 3'd0;
      new_rc      = 5'd0;
      new_use_c   = 1'b0;
      new_pred    = 1'b0;
      new_result  = is_mrd;
      new_kind    = 2'd2;
    end
  end

  // Advance the thread
  logic new_valid;
  logic advance;
  logic load;
  logic drop;
  logic sync_done;

  assign new_valid = head_valid & ~bad & ~is_nop & ~is_vsync;
  assign advance    = ~next_valid | take;
  assign load       = advance & new_valid;
  assign sync_done  = is_vsync & ~next_valid & sync_clear;
  assign drop       = head_valid & ~active & (bad | is_nop | sync_done);
  assign head_pop   = (load & new_last) | drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      next_valid <= 1'b0;
      illegal    <= 1'b0;
    end else begin
      illegal <= head_valid & ~active & bad;
      if (advance) begin
        next_valid <= new_valid;
      end
      if (load) begin
        active <= ~new_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      step_reg <= (step == 3'd4) ? 3'd0 : step + 3'd1;
      row_reg  <= new_row + 7'd1;
      left_reg <= (active ? left_reg : count) - 7'd1;
    end
  end

  assign look_a = new_ra;
  assign look_b = new_rb;
  assign look_c = new_rc;
  assign look_d = new_rd;

  // Carry the scoreboard words along while the micro-op waits
  always_ff @(posedge clk) begin
    if (advance) begin
      next_due_a <= found_a;
      next_due_b <= found_b;
      next_due_c <= found_c;
      next_due_d <= found_d;
    end else begin
      next_due_a <= {1'b0, next_due_a[5:1]};
      next_due_b <= {1'b0, next_due_b[5:1]};
      next_due_c <= {1'b0, next_due_c[5:1]};
      next_due_d <= {1'b0, next_due_d[5:1]};
    end
  end

  // Register the next micro-op
  always_ff @(posedge clk) begin
    if (advance) begin
      next_uop     <= new_uop;
      next_maskop  <= is_maskop;
      next_mrd     <= is_mrd;
      next_tload   <= is_tload;
      next_tstore  <= is_tstore;
      next_op      <= new_op;
      next_fmt     <= new_fmt;
      next_rd      <= new_rd;
      next_ra      <= new_ra;
      next_rb      <= new_rb;
      next_rc      <= new_rc;
      next_use_a   <= new_use_a;
      next_use_b   <= new_use_b;
      next_use_c   <= new_use_c;
      next_fixed_a <= new_fixed_a;
      next_fixed_b <= new_fixed_b;
      next_fixed_c <= new_fixed_c;
      next_wen     <= new_wen;
      next_depth   <= new_depth;
      next_imm     <= new_imm;
      next_scalar  <= by_scalar ? {imm, 16'h0000} : head_scalar;
      next_pred    <= new_pred;
      next_pm      <= 8'd1 << pm;
      next_stream  <= new_stream;
      next_row     <= new_row;
      next_count   <= count;
      next_vst     <= is_vst;
      next_cmp     <= is_icmp | is_fcmp;
      next_result  <= new_result;
      next_kind    <= new_kind;
      next_fma     <= new_fma;
      next_ma      <= 8'd1 << va[2:0];
      next_mb      <= 8'd1 << vb[2:0];
      next_md      <= 8'd1 << vd[2:0];
    end
  end

endmodule
