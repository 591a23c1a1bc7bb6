// Lane-pair unit test

module vpu_pair_tb;

  parameter int INT8_MACS = 2;

  localparam logic [5:0] OP_FMA = 6'h01;
  localparam logic [5:0] OP_FMS = 6'h02;
  localparam logic [5:0] OP_FNMA = 6'h03;
  localparam logic [5:0] OP_FNMS = 6'h04;
  localparam logic [5:0] OP_PSUMF = 6'h05;
  localparam logic [5:0] OP_PSUMI = 6'h06;
  localparam logic [5:0] OP_FMUL = 6'h07;
  localparam logic [5:0] OP_FADD = 6'h08;
  localparam logic [5:0] OP_DOT8 = 6'h09;
  localparam logic [5:0] OP_FSUB = 6'h0A;
  localparam logic [5:0] OP_VADD = 6'h10;
  localparam logic [5:0] OP_VSUB = 6'h11;
  localparam logic [5:0] OP_VAND = 6'h12;
  localparam logic [5:0] OP_VOR = 6'h13;
  localparam logic [5:0] OP_VXOR = 6'h14;
  localparam logic [5:0] OP_VSLL = 6'h15;
  localparam logic [5:0] OP_VSRL = 6'h16;
  localparam logic [5:0] OP_VSRA = 6'h17;
  localparam logic [5:0] OP_VMIN = 6'h18;
  localparam logic [5:0] OP_VMAX = 6'h19;
  localparam logic [5:0] OP_VMINU = 6'h1A;
  localparam logic [5:0] OP_VMAXU = 6'h1B;
  localparam logic [5:0] OP_VMOV = 6'h1C;
  localparam logic [5:0] OP_VSWAP = 6'h1D;
  localparam logic [5:0] OP_VPERM = 6'h1E;
  localparam logic [5:0] OP_VCMPEQ = 6'h20;
  localparam logic [5:0] OP_VCMPLT = 6'h21;
  localparam logic [5:0] OP_VCMPLTU = 6'h22;
  localparam logic [5:0] OP_VFCMPEQ = 6'h23;
  localparam logic [5:0] OP_VFCMPLT = 6'h24;
  localparam logic [5:0] OP_VFCMPLE = 6'h25;
  localparam logic [5:0] OP_VRCPS = 6'h30;
  localparam logic [5:0] OP_VEXP2S = 6'h31;
  localparam logic [5:0] OP_VLOG2S = 6'h32;
  localparam logic [5:0] OP_STORE = 6'h3B;

  // Operand kinds as the sequencer sees them, where REG becomes RF, R or WB at issue
  localparam logic [2:0] REG = 3'd0;
  localparam logic [2:0] ROW = 3'd3;
  localparam logic [2:0] SCALAR = 3'd4;
  localparam logic [2:0] IMM_SEXT = 3'd5;
  localparam logic [2:0] IMM_PAIR = 3'd6;
  localparam logic [2:0] IMM_HIGH = 3'd7;

  typedef struct {
    logic [5:0]  op;
    logic [1:0]  fmt;
    logic        thread;
    logic [4:0]  rd;
    logic [4:0]  ra;
    logic [4:0]  rb;
    logic [4:0]  rc;
    logic [2:0]  kind_a;
    logic [2:0]  kind_b;
    logic [2:0]  kind_c;
    logic [1:0]  mask;
    logic        wen;
    logic [15:0] imm;
    logic [31:0] scalar;
    logic [63:0] row;
    bit          dropped;
    bit          foreign_c;
  } uop_t;

  logic        clk = 1'b0;
  logic        rst_n;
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
  logic [1:0]  uop_mask;
  logic        uop_wen;
  logic [15:0] uop_imm;
  logic [31:0] uop_scalar;
  logic        row_valid;
  logic [63:0] row_data;
  logic        st_valid;
  logic [63:0] st_data;
  logic        red_valid;
  logic [31:0] red_data;
  logic        cmp_valid;
  logic [1:0]  cmp_bits;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  always #5 clk = ~clk;

  vpu_pair #(
    .INT8_MACS (INT8_MACS)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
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
    .uop_mask   (uop_mask),
    .uop_wen    (uop_wen),
    .uop_imm    (uop_imm),
    .uop_scalar (uop_scalar),
    .row_valid  (row_valid),
    .row_data   (row_data),
    .st_valid   (st_valid),
    .st_data    (st_data),
    .red_valid  (red_valid),
    .red_data   (red_data),
    .cmp_valid  (cmp_valid),
    .cmp_bits   (cmp_bits),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Reference state
  logic [31:0] model [2][32][2];
  bit          known [2][32];
  int          written_at [2][32];
  bit          rf_only [2][32];
  bit          slot_taken [int];
  logic [63:0] row_at [int];
  logic [63:0] expect_st [int];
  logic [1:0]  expect_cmp [int];
  logic [31:0] expect_red [int];
  int          cycle = 0;
  int          passed = 0;
  int          failed = 0;
  int          bypass_r = 0;
  int          bypass_wb = 0;
  int          group_passed = 0;
  int          group_failed = 0;
  string       group_name = "";

  // Convert between FP32 and real, with subnormals read as zero
  function automatic real to_real(input logic [31:0] value);
    if (value[30:23] == 8'h00) begin
      return $bitstoreal({value[31], 63'h0});
    end
    if (value[30:23] == 8'hFF) begin
      return $bitstoreal({value[31], 11'h7FF, value[22:0], 29'h0});
    end
    return $bitstoreal({value[31], 11'(int'(value[30:23]) + 896), value[22:0], 29'h0});
  endfunction

  function automatic logic [31:0] to_fp32(input real value);
    logic [63:0] bits;
    logic [24:0] kept;
    int          exponent;
    bits = $realtobits(value);
    if (bits[62:52] == 11'h7FF) begin
      return bits[51:0] != 0 ? 32'h7FC0_0000 : {bits[63], 8'hFF, 23'h0};
    end
    if (bits[62:52] == 11'h000) begin
      return {bits[63], 31'h0};
    end
    exponent = int'(bits[62:52]) - 896;
    kept = {2'b01, bits[51:29]};
    if (bits[28] && ((bits[27:0] != 0) || kept[0])) begin
      kept = kept + 1;
    end
    if (kept[24]) begin
      exponent = exponent + 1;
      kept = kept >> 1;
    end
    if (exponent >= 255) begin
      return {bits[63], 8'hFF, 23'h0};
    end
    if (exponent <= 0) begin
      return {bits[63], 31'h0};
    end
    return {bits[63], 8'(exponent), kept[22:0]};
  endfunction

  function automatic bit is_nan(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 0;
  endfunction

  // Expected results
  function automatic logic [31:0] alu_ref(input logic [5:0] op, input logic [31:0] a, input logic [31:0] b,
                                          input logic [31:0] other_b, input logic [15:0] imm);
    logic [31:0] value;
    case (op)
      OP_VADD: value = a + b;
      OP_VSUB: value = a - b;
      OP_VAND: value = a & b;
      OP_VOR: value = a | b;
      OP_VXOR: value = a ^ b;
      OP_VSLL: value = a << b[4:0];
      OP_VSRL: value = a >> b[4:0];
      OP_VSRA: value = 32'($signed(a) >>> b[4:0]);
      OP_VMIN: value = $signed(a) < $signed(b) ? a : b;
      OP_VMAX: value = $signed(a) > $signed(b) ? a : b;
      OP_VMINU: value = a < b ? a : b;
      OP_VMAXU: value = a > b ? a : b;
      OP_VMOV: value = b;
      OP_VSWAP: value = other_b;
      OP_VPERM: begin
        for (int index = 0; index < 4; index++) begin
          value[8*index +: 8] = b[8*int'(imm[2*index +: 2]) +: 8];
        end
      end
      default: value = 32'hBAD0_0000;
    endcase
    return value;
  endfunction

  function automatic bit compare_ref(input logic [5:0] op, input logic [31:0] a, input logic [31:0] b);
    case (op)
      OP_VCMPEQ: return a == b;
      OP_VCMPLT: return $signed(a) < $signed(b);
      OP_VCMPLTU: return a < b;
      default: begin
        if (is_nan(a) || is_nan(b)) begin
          return 0;
        end
        if (op == OP_VFCMPEQ) begin
          return to_real(a) == to_real(b);
        end
        if (op == OP_VFCMPLT) begin
          return to_real(a) < to_real(b);
        end
        return to_real(a) <= to_real(b);
      end
    endcase
  endfunction

  function automatic logic [31:0] rcp_ref(input logic [31:0] x);
    int index;
    int entry;
    int exponent;
    if (is_nan(x)) begin
      return 32'h7FC0_0000;
    end
    if (x[30:23] == 0) begin
      return {x[31], 8'hFF, 23'h0};
    end
    if (x[30:23] == 8'hFF) begin
      return {x[31], 31'h0};
    end
    index = int'(x[22:16]);
    entry = (256 * (255 - 2 * index) + 257 + 2 * index) / (2 * (257 + 2 * index));
    if (entry > 127) begin
      entry = 127;
    end
    exponent = 253 - int'(x[30:23]);
    if (exponent <= 0) begin
      return {x[31], 31'h0};
    end
    return {x[31], 8'(exponent), 7'(entry), 16'h0};
  endfunction

  function automatic logic [31:0] exp_ref(input logic [31:0] x);
    real value;
    int  step;
    int  whole;
    int  index;
    int  entry;
    if (is_nan(x)) begin
      return 32'h7FC0_0000;
    end
    value = to_real(x);
    if (value >= 128.0) begin
      return 32'h7F80_0000;
    end
    if (value < -126.0) begin
      return 32'h0000_0000;
    end
    if (value == 0.0) begin
      return 32'h3F80_0000;
    end
    step = int'($floor(value * 64.0));
    whole = int'($floor(step / 64.0));
    index = step - 64 * whole;
    entry = int'($floor(((2.0 ** ((index + 0.5) / 64.0)) - 1.0) * 128.0 + 0.5));
    return {1'b0, 8'(whole + 127), 7'(entry), 16'h0};
  endfunction

  function automatic logic [31:0] log_ref(input logic [31:0] x);
    int index;
    int entry;
    if (is_nan(x) || (x[31] && x[30:23] != 0)) begin
      return 32'h7FC0_0000;
    end
    if (x[30:23] == 0) begin
      return 32'hFF80_0000;
    end
    if (x[30:23] == 8'hFF) begin
      return 32'h7F80_0000;
    end
    index = int'(x[22:17]);
    entry = int'($floor($ln(1.0 + (index + 0.5) / 64.0) / $ln(2.0) * 256.0 + 0.5));
    return to_fp32(real'((int'(x[30:23]) - 127) * 256 + entry) / 256.0);
  endfunction

  function automatic logic [31:0] dot_ref(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c, input bit high);
    int sum;
    int first;
    first = high ? 2 : 0;
    sum = int'(c);
    for (int index = first; index < first + 2; index++) begin
      sum = sum + int'($signed(a[8*index +: 8])) * int'($signed(b[8*index +: 8]));
    end
    return 32'(sum);
  endfunction

  // Compute an FMA in double precision
  // The result is rounded twice, so the tests use operands whose results are exact.
  function automatic logic [31:0] fma_ref(input logic [5:0] op, input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    real product;
    real addend;
    if (op == OP_FMUL) begin
      c = 32'h8000_0000;
    end
    if (op == OP_FADD || op == OP_FSUB) begin
      b = 32'h3F80_0000;
    end
    product = to_real(a) * to_real(b);
    addend = to_real(c);
    if (op == OP_FNMA || op == OP_FNMS) begin
      product = -product;
    end
    if (op == OP_FMS || op == OP_FNMS || op == OP_FSUB) begin
      addend = -addend;
    end
    return to_fp32(product + addend);
  endfunction

  // Compute both BF16 halves, exact results only
  function automatic logic [31:0] fma_bf16_ref(input logic [5:0] op, input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] high;
    logic [31:0] low;
    high = fma_ref(op, {a[31:16], 16'h0}, {b[31:16], 16'h0}, {c[31:16], 16'h0});
    low = fma_ref(op, {a[15:0], 16'h0}, {b[15:0], 16'h0}, {c[15:0], 16'h0});
    return {high[31:16], low[31:16]};
  endfunction

  // Classify the operations
  function automatic int depth_of(input logic [5:0] op);
    if ((op >= OP_FMA && op <= OP_FNMS) || op == OP_FMUL || op == OP_FADD || op == OP_FSUB) begin
      return 4;
    end
    if (op == OP_DOT8) begin
      return 2;
    end
    if ((op >= OP_VADD && op <= OP_VPERM) || (op >= OP_VRCPS && op <= OP_VLOG2S)) begin
      return 1;
    end
    return 0;
  endfunction

  function automatic bit is_compare(input logic [5:0] op);
    return op >= OP_VCMPEQ && op <= OP_VFCMPLE;
  endfunction

  function automatic bit is_seed(input logic [5:0] op);
    return op >= OP_VRCPS && op <= OP_VLOG2S;
  endfunction

  function automatic bit uses_a(input uop_t u);
    if (u.op == OP_VMOV || u.op == OP_VSWAP || u.op == OP_VPERM || is_seed(u.op)) begin
      return 0;
    end
    return depth_of(u.op) > 0 || is_compare(u.op) || u.op == OP_PSUMF || u.op == OP_PSUMI || u.op == OP_STORE;
  endfunction

  function automatic bit uses_b(input uop_t u);
    if (u.op == OP_FADD || u.op == OP_FSUB) begin
      return 0;
    end
    return depth_of(u.op) > 0 || is_compare(u.op);
  endfunction

  function automatic bit uses_c(input uop_t u);
    if (u.op == OP_FMUL) begin
      return 0;
    end
    if (u.op == OP_DOT8 || depth_of(u.op) == 4) begin
      return 1;
    end
    return depth_of(u.op) == 1 && u.mask != 2'b11;
  endfunction

  function automatic logic [31:0] operand(input uop_t u, input logic [2:0] kind, input logic [4:0] register, input int lane);
    case (kind)
      REG: begin
        if (!known[u.thread][register]) begin
          $error("test uses register %0d of thread %0d before writing it", register, u.thread);
        end
        return model[u.thread][register][lane];
      end
      ROW: return lane == 0 ? u.row[31:0] : u.row[63:32];
      SCALAR: return u.scalar;
      IMM_SEXT: return {{16{u.imm[15]}}, u.imm};
      IMM_PAIR: return {u.imm, u.imm};
      default: return {u.imm, 16'h0};
    endcase
  endfunction

  // Wait for the operands
  // A register whose inactive lanes differ between RF and bypass is read only from the RF.
  function automatic bit operand_ready(input uop_t u, input bit used, input logic [2:0] kind, input logic [4:0] register);
    int first;
    first = written_at[u.thread][register] + (rf_only[u.thread][register] ? 2 : 0);
    return !used || kind != REG || cycle + 2 >= first;
  endfunction

  function automatic bit can_issue(input uop_t u);
    int slot;
    if (!operand_ready(u, uses_a(u), u.kind_a, u.ra) || !operand_ready(u, uses_b(u), u.kind_b, u.rb) ||
        !operand_ready(u, uses_c(u), u.kind_c, u.rc)) begin
      return 0;
    end
    if (depth_of(u.op) > 0 && u.wen) begin
      slot = cycle + 3 + depth_of(u.op);
      if (slot_taken.exists(slot) || slot <= written_at[u.thread][u.rd]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Pick RF, R or WB for a register operand, or a random select for an unused one
  task automatic choose_select(input uop_t u, input bit used, input logic [2:0] kind, input logic [4:0] register,
                               output logic [2:0] select);
    if (!used) begin
      select = 3'($urandom_range(0, 7));
    end else if (kind != REG) begin
      select = kind;
    end else if (cycle + 2 == written_at[u.thread][register]) begin
      select = 3'd1;
      bypass_r++;
    end else if (cycle + 2 == written_at[u.thread][register] + 1) begin
      select = 3'd2;
      bypass_wb++;
    end else begin
      select = 3'd0;
    end
  endtask

  // Count one check
  task automatic report(input bit ok, input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (ok) begin
      passed++;
      group_passed++;
    end else begin
      failed++;
      group_failed++;
      $display("  FAIL cycle %0d %s: got %h, expected %h", cycle, what, seen, wanted);
    end
  endtask

  // Compare the outputs with the expectations
  // The outputs are unknown until the first reset has passed the pin register.
  task automatic check_outputs();
    if (cycle < 2) begin
      return;
    end
    if (st_valid !== expect_st.exists(cycle)) begin
      report(0, "st_valid", 64'(st_valid), 64'(expect_st.exists(cycle)));
    end else if (st_valid) begin
      report(st_data === expect_st[cycle], "st_data", st_data, expect_st[cycle]);
    end
    if (cmp_valid !== expect_cmp.exists(cycle)) begin
      report(0, "cmp_valid", 64'(cmp_valid), 64'(expect_cmp.exists(cycle)));
    end else if (cmp_valid) begin
      report(cmp_bits === expect_cmp[cycle], "cmp_bits", 64'(cmp_bits), 64'(expect_cmp[cycle]));
    end
    if (red_valid !== expect_red.exists(cycle)) begin
      report(0, "red_valid", 64'(red_valid), 64'(expect_red.exists(cycle)));
    end else if (red_valid) begin
      report(red_data === expect_red[cycle], "red_data", 64'(red_data), 64'(expect_red[cycle]));
    end
    if (scan_out !== 8'h00) begin
      report(0, "scan_out", 64'(scan_out), 64'h0);
    end
  endtask

  // Watch the register-file port clocks
  // A gated port clock must rise at exactly the clk edges at which its port enable is set. The
  // check starts at the third edge, once the reset has emptied the write pipeline.
  localparam int PORTS = 6;

  string            port_names [PORTS] = '{"u_rf_a read", "u_rf_a write", "u_rf_b read", "u_rf_b write",
                                          "u_rf_c read", "u_rf_c write"};
  logic [PORTS-1:0] port_enable;
  logic [PORTS-1:0] port_clock;
  logic [PORTS-1:0] enabled_at_edge;
  int               port_rises [PORTS];
  int               port_edges [PORTS];
  int               port_idle [PORTS];
  int               port_errors [PORTS];
  int               clock_edges = 0;

  assign port_enable = {dut.u_rf_c.write_enable, dut.u_rf_c.read_enable, dut.u_rf_b.write_enable,
                        dut.u_rf_b.read_enable, dut.u_rf_a.write_enable, dut.u_rf_a.read_enable};
  assign port_clock = {dut.u_rf_c.write_clk, dut.u_rf_c.read_clk, dut.u_rf_b.write_clk,
                       dut.u_rf_b.read_clk, dut.u_rf_a.write_clk, dut.u_rf_a.read_clk};

  for (genvar port = 0; port < PORTS; port++) begin : g_port_rises
    always @(posedge port_clock[port]) begin
      port_rises[port]++;
    end
  end

  // Take the enables as they stand at the edge, before the edge updates them
  always @(posedge clk) begin
    clock_edges++;
    enabled_at_edge = port_enable;
  end

  // Compare the rises of the cycle with the enables
  always @(negedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (clock_edges >= 3) begin
        if ($isunknown(enabled_at_edge[port]) || port_rises[port] != int'(enabled_at_edge[port])) begin
          port_errors[port]++;
          if (port_errors[port] <= 5) begin
            $display("  FAIL edge %0d %s clock: %0d rises with the enable at %b", clock_edges,
                     port_names[port], port_rises[port], enabled_at_edge[port]);
          end
        end else if (enabled_at_edge[port]) begin
          port_edges[port]++;
        end else begin
          port_idle[port]++;
        end
      end
      port_rises[port] = 0;
    end
  end

  task automatic report_port_clocks();
    for (int port = 0; port < PORTS; port++) begin
      $display("%s clock: %0d edges, %0d idle cycles, %0d wrong cycles", port_names[port],
               port_edges[port], port_idle[port], port_errors[port]);
      report(port_errors[port] == 0, {port_names[port], " clock rises only when enabled"},
             64'(port_errors[port]), 64'h0);
      report(port_edges[port] > 0, {port_names[port], " clock edges seen"}, 64'(port_edges[port]), 64'h1);
      report(port_idle[port] > 0, {port_names[port], " idle cycles seen"}, 64'(port_idle[port]), 64'h1);
    end
  endtask

  // Decode a micro-op as the partition does
  // Integer and swizzle micro-ops read and load A and C whether or not they use them, and the
  // constants of FADD, FSUB, FMUL and PSUMF are loaded in place of a register read.
  function automatic logic [2:0] rf_reads(input logic [5:0] op);
    bit fma;
    bit alu;
    fma = depth_of(op) == 4;
    alu = op >= OP_VADD && op <= OP_VPERM;
    rf_reads[0] = fma || op == OP_PSUMF || op == OP_PSUMI || op == OP_DOT8 || alu || is_compare(op) || op == OP_STORE;
    rf_reads[1] = (fma || op == OP_DOT8 || alu || is_compare(op) || is_seed(op)) && op != OP_FADD && op != OP_FSUB;
    rf_reads[2] = (fma || op == OP_DOT8 || alu || is_seed(op)) && op != OP_FMUL;
  endfunction

  function automatic logic [3:0] register_loads(input logic [5:0] op);
    bit fma;
    bit alu;
    bit psum;
    fma = depth_of(op) == 4;
    alu = op >= OP_VADD && op <= OP_VPERM;
    psum = op == OP_PSUMF || op == OP_PSUMI;
    register_loads[0] = fma || psum || op == OP_DOT8 || alu || is_seed(op) || is_compare(op);
    register_loads[1] = fma || op == OP_PSUMF || op == OP_DOT8 || alu || is_compare(op);
    register_loads[2] = fma || op == OP_PSUMF || op == OP_DOT8 || alu || is_compare(op) || is_seed(op);
    register_loads[3] = fma || psum || op == OP_DOT8 || alu || is_seed(op);
  endfunction

  // Bit 0 is the immediate pin register, bit 1 the scalar pin register
  function automatic logic [1:0] pin_loads(input logic [5:0] op, input logic [2:0] select_a, input logic [2:0] select_b,
                                           input logic [2:0] select_c);
    pin_loads[0] = select_a > SCALAR || select_b > SCALAR || select_c > SCALAR || op == OP_DOT8 || op == OP_VPERM;
    pin_loads[1] = select_a == SCALAR || select_b == SCALAR || select_c == SCALAR;
  endfunction

  // The constants of FADD, FSUB, PSUMF and FMUL load the fixed values of B and C
  function automatic logic [2:0] fixed_loads(input logic [5:0] op, input logic [2:0] select_a, input logic [2:0] select_b,
                                             input logic [2:0] select_c);
    fixed_loads[0] = select_a[2];
    fixed_loads[1] = select_b[2] || op == OP_FADD || op == OP_FSUB || op == OP_PSUMF;
    fixed_loads[2] = select_c[2] || op == OP_FMUL;
  endfunction

  // A lane holds its addend through the FMA when it is predicated off, and both lanes for PSUMI
  function automatic logic [1:0] held_loads(input logic [5:0] op, input logic [1:0] mask);
    held_loads = depth_of(op) == 4 ? ~mask : {2{op == OP_PSUMI}};
  endfunction

  // Watch the partition's front-end clocks and register-file reads
  // These clocks must rise exactly for the micro-ops that need them, so a register that loads
  // when it need not fails here even though no output changes.
  localparam int GATES = 22;

  string            gate_names [GATES] = '{"row", "control data", "unit data", "lane 0 A", "lane 0 B",
                                          "lane 0 C", "lane 1 A", "lane 1 B", "lane 1 C", "lane 0 unit",
                                          "lane 1 unit", "immediate pin", "scalar pin", "fixed A", "fixed B",
                                          "fixed C", "lane 0 held E1", "lane 1 held E1", "lane 0 held E2",
                                          "lane 1 held E2", "lane 0 held E3", "lane 1 held E3"};
  logic [GATES-1:0] gate_clock;
  logic [GATES-1:0] expected_gates;
  logic [GATES-1:0] gate_unsettled;
  logic [1:0]       front_next = '0;
  logic [6:0]       back_next = '0;
  logic [6:0]       back_pending = '0;
  logic [1:0]       unit_next = '0;
  logic [1:0]       unit_middle = '0;
  logic [1:0]       unit_pending = '0;
  logic [1:0]       pins_now;
  logic [2:0]       fixed_next = '0;
  logic [1:0]       held_first = '0;
  logic [1:0]       held_second = '0;
  logic [1:0]       held_third = '0;
  logic [1:0]       held_middle = '0;
  logic [1:0]       held_pending = '0;
  logic             scan_before = 1'b0;
  logic [2:0]       reads_next = '0;
  logic [2:0]       expected_reads;
  int               gate_rises [GATES];
  int               gate_edges [GATES];
  int               gate_idle [GATES];
  int               gate_errors [GATES];
  int               read_errors [3];

  assign gate_clock = {dut.u_lane1.u_fma.e3_held_clk, dut.u_lane0.u_fma.e3_held_clk, dut.u_lane1.u_fma.e2_held_clk,
                       dut.u_lane0.u_fma.e2_held_clk, dut.u_lane1.u_fma.e1_held_clk, dut.u_lane0.u_fma.e1_held_clk,
                       dut.u_ctrl.fixed_clk_c, dut.u_ctrl.fixed_clk_b, dut.u_ctrl.fixed_clk_a, dut.scalar_clk,
                       dut.immediate_clk, dut.u_lane1.unit_clk, dut.u_lane0.unit_clk, dut.u_lane1.c_clk, dut.u_lane1.b_clk, dut.u_lane1.a_clk, dut.u_lane0.c_clk,
                       dut.u_lane0.b_clk, dut.u_lane0.a_clk, dut.u_ctrl.unit_data_clk, dut.u_ctrl.data_clk,
                       dut.row_clk};

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate_rises
    always @(posedge gate_clock[gate]) begin
      gate_rises[gate]++;
    end
  end

  // Work out what the micro-op on the pins needs
  // The immediate and scalar pin registers load at the edge that takes the micro-op, the row,
  // control data and fixed value registers one edge after it, the unit data and operand
  // registers two edges after it and the one-stage results three edges after it. The held
  // addend of a lane moves through the FMA's first three stages at the next three edges.
  // Every gate is open while the scan enable is set.
  always @(posedge clk) begin
    logic [3:0] loads;
    logic       valid;
    valid = uop_valid === 1'b1;
    pins_now = valid ? pin_loads(uop_op, uop_sel_a, uop_sel_b, uop_sel_c) : 2'b00;
    expected_reads = reads_next;
    expected_gates = {held_third, held_second, held_first, fixed_next, pins_now, unit_next, back_next, front_next} |
                     {GATES{scan_before}};
    held_third = held_second;
    held_second = held_first;
    held_first = held_middle;
    held_middle = held_pending & {2{rst_n === 1'b1}};
    held_pending = valid && rst_n === 1'b1 ? held_loads(uop_op, uop_mask) : 2'b00;
    fixed_next = valid ? fixed_loads(uop_op, uop_sel_a, uop_sel_b, uop_sel_c) : 3'b000;
    back_next = back_pending;
    unit_next = unit_middle;
    unit_middle = unit_pending & {2{rst_n === 1'b1}};
    unit_pending = {2{valid && rst_n === 1'b1 && depth_of(uop_op) == 1}};
    loads = valid && rst_n === 1'b1 ? register_loads(uop_op) : 4'b0000;
    back_pending = {loads[3:1], loads[3:1], loads[0]};
    front_next = {valid, valid && (uop_sel_a == ROW || uop_sel_b == ROW || uop_sel_c == ROW)};
    reads_next = valid && scan_en === 1'b0
                 ? rf_reads(uop_op) & {uop_sel_c == 3'd0, uop_sel_b == 3'd0, uop_sel_a == 3'd0} : 3'b000;
    scan_before = scan_en;
  end

  // Compare the rises and the read enables of the cycle with the micro-ops
  // The FMA's own stage flags have no reset, so its second and third held stages are checked
  // from the fourth and fifth edge.
  assign gate_unsettled = {{2{clock_edges < 5}}, {2{clock_edges < 4}}, 18'b0};

  always @(negedge clk) begin
    if (clock_edges >= 3) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate_unsettled[gate]) begin
          continue;
        end
        if ($isunknown(expected_gates[gate]) || gate_rises[gate] != int'(expected_gates[gate])) begin
          gate_errors[gate]++;
          if (gate_errors[gate] <= 5) begin
            $display("  FAIL edge %0d %s clock: %0d rises, expected %b", clock_edges, gate_names[gate],
                     gate_rises[gate], expected_gates[gate]);
          end
        end else if (expected_gates[gate]) begin
          gate_edges[gate]++;
        end else begin
          gate_idle[gate]++;
        end
      end
      for (int port = 0; port < 3; port++) begin
        if (enabled_at_edge[2 * port] !== expected_reads[port]) begin
          read_errors[port]++;
          if (read_errors[port] <= 5) begin
            $display("  FAIL edge %0d %s enable %b, expected %b", clock_edges, port_names[2 * port],
                     enabled_at_edge[2 * port], expected_reads[port]);
          end
        end
      end
    end
    for (int gate = 0; gate < GATES; gate++) begin
      gate_rises[gate] = 0;
    end
  end

  task automatic report_gate_clocks();
    for (int gate = 0; gate < GATES; gate++) begin
      $display("%s clock: %0d edges, %0d idle cycles, %0d wrong cycles", gate_names[gate], gate_edges[gate],
               gate_idle[gate], gate_errors[gate]);
      report(gate_errors[gate] == 0, {gate_names[gate], " clock rises only when a micro-op needs it"},
             64'(gate_errors[gate]), 64'h0);
      report(gate_edges[gate] > 0, {gate_names[gate], " clock edges seen"}, 64'(gate_edges[gate]), 64'h1);
      report(gate_idle[gate] > 0, {gate_names[gate], " idle cycles seen"}, 64'(gate_idle[gate]), 64'h1);
    end
    for (int port = 0; port < 3; port++) begin
      $display("%s enable: %0d wrong cycles", port_names[2 * port], read_errors[port]);
      report(read_errors[port] == 0, {port_names[2 * port], " enabled only for a micro-op that reads it"},
             64'(read_errors[port]), 64'h0);
    end
  endtask

  // Watch the isolated unit inputs
  // The ALU, compare and seed inputs must stay at zero except in the cycle before a one-stage
  // result or a compare loads, and DOT8's bytes except before its first stage loads. A pass
  // that opens too often changes no output, so only this check can see it. Every pass is open
  // while the scan enable is set.
  logic [1:0]  pass_pending = '0;
  logic [1:0]  pass_middle = '0;
  logic [1:0]  pass_now = '0;
  logic [95:0] unit_inputs [2];
  logic [31:0] dot_bytes [2];
  logic [31:0] dot_addend [2];
  logic [31:0] lane_a [2];
  logic [31:0] lane_b [2];
  logic [31:0] lane_c [2];
  int          pass_open [2];
  int          pass_held [2];
  int          pass_errors [2];
  string       pass_names [2] = '{"unit inputs", "DOT8 bytes"};

  assign unit_inputs[0] = {dut.u_lane0.u_alu.a, dut.u_lane0.u_alu.b, dut.u_lane0.u_seed.x};
  assign unit_inputs[1] = {dut.u_lane1.u_alu.a, dut.u_lane1.u_alu.b, dut.u_lane1.u_seed.x};
  assign dot_bytes[0] = {dut.u_lane0.u_dot8.a_low, dut.u_lane0.u_dot8.b_low, dut.u_lane0.u_dot8.a_high,
                         dut.u_lane0.u_dot8.b_high};
  assign dot_bytes[1] = {dut.u_lane1.u_dot8.a_low, dut.u_lane1.u_dot8.b_low, dut.u_lane1.u_dot8.a_high,
                         dut.u_lane1.u_dot8.b_high};
  assign lane_a = '{dut.u_lane0.operand_a, dut.u_lane1.operand_a};
  assign lane_b = '{dut.u_lane0.operand_b, dut.u_lane1.operand_b};
  assign lane_c = '{dut.u_lane0.operand_c, dut.u_lane1.operand_c};

  // With one multiplier the first stage also adds C, which is held as well
  if (INT8_MACS == 1) begin : g_one_mac
    assign dot_addend = '{dut.u_lane0.u_dot8.g_one_mac.c_pass, dut.u_lane1.u_dot8.g_one_mac.c_pass};
  end else begin : g_two_macs
    assign dot_addend = lane_c;
  end

  function automatic logic [31:0] byte_pick(input logic [31:0] a, input logic [31:0] b, input logic high);
    byte_pick = high ? {a[23:16], b[23:16], a[31:24], b[31:24]} : {a[7:0], b[7:0], a[15:8], b[15:8]};
  endfunction

  // Follow the one-stage and DOT8 micro-ops to the cycle before they load
  always @(posedge clk) begin
    logic valid;
    valid = uop_valid === 1'b1 && rst_n === 1'b1;
    pass_now = pass_middle;
    pass_middle = pass_pending & {2{rst_n === 1'b1}};
    pass_pending = {valid && uop_op == OP_DOT8, valid && (depth_of(uop_op) == 1 || is_compare(uop_op))};
  end

  // Compare the unit inputs with the operand registers in the middle of the cycle
  always @(negedge clk) begin
    logic [1:0]  open;
    logic [95:0] unit_wanted;
    logic [31:0] bytes_wanted;
    logic [31:0] addend_wanted;
    bit          right;
    open = pass_now | {2{scan_before}};
    if (clock_edges >= 3) begin
      for (int lane = 0; lane < 2; lane++) begin
        unit_wanted = open[0] ? {lane_a[lane], lane_b[lane], lane_b[lane]} : '0;
        right = unit_inputs[lane] === unit_wanted;
        pass_errors[0] += right ? 0 : 1;
        pass_open[0] += right && open[0] ? 1 : 0;
        pass_held[0] += right && !open[0] ? 1 : 0;
        if (!right && pass_errors[0] <= 5) begin
          $display("  FAIL edge %0d lane %0d unit inputs %h, expected %h", clock_edges, lane, unit_inputs[lane],
                   unit_wanted);
        end
        bytes_wanted = open[1] ? byte_pick(lane_a[lane], lane_b[lane], dut.u_ctrl.unit_imm[0]) : '0;
        addend_wanted = open[1] || INT8_MACS == 2 ? lane_c[lane] : '0;
        right = dot_bytes[lane] === bytes_wanted && dot_addend[lane] === addend_wanted;
        pass_errors[1] += right ? 0 : 1;
        pass_open[1] += right && open[1] ? 1 : 0;
        pass_held[1] += right && !open[1] ? 1 : 0;
        if (!right && pass_errors[1] <= 5) begin
          $display("  FAIL edge %0d lane %0d DOT8 bytes %h and addend %h, expected %h and %h", clock_edges, lane,
                   dot_bytes[lane], dot_addend[lane], bytes_wanted, addend_wanted);
        end
      end
    end
  end

  task automatic report_passes();
    for (int kind = 0; kind < 2; kind++) begin
      $display("%s: %0d open, %0d held, %0d wrong lane cycles", pass_names[kind], pass_open[kind], pass_held[kind],
               pass_errors[kind]);
      report(pass_errors[kind] == 0, {pass_names[kind], " open only before their unit loads"},
             64'(pass_errors[kind]), 64'h0);
      report(pass_open[kind] > 0, {pass_names[kind], " open cycles seen"}, 64'(pass_open[kind]), 64'h1);
      report(pass_held[kind] > 0, {pass_names[kind], " held cycles seen"}, 64'(pass_held[kind]), 64'h1);
    end
  endtask

  // Drive an idle cycle with random fields
  task automatic drive_idle();
    uop_valid = 1'b0;
    uop_op = 6'($urandom);
    uop_fmt = 2'($urandom);
    uop_thread = 1'($urandom);
    uop_rd = 5'($urandom);
    uop_ra = 5'($urandom);
    uop_rb = 5'($urandom);
    uop_rc = 5'($urandom);
    uop_sel_a = 3'($urandom);
    uop_sel_b = 3'($urandom);
    uop_sel_c = 3'($urandom);
    uop_mask = 2'($urandom);
    uop_wen = 1'($urandom);
    uop_imm = 16'($urandom);
    uop_scalar = $urandom;
    row_valid = row_at.exists(cycle);
    row_data = row_at.exists(cycle) ? row_at[cycle] : {$urandom, $urandom};
  endtask

  task automatic step();
    @(posedge clk);
    cycle++;
    @(negedge clk);
    check_outputs();
    drive_idle();
  endtask

  // Drop the expectations that a reset cancels
  // The pin register delays the reset by one edge, so outputs due at the next edge still appear.
  task automatic forget_from(input int first);
    foreach (expect_st[key]) begin
      if (key >= first) begin
        expect_st.delete(key);
      end
    end
    foreach (expect_cmp[key]) begin
      if (key >= first) begin
        expect_cmp.delete(key);
      end
    end
    foreach (expect_red[key]) begin
      if (key >= first) begin
        expect_red.delete(key);
      end
    end
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      step();
    end
  endtask

  task automatic group(input string name);
    if (group_name != "") begin
      $display("[%5d] %s: %0d passed, %0d failed", cycle, group_name, group_passed, group_failed);
    end
    group_name = name;
    group_passed = 0;
    group_failed = 0;
  endtask

  // Issue one micro-op and record what it must produce
  task automatic issue(input uop_t u);
    logic [2:0]  select_a;
    logic [2:0]  select_b;
    logic [2:0]  select_c;
    logic [31:0] a [2];
    logic [31:0] b [2];
    logic [31:0] c [2];
    logic [31:0] result [2];
    logic [31:0] left;
    logic [31:0] right;
    logic [1:0]  bits;
    int          depth;

    while (!can_issue(u)) begin
      step();
    end

    choose_select(u, uses_a(u), u.kind_a, u.ra, select_a);
    choose_select(u, uses_b(u), u.kind_b, u.rb, select_b);
    choose_select(u, uses_c(u), u.kind_c, u.rc, select_c);

    for (int lane = 0; lane < 2; lane++) begin
      a[lane] = uses_a(u) ? operand(u, u.kind_a, u.ra, lane) : 32'h0;
      b[lane] = uses_b(u) ? operand(u, u.kind_b, u.rb, lane) : 32'h0;
      c[lane] = uses_c(u) ? operand(u, u.kind_c, u.rc, lane) : 32'h0;
    end

    depth = depth_of(u.op);
    for (int lane = 0; lane < 2; lane++) begin
      if (depth == 4) begin
        result[lane] = u.fmt == 2'd1 ? fma_bf16_ref(u.op, a[lane], b[lane], c[lane]) : fma_ref(u.op, a[lane], b[lane], c[lane]);
      end else if (depth == 2) begin
        result[lane] = dot_ref(a[lane], b[lane], c[lane], u.imm[0]);
      end else if (u.op == OP_VRCPS) begin
        result[lane] = rcp_ref(b[lane]);
      end else if (u.op == OP_VEXP2S) begin
        result[lane] = exp_ref(b[lane]);
      end else if (u.op == OP_VLOG2S) begin
        result[lane] = log_ref(b[lane]);
      end else begin
        result[lane] = alu_ref(u.op, a[lane], b[lane], b[1 - lane], u.imm);
      end
      if (!u.mask[lane]) begin
        result[lane] = c[lane];
      end
    end

    if (depth > 0 && u.wen) begin
      if (u.mask != 2'b11 && !u.foreign_c && (u.kind_c != REG || u.rc != u.rd)) begin
        $error("predicated micro-op must take its destination as C");
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (u.mask[lane] && !u.dropped) begin
          model[u.thread][u.rd][lane] = result[lane];
        end
      end
      known[u.thread][u.rd] = known[u.thread][u.rd] || (u.mask == 2'b11 && !u.dropped);
      written_at[u.thread][u.rd] = cycle + 3 + depth;
      rf_only[u.thread][u.rd] = u.foreign_c;
      slot_taken[cycle + 3 + depth] = 1'b1;
    end

    if (u.op == OP_STORE) begin
      expect_st[cycle + 3] = {a[1], a[0]};
    end
    if (is_compare(u.op)) begin
      bits[0] = u.mask[0] && compare_ref(u.op, a[0], b[0]);
      bits[1] = u.mask[1] && compare_ref(u.op, a[1], b[1]);
      expect_cmp[cycle + 4] = bits;
    end
    if (u.op == OP_PSUMF) begin
      left = u.mask[0] ? a[0] : 32'h8000_0000;
      right = u.mask[1] ? a[1] : 32'h8000_0000;
      expect_red[cycle + 8] = to_fp32(to_real(right) + to_real(left));
    end
    if (u.op == OP_PSUMI) begin
      left = u.mask[0] ? a[0] : 32'h0;
      right = u.mask[1] ? a[1] : 32'h0;
      expect_red[cycle + 8] = left + right;
    end

    if (u.kind_a == ROW || u.kind_b == ROW || u.kind_c == ROW) begin
      row_at[cycle + 1] = u.row;
    end

    uop_valid = 1'b1;
    uop_op = u.op;
    uop_fmt = u.fmt;
    uop_thread = u.thread;
    uop_rd = u.rd;
    uop_ra = u.ra;
    uop_rb = u.rb;
    uop_rc = u.rc;
    uop_sel_a = select_a;
    uop_sel_b = select_b;
    uop_sel_c = select_c;
    uop_mask = u.mask;
    uop_wen = u.wen;
    uop_imm = u.imm;
    uop_scalar = u.scalar;
    step();
  endtask

  // Build micro-ops, with random values in the fields that the operation ignores
  function automatic uop_t blank(input logic [5:0] op, input logic thread);
    uop_t u;
    u.op = op;
    u.fmt = 2'd0;
    u.thread = thread;
    u.rd = 5'($urandom);
    u.ra = 5'($urandom);
    u.rb = 5'($urandom);
    u.rc = 5'($urandom);
    u.kind_a = REG;
    u.kind_b = REG;
    u.kind_c = REG;
    u.mask = 2'b11;
    u.wen = 1'b0;
    u.imm = 16'($urandom);
    u.scalar = $urandom;
    u.row = {$urandom, $urandom};
    u.dropped = 0;
    u.foreign_c = 0;
    return u;
  endfunction

  // Keep the test as a list of steps, built first and then run with the reference
  typedef enum logic [2:0] {
    ENTRY_UOP,
    ENTRY_IDLE,
    ENTRY_STORE_ALL,
    ENTRY_GROUP,
    ENTRY_RESET,
    ENTRY_RELEASE,
    ENTRY_SCAN
  } entry_kind_t;

  typedef struct {
    entry_kind_t kind;
    uop_t        uop;
    int          count;
  } entry_t;

  entry_t steps [$];
  string  section_names [$];

  function automatic void add(input uop_t u);
    entry_t entry;
    entry.kind = ENTRY_UOP;
    entry.uop = u;
    entry.count = 0;
    steps.push_back(entry);
  endfunction

  function automatic void mark(input entry_kind_t kind, input int count);
    entry_t entry;
    entry.kind = kind;
    entry.uop = blank(OP_STORE, 1'b0);
    entry.count = count;
    steps.push_back(entry);
  endfunction

  function automatic void pause(input int count);
    mark(ENTRY_IDLE, count);
  endfunction

  function automatic void section(input string name);
    section_names.push_back(name);
    mark(ENTRY_GROUP, section_names.size() - 1);
  endfunction

  // Run the steps
  // A store of every known register is expanded here, because only the reference knows which
  // registers are known by then.
  task automatic run_steps();
    uop_t u;
    foreach (steps[index]) begin
      case (steps[index].kind)
        ENTRY_UOP: issue(steps[index].uop);
        ENTRY_IDLE: idle(steps[index].count);
        ENTRY_GROUP: group(section_names[steps[index].count]);
        ENTRY_RESET: begin
          rst_n = 1'b0;
          forget_from(cycle + 2);
        end
        ENTRY_RELEASE: rst_n = 1'b1;
        ENTRY_SCAN: scan_en = 1'(steps[index].count);
        default: begin
          for (int thread = 0; thread < 2; thread++) begin
            for (int register = 0; register < 32; register++) begin
              if (known[thread][register]) begin
                u = blank(OP_STORE, 1'(thread));
                u.ra = 5'(register);
                issue(u);
              end
            end
          end
        end
      endcase
    end
  endtask

  function automatic void load_row(input logic thread, input logic [4:0] rd, input logic [31:0] low, input logic [31:0] high);
    uop_t u;
    u = blank(OP_VMOV, thread);
    u.rd = rd;
    u.kind_b = ROW;
    u.row = {high, low};
    u.wen = 1'b1;
    add(u);
  endfunction

  function automatic void load_fixed(input logic thread, input logic [4:0] rd, input logic [2:0] kind, input logic [15:0] imm,
                            input logic [31:0] scalar);
    uop_t u;
    u = blank(OP_VMOV, thread);
    u.rd = rd;
    u.kind_b = kind;
    u.imm = imm;
    u.scalar = scalar;
    u.wen = 1'b1;
    add(u);
  endfunction

  function automatic void binary(input logic [5:0] op, input logic thread, input logic [4:0] rd, input logic [4:0] ra,
                        input logic [4:0] rb, input logic [1:0] mask, input logic [15:0] imm);
    uop_t u;
    u = blank(op, thread);
    u.rd = rd;
    u.ra = ra;
    u.rb = rb;
    u.rc = rd;
    u.mask = mask;
    u.imm = imm;
    u.wen = 1'b1;
    add(u);
  endfunction

  // Write under a mask with a C that is not the destination
  // The macros must keep the inactive lanes, while R and WB show C.
  function automatic void masked_write(input logic [5:0] op, input logic thread, input logic [4:0] rd,
                                       input logic [4:0] ra, input logic [4:0] rb, input logic [4:0] rc,
                                       input logic [1:0] mask);
    uop_t u;
    u = blank(op, thread);
    u.rd = rd;
    u.ra = ra;
    u.rb = rb;
    u.rc = rc;
    u.mask = mask;
    u.wen = 1'b1;
    u.foreign_c = 1;
    add(u);
  endfunction

  function automatic void compare(input logic [5:0] op, input logic thread, input logic [4:0] ra, input logic [4:0] rb,
                         input logic [1:0] mask);
    uop_t u;
    u = blank(op, thread);
    u.ra = ra;
    u.rb = rb;
    u.mask = mask;
    add(u);
  endfunction

  function automatic void seed(input logic [5:0] op, input logic [4:0] rd, input logic [31:0] low, input logic [31:0] high,
                      input logic [1:0] mask);
    uop_t u;
    u = blank(op, 1'b0);
    u.rd = rd;
    u.rc = rd;
    u.kind_b = ROW;
    u.row = {high, low};
    u.mask = mask;
    u.wen = 1'b1;
    add(u);
  endfunction

  function automatic void dot8(input logic [4:0] rd, input logic [4:0] ra, input logic [4:0] rb, input logic [4:0] rc,
                      input bit high, input logic [1:0] mask);
    uop_t u;
    u = blank(OP_DOT8, 1'b0);
    u.rd = rd;
    u.ra = ra;
    u.rb = rb;
    u.rc = rc;
    u.imm = {15'($urandom), high};
    u.mask = mask;
    u.wen = 1'b1;
    add(u);
  endfunction

  function automatic void fma(input logic [5:0] op, input logic thread, input logic [4:0] rd, input logic [4:0] ra,
                     input logic [4:0] rb, input logic [4:0] rc, input logic [1:0] mask, input logic [1:0] fmt);
    uop_t u;
    u = blank(op, thread);
    u.rd = rd;
    u.ra = ra;
    u.rb = rb;
    u.rc = rc;
    u.mask = mask;
    u.fmt = fmt;
    u.wen = 1'b1;
    add(u);
  endfunction

  function automatic void fma_row(input logic [4:0] rd, input logic [4:0] ra, input logic [31:0] low, input logic [31:0] high);
    uop_t u;
    u = blank(OP_FMA, 1'b0);
    u.rd = rd;
    u.ra = ra;
    u.rc = rd;
    u.kind_b = ROW;
    u.row = {high, low};
    u.wen = 1'b1;
    add(u);
  endfunction

  function automatic void psum(input logic [5:0] op, input logic thread, input logic [4:0] ra, input logic [1:0] mask);
    uop_t u;
    u = blank(op, thread);
    u.ra = ra;
    u.mask = mask;
    add(u);
  endfunction

  function automatic void store(input logic thread, input logic [4:0] ra);
    uop_t u;
    u = blank(OP_STORE, thread);
    u.ra = ra;
    add(u);
  endfunction

  // Take operand A from the row bus, as reductions of a scratchpad row do
  function automatic void row_a(input logic [5:0] op, input logic [4:0] rd, input logic [4:0] rb, input logic [4:0] rc,
                                input logic [31:0] low, input logic [31:0] high, input logic [1:0] mask);
    uop_t u;
    u = blank(op, 1'b0);
    u.rd = rd;
    u.rb = rb;
    u.rc = rc;
    u.kind_a = ROW;
    u.row = {high, low};
    u.mask = mask;
    u.wen = depth_of(op) > 0;
    add(u);
  endfunction

  // Write while the scan enable is set, which the macros must ignore
  function automatic void scan_write(input logic thread, input logic [4:0] rd, input logic [31:0] low, input logic [31:0] high);
    uop_t u;
    u = blank(OP_VMOV, thread);
    u.rd = rd;
    u.kind_b = ROW;
    u.row = {high, low};
    u.wen = 1'b1;
    u.dropped = 1;
    add(u);
  endfunction

  function automatic void store_all();
    mark(ENTRY_STORE_ALL, 0);
  endfunction

  // Draw a word, often with an exponent that the seeds and compares treat apart
  function automatic logic [31:0] random_word();
    logic [31:0] word;
    word = $urandom;
    case ($urandom_range(0, 6))
      0: word[30:23] = 8'($urandom_range(100, 140));
      1: word[30:23] = 8'($urandom_range(0, 1) ? 8'h00 : 8'hFF);
      2: word[30:23] = 8'($urandom_range(120, 134));
      3: word[22:0] = $urandom_range(0, 1) ? 23'h0 : word[22:0];
      4: word[30:0] = $urandom_range(0, 1) ? 31'h0 : 31'($urandom_range(0, 3));
      default: ;
    endcase
    return word;
  endfunction

  // Draw a micro-op of any kind but the FMA family, on registers 1 to 16
  function automatic void random_uop();
    uop_t        u;
    logic [5:0]  ops [] = '{OP_VADD, OP_VSUB, OP_VAND, OP_VOR, OP_VXOR, OP_VSLL, OP_VSRL, OP_VSRA, OP_VMIN,
                           OP_VMAX, OP_VMINU, OP_VMAXU, OP_VMOV, OP_VSWAP, OP_VPERM, OP_VCMPEQ, OP_VCMPLT,
                           OP_VCMPLTU, OP_VFCMPEQ, OP_VFCMPLT, OP_VFCMPLE, OP_VRCPS, OP_VEXP2S, OP_VLOG2S,
                           OP_DOT8, OP_PSUMI, OP_STORE};
    u = blank(ops[$urandom_range(0, ops.size() - 1)], 1'($urandom));
    u.rd = 5'($urandom_range(1, 16));
    u.ra = 5'($urandom_range(1, 16));
    u.rb = 5'($urandom_range(1, 16));
    u.rc = 5'($urandom_range(1, 16));
    u.mask = 2'($urandom);
    u.wen = depth_of(u.op) > 0;
    if (u.mask != 2'b11 && depth_of(u.op) > 0) begin
      u.rc = u.rd;
    end
    if (u.op == OP_DOT8 && u.mask == 2'b11 && $urandom_range(0, 1) == 0) begin
      u.rc = u.rd;
    end
    case ($urandom_range(0, 5))
      0: u.kind_b = ROW;
      1: u.kind_b = 3'($urandom_range(4, 7));
      default: u.kind_b = REG;
    endcase
    u.row = {random_word(), random_word()};
    if (u.op == OP_STORE) begin
      u.mask = 2'b11;
    end
    add(u);
    if (u.wen && $urandom_range(0, 1) == 0) begin
      store(u.thread, u.rd);
    end
  endfunction

  // Seed operands, two to a micro-op
  logic [31:0] rcp_values [] = '{32'h4040_0000, 32'h3F80_0000, 32'h3F40_0000, 32'hC020_0000, 32'h0000_0000,
                                 32'h8000_0000, 32'h0000_0005, 32'h7F80_0000, 32'hFF80_0000, 32'h7FC1_2345,
                                 32'h7E80_0000, 32'h7E7F_FFFF, 32'h0080_0000, 32'h1E3C_E508, 32'hBF7F_0000,
                                 32'h3FFF_FFFF};
  logic [31:0] exp_values [] = '{32'h3F80_0000, 32'hBF80_0000, 32'h3F00_0000, 32'h42FF_FD71, 32'h4300_0000,
                                 32'hC2FC_0000, 32'hC2FC_051F, 32'hC2FE_0000, 32'h0000_0000, 32'h8000_0000,
                                 32'h8000_0003, 32'h7F80_0000, 32'hFF80_0000, 32'hFFC0_0000, 32'h3C00_0000,
                                 32'hB080_0000, 32'h4053_3333, 32'hC0B6_6666, 32'h42FE_0000, 32'hC2FB_FFFF,
                                 32'h3780_0000, 32'h37FF_FFFF, 32'h3800_0000, 32'hB780_0001, 32'hB800_0000,
                                 32'h3C7F_FFFF, 32'h3C80_0000, 32'hBC80_0000, 32'h42FF_FFFF, 32'hC2FC_0001};
  logic [31:0] log_values [] = '{32'h3F80_0000, 32'h4000_0000, 32'h3F40_0000, 32'h4040_0000, 32'h0DA2_4260,
                                 32'hBF80_0000, 32'h0000_0000, 32'h8000_0000, 32'h7F80_0000, 32'h7FC0_0000,
                                 32'h7F7F_FFFF, 32'h0080_0000, 32'h3F7F_FFFF, 32'h3F00_0000, 32'hFF80_0000,
                                 32'h4316_0000};

  initial begin
    int seed_value;
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    void'($urandom(seed_value));
    for (int thread = 0; thread < 2; thread++) begin
      for (int register = 0; register < 32; register++) begin
        written_at[thread][register] = -100;
      end
    end
    $display("vpu_pair unit test, INT8_MACS = %0d, seed %0d", INT8_MACS, seed_value);

    // Reset the partition
    scan_en = 1'b0;
    scan_in = 8'h00;
    rst_n = 1'b0;
    drive_idle();
    idle(4);
    rst_n = 1'b1;
    idle(3);

    // Build the steps
    section("loads");
    load_row(0, 1, 32'h1234_5678, 32'h8000_0001);
    load_row(0, 2, 32'h0000_0004, 32'h0000_001F);
    load_row(0, 3, 32'hFFFF_FF00, 32'h7FFF_FFFF);
    load_row(0, 4, 32'h4000_0000, 32'hC040_0000);
    load_row(0, 5, 32'h3FC0_0000, 32'h3E80_0000);
    load_row(0, 6, 32'h4120_0000, 32'h42C8_0000);
    load_row(0, 7, 32'h80FF_7F02, 32'h01FE_8003);
    load_row(0, 8, 32'h7F80_FF03, 32'h0281_7FFF);
    load_row(0, 9, 32'h0000_0001, 32'h7FC0_0001);
    load_row(0, 10, 32'h8000_0000, 32'h3F80_0000);
    load_row(1, 1, 32'hAAAA_5555, 32'h0000_BBBB);
    load_row(1, 4, 32'h3F80_0000, 32'h3F00_0000);
    load_fixed(0, 30, SCALAR, 16'h0, 32'hCAFE_F00D);
    load_fixed(0, 29, IMM_SEXT, 16'h8001, 32'h0);
    load_fixed(0, 28, IMM_PAIR, 16'h1234, 32'h0);
    load_fixed(0, 27, IMM_HIGH, 16'h3F80, 32'h0);
    store(0, 1);
    store(1, 1);
    store(0, 29);
    store(0, 28);
    store(0, 27);

    section("integer");
    binary(OP_VADD, 0, 11, 1, 3, 2'b11, 16'h0);
    binary(OP_VSUB, 0, 12, 1, 3, 2'b11, 16'h0);
    binary(OP_VAND, 0, 13, 1, 3, 2'b11, 16'h0);
    binary(OP_VOR, 0, 14, 1, 3, 2'b11, 16'h0);
    binary(OP_VXOR, 0, 15, 1, 3, 2'b11, 16'h0);
    binary(OP_VSLL, 0, 16, 1, 2, 2'b11, 16'h0);
    binary(OP_VSRL, 0, 17, 3, 2, 2'b11, 16'h0);
    binary(OP_VSRA, 0, 18, 3, 2, 2'b11, 16'h0);
    binary(OP_VMIN, 0, 19, 1, 3, 2'b11, 16'h0);
    binary(OP_VMAX, 0, 20, 1, 3, 2'b11, 16'h0);
    binary(OP_VMINU, 0, 21, 1, 3, 2'b11, 16'h0);
    binary(OP_VMAXU, 0, 22, 1, 3, 2'b11, 16'h0);
    binary(OP_VSWAP, 0, 23, 1, 1, 2'b11, 16'h0);
    binary(OP_VPERM, 0, 24, 1, 1, 2'b11, 16'h001B);
    binary(OP_VPERM, 0, 25, 1, 3, 2'b11, 16'h00A4);
    binary(OP_VMOV, 0, 26, 1, 30, 2'b11, 16'h0);
    binary(OP_VADD, 1, 2, 1, 1, 2'b11, 16'h0);
    binary(OP_VSRA, 0, 31, 1, 2, 2'b11, 16'h0);
    store_all();

    section("bypass");
    binary(OP_VADD, 0, 26, 1, 2, 2'b11, 16'h0);
    binary(OP_VADD, 0, 27, 26, 1, 2'b11, 16'h0);
    binary(OP_VXOR, 0, 28, 26, 2, 2'b11, 16'h0);
    binary(OP_VSUB, 0, 29, 27, 28, 2'b11, 16'h0);
    store(0, 29);
    store(0, 28);
    binary(OP_VSWAP, 0, 30, 1, 29, 2'b11, 16'h0);
    store(0, 30);
    store_all();

    section("predicated");
    binary(OP_VADD, 0, 11, 1, 2, 2'b00, 16'h0);
    binary(OP_VADD, 0, 12, 1, 2, 2'b01, 16'h0);
    binary(OP_VADD, 0, 13, 1, 2, 2'b10, 16'h0);
    binary(OP_VADD, 0, 14, 1, 2, 2'b11, 16'h0);
    binary(OP_VOR, 0, 15, 12, 13, 2'b11, 16'h0);
    binary(OP_VMOV, 0, 16, 1, 3, 2'b10, 16'h0);
    binary(OP_VSWAP, 0, 17, 1, 3, 2'b01, 16'h0);
    store(0, 13);
    store_all();
    masked_write(OP_VADD, 0, 11, 1, 2, 3, 2'b01);
    masked_write(OP_VXOR, 0, 12, 1, 2, 3, 2'b10);
    masked_write(OP_VMOV, 0, 13, 1, 2, 3, 2'b00);
    store(0, 11);
    store(0, 12);
    store(0, 13);

    section("compare");
    compare(OP_VCMPEQ, 0, 1, 1, 2'b11);
    compare(OP_VCMPEQ, 0, 1, 3, 2'b11);
    compare(OP_VCMPLT, 0, 1, 3, 2'b11);
    compare(OP_VCMPLTU, 0, 1, 3, 2'b11);
    compare(OP_VCMPLT, 0, 3, 1, 2'b01);
    compare(OP_VCMPLTU, 0, 3, 1, 2'b10);
    compare(OP_VFCMPEQ, 0, 9, 10, 2'b11);
    compare(OP_VFCMPEQ, 0, 10, 9, 2'b11);
    compare(OP_VFCMPLT, 0, 4, 5, 2'b11);
    compare(OP_VFCMPLT, 0, 5, 4, 2'b11);
    compare(OP_VFCMPLE, 0, 4, 4, 2'b11);
    compare(OP_VFCMPLE, 0, 9, 10, 2'b11);
    compare(OP_VFCMPLT, 0, 10, 6, 2'b00);
    compare(OP_VFCMPLE, 0, 6, 10, 2'b11);
    binary(OP_VADD, 0, 18, 1, 2, 2'b11, 16'h0);
    compare(OP_VCMPEQ, 0, 18, 18, 2'b11);
    load_row(1, 10, 32'hC040_0000, 32'h8000_0000);
    load_row(1, 11, 32'h0000_0000, 32'h0000_0003);
    compare(OP_VFCMPLT, 1, 10, 11, 2'b11);
    compare(OP_VFCMPLE, 1, 10, 11, 2'b11);
    compare(OP_VFCMPLT, 1, 11, 10, 2'b11);
    compare(OP_VFCMPEQ, 1, 11, 10, 2'b11);
    compare(OP_VCMPLT, 1, 10, 11, 2'b11);

    section("seed");
    for (int index = 0; index < rcp_values.size(); index += 2) begin
      seed(OP_VRCPS, 5'(11 + index / 2), rcp_values[index], rcp_values[index + 1], 2'b11);
    end
    for (int index = 0; index < exp_values.size(); index += 2) begin
      seed(OP_VEXP2S, 5'(11 + index / 2), exp_values[index], exp_values[index + 1], 2'b11);
    end
    store_all();
    for (int index = 0; index < log_values.size(); index += 2) begin
      seed(OP_VLOG2S, 5'(11 + index / 2), log_values[index], log_values[index + 1], 2'b11);
    end
    seed(OP_VRCPS, 11, 32'h4040_0000, 32'h4040_0000, 2'b01);
    seed(OP_VLOG2S, 12, 32'h4040_0000, 32'h4040_0000, 2'b10);
    store_all();

    section("dot8");
    dot8(11, 7, 8, 1, 0, 2'b11);
    dot8(12, 7, 8, 1, 1, 2'b11);
    dot8(13, 7, 8, 13, 0, 2'b01);
    dot8(14, 7, 8, 14, 1, 2'b10);
    dot8(15, 7, 8, 15, 0, 2'b00);
    dot8(16, 7, 8, 3, 0, 2'b11);
    dot8(16, 8, 7, 16, 1, 2'b11);
    pause(3);
    dot8(16, 7, 7, 16, 0, 2'b11);
    for (int index = 0; index < 4; index++) begin
      dot8(5'(17 + index), 5'(7 + index % 2), 8, 5'(1 + index), 1'(index), 2'b11);
    end
    store_all();

    section("fma");
    fma(OP_FMA, 0, 11, 4, 5, 6, 2'b11, 2'd0);
    pause(4);
    fma(OP_FMA, 0, 12, 11, 5, 4, 2'b11, 2'd0);
    fma(OP_FMA, 0, 13, 11, 4, 6, 2'b11, 2'd0);
    fma(OP_FMS, 0, 14, 4, 5, 6, 2'b11, 2'd0);
    fma(OP_FNMA, 0, 15, 4, 5, 6, 2'b11, 2'd0);
    fma(OP_FNMS, 0, 16, 4, 5, 6, 2'b11, 2'd0);
    fma(OP_FMA, 0, 17, 4, 4, 17, 2'b01, 2'd0);
    fma(OP_FMA, 0, 18, 5, 5, 18, 2'b10, 2'd0);
    fma(OP_FMA, 1, 4, 4, 4, 4, 2'b11, 2'd0);
    load_row(0, 19, 32'h3FC0_4000, 32'h4000_4040);
    load_row(0, 20, 32'h3F80_3F00, 32'h3F80_3F00);
    fma(OP_FMA, 0, 21, 19, 19, 20, 2'b11, 2'd1);
    fma(OP_FMUL, 0, 22, 4, 6, 5, 2'b11, 2'd0);
    fma(OP_FADD, 0, 23, 4, 6, 5, 2'b11, 2'd0);
    fma(OP_FSUB, 0, 24, 4, 6, 5, 2'b11, 2'd0);
    fma(OP_FMUL, 0, 25, 19, 20, 20, 2'b11, 2'd1);
    fma(OP_FADD, 0, 26, 19, 20, 20, 2'b11, 2'd1);
    fma(OP_FSUB, 0, 27, 19, 20, 19, 2'b11, 2'd1);
    fma(OP_FMUL, 0, 28, 10, 5, 5, 2'b11, 2'd0);
    load_row(0, 29, 32'h3F80_8000, 32'h8000_4000);
    fma(OP_FMUL, 0, 30, 29, 20, 20, 2'b11, 2'd1);
    store_all();

    section("stream");
    for (int index = 0; index < 5; index++) begin
      load_fixed(0, 5'(22 + index), IMM_HIGH, 16'h3F80, 32'h0);
    end
    for (int index = 0; index < 15; index++) begin
      fma_row(5'(22 + index % 5), 5, to_fp32(real'(index + 1)), to_fp32(real'(2 * index - 7)));
    end
    store_all();

    section("reduce");
    psum(OP_PSUMF, 0, 4, 2'b11);
    psum(OP_PSUMF, 0, 4, 2'b01);
    psum(OP_PSUMF, 0, 4, 2'b10);
    psum(OP_PSUMF, 0, 4, 2'b00);
    psum(OP_PSUMF, 0, 10, 2'b11);
    psum(OP_PSUMI, 0, 1, 2'b11);
    psum(OP_PSUMI, 0, 1, 2'b01);
    psum(OP_PSUMI, 0, 1, 2'b10);
    psum(OP_PSUMI, 0, 1, 2'b00);
    psum(OP_PSUMF, 0, 6, 2'b11);
    psum(OP_PSUMI, 1, 1, 2'b11);
    fma(OP_FMA, 0, 11, 4, 5, 6, 2'b11, 2'd0);
    psum(OP_PSUMF, 0, 11, 2'b11);
    binary(OP_VADD, 0, 12, 1, 3, 2'b11, 16'h0);
    psum(OP_PSUMI, 0, 12, 2'b11);
    psum(OP_PSUMI, 0, 12, 2'b10);
    pause(10);

    section("row a");
    row_a(OP_VADD, 11, 3, 11, 32'h0000_1000, 32'h7FFF_0001, 2'b11);
    row_a(OP_VXOR, 12, 1, 12, 32'hFFFF_0000, 32'h0F0F_F0F0, 2'b11);
    row_a(OP_FMA, 13, 5, 6, 32'h4000_0000, 32'hC040_0000, 2'b11);
    row_a(OP_DOT8, 14, 7, 3, 32'h0102_FF80, 32'h7F80_0203, 2'b11);
    row_a(OP_VCMPLT, 0, 3, 0, 32'h8000_0000, 32'h7FFF_FFFF, 2'b11);
    row_a(OP_STORE, 0, 0, 0, 32'h1357_9BDF, 32'h2468_ACE0, 2'b11);
    row_a(OP_PSUMI, 0, 0, 0, 32'h0000_0007, 32'h0000_0030, 2'b11);
    row_a(OP_PSUMI, 0, 0, 0, 32'h0000_0007, 32'h0000_0030, 2'b10);
    row_a(OP_PSUMF, 0, 0, 0, 32'h3FC0_0000, 32'h4020_0000, 2'b11);
    row_a(OP_PSUMF, 0, 0, 0, 32'h3FC0_0000, 32'h4020_0000, 2'b01);
    store_all();
    pause(10);

    section("random");
    for (int thread = 0; thread < 2; thread++) begin
      for (int register = 1; register <= 16; register++) begin
        load_row(1'(thread), 5'(register), random_word(), random_word());
      end
    end
    for (int count = 0; count < 600; count++) begin
      random_uop();
      if ($urandom_range(0, 7) == 0) begin
        pause($urandom_range(1, 3));
      end
    end
    store_all();
    pause(10);

    section("scan");
    load_row(0, 5, 32'h0102_0304, 32'h0506_0708);
    pause(6);
    mark(ENTRY_SCAN, 1);
    pause(1);
    scan_write(0, 5, 32'hDEAD_0001, 32'hDEAD_0002);
    pause(8);
    mark(ENTRY_SCAN, 0);
    pause(3);
    store(0, 5);
    pause(6);

    section("reset");
    psum(OP_PSUMI, 0, 1, 2'b11);
    store(0, 1);
    compare(OP_VCMPEQ, 0, 1, 1, 2'b11);
    mark(ENTRY_RESET, 0);
    pause(3);
    mark(ENTRY_RELEASE, 0);
    pause(12);
    store(0, 1);
    psum(OP_PSUMI, 0, 2, 2'b11);
    pause(10);

    // Run them and report
    run_steps();
    group("rf clocks");
    report_port_clocks();
    group("gated clocks");
    report_gate_clocks();
    group("unit isolation");
    report_passes();
    group("");
    report(bypass_r > 0, "operands taken from R", 64'(bypass_r), 64'h1);
    report(bypass_wb > 0, "operands taken from WB", 64'(bypass_wb), 64'h1);
    $display("bypass selects: %0d from R, %0d from WB", bypass_r, bypass_wb);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
