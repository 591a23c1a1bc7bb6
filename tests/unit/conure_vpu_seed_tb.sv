// Seed instructions at the unit's ports

module conure_vpu_seed_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         iss_valid = 1'b0;
  logic         iss_ready;
  logic         iss_thread = 1'b0;
  logic [63:0]  iss_instr = '0;
  logic [31:0]  iss_scalar = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic         res_thread;
  logic [31:0]  res_data;
  logic         fill_req_valid;
  logic         fill_req_ready = 1'b1;
  logic [25:0]  fill_req_addr;
  logic [3:0]   fill_req_tag;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [3:0]   fill_tag = '0;
  logic [511:0] fill_data = '0;
  logic         store_valid;
  logic         store_ready = 1'b1;
  logic [25:0]  store_addr;
  logic [511:0] store_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [47:0]  ring_out_frame;
  logic [39:0]  scan_out;
  logic         scan_mark;

  conure_vpu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .iss_valid      (iss_valid),
    .iss_ready      (iss_ready),
    .iss_thread     (iss_thread),
    .iss_instr      (iss_instr),
    .iss_scalar     (iss_scalar),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_thread     (res_thread),
    .res_data       (res_data),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_req_tag   (fill_req_tag),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_tag       (fill_tag),
    .fill_data      (fill_data),
    .store_valid    (store_valid),
    .store_ready    (store_ready),
    .store_addr     (store_addr),
    .store_data     (store_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_frame  (48'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_frame (ring_out_frame),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (40'h0),
    .scan_out       (scan_out),
    .scan_mark      (scan_mark)
  );

  always #588 clk = !clk;
  always #10000 ring_clk = !ring_clk;

  localparam logic [5:0] OP_VMOV = 6'h1C;
  localparam logic [5:0] OP_MSET = 6'h2C;
  localparam logic [5:0] OP_VRCPS = 6'h30;
  localparam logic [5:0] OP_VEXP2S = 6'h31;
  localparam logic [5:0] OP_VLOG2S = 6'h32;
  localparam logic [5:0] OP_VST = 6'h3B;
  localparam logic [5:0] OP_TLOAD = 6'h3C;
  localparam logic [5:0] OP_TSTORE = 6'h3D;
  localparam logic [5:0] OP_VSYNC = 6'h3E;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
  localparam logic [31:0] PLUS_INFINITY = 32'h7F80_0000;
  localparam logic [31:0] MINUS_INFINITY = 32'hFF80_0000;
  localparam logic [31:0] ONE = 32'h3F80_0000;

  localparam int ISSUE_LIMIT = 2000;
  localparam int STORE_LIMIT = 20000;
  localparam int MESSAGE_LIMIT = 4;
  localparam longint TIME_LIMIT = 200_000_000;

  // Seed tables
  localparam int RCP_TABLE [128] = '{
    127, 125, 123, 121, 119, 117, 116, 114, 112, 110, 109, 107, 105, 104, 102, 100,
     99,  97,  96,  94,  93,  91,  90,  88,  87,  85,  84,  83,  81,  80,  79,  77,
     76,  75,  74,  72,  71,  70,  69,  68,  66,  65,  64,  63,  62,  61,  60,  59,
     58,  57,  56,  55,  54,  53,  52,  51,  50,  49,  48,  47,  46,  45,  44,  43,
     42,  41,  40,  40,  39,  38,  37,  36,  35,  35,  34,  33,  32,  31,  31,  30,
     29,  28,  28,  27,  26,  25,  25,  24,  23,  23,  22,  21,  21,  20,  19,  19,
     18,  17,  17,  16,  15,  15,  14,  14,  13,  12,  12,  11,  11,  10,   9,   9,
      8,   8,   7,   7,   6,   5,   5,   4,   4,   3,   3,   2,   2,   1,   1,   0
  };

  localparam int EXP_TABLE [64] = '{
      1,   2,   4,   5,   6,   8,   9,  11,  12,  14,  15,  17,  19,  20,  22,  23,
     25,  27,  28,  30,  32,  34,  35,  37,  39,  41,  43,  44,  46,  48,  50,  52,
     54,  56,  58,  60,  62,  64,  66,  68,  70,  73,  75,  77,  79,  82,  84,  86,
     88,  91,  93,  96,  98, 100, 103, 105, 108, 111, 113, 116, 118, 121, 124, 127
  };

  localparam int LOG_TABLE [64] = '{
      3,   9,  14,  20,  25,  30,  36,  41,  46,  51,  56,  61,  66,  71,  75,  80,
     85,  89,  94,  98, 103, 107, 111, 116, 120, 124, 128, 132, 136, 140, 144, 148,
    152, 155, 159, 163, 167, 170, 174, 178, 181, 185, 188, 192, 195, 198, 202, 205,
    208, 212, 215, 218, 221, 224, 228, 231, 234, 237, 240, 243, 246, 249, 252, 255
  };

  // Operand exponents and powers of the sweeps, the eighth choice drawn at random
  localparam int RCP_EXPONENTS [7] = '{127, 126, 128, 1, 252, 64, 200};
  localparam int EXP_POWERS [7] = '{-126, -64, -1, 0, 1, 63, 127};
  localparam int LOG_EXPONENTS [7] = '{1, 100, 126, 127, 128, 150, 254};

  // Special operands
  localparam logic [31:0] SPECIALS [64] = '{
    32'h7FC0_0000, 32'hFFC0_0000, 32'h7F80_0001, 32'hFF80_0001, 32'h7FFF_FFFF, 32'hFFBF_FFFF, 32'h7F80_0000,
    32'hFF80_0000, 32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h8000_0001, 32'h007F_FFFF, 32'h807F_FFFF,
    32'h0040_0000, 32'h8001_2345, 32'h0080_0000, 32'h8080_0000, 32'h00FF_FFFF, 32'h7F7F_FFFF, 32'hFF7F_FFFF,
    32'h7E00_0000, 32'hFE7F_FFFF, 32'h7E7F_0000, 32'h7E80_0000, 32'hFEC0_0000, 32'h7EFF_FFFF, 32'h7F00_0000,
    32'hFF40_0000, 32'h4300_0000, 32'h42FF_FFFF, 32'hC2FC_0000, 32'hC2FC_0001, 32'hC2FE_0000, 32'hC300_0000,
    32'h4F00_0000, 32'hCF00_0000, 32'h42FE_0000, 32'h3F80_0000, 32'hBF80_0000, 32'h3F7F_FFFF, 32'hBF7F_FFFF,
    32'h3380_0000, 32'hB380_0000, 32'h3C80_0000, 32'hBC80_0000, 32'hBC7F_FFFF, 32'hBC80_0001, 32'h3C7F_FFFF,
    32'h0DA2_4260, 32'h8DA2_4260, 32'h4000_0000, 32'hC000_0000, 32'h3F00_0000, 32'hBF00_0000, 32'h42FC_0000,
    32'hC2FB_FFFF, 32'h7F7F_0000, 32'h0100_0000, 32'h8100_0000, 32'h3FB5_04F3, 32'hBFB5_04F3, 32'h4B00_0000,
    32'hCB7F_FFFF
  };

  localparam logic [15:0] IMMEDIATE_SPECIALS [32] = '{
    16'h7FC0, 16'hFFC0, 16'h7F81, 16'hFFFF, 16'h7F80, 16'hFF80, 16'h0000, 16'h8000,
    16'h0001, 16'h8001, 16'h007F, 16'h807F, 16'h0080, 16'h8080, 16'h7E00, 16'hFE7F,
    16'h7E80, 16'hFEFF, 16'h7F00, 16'hFF7F, 16'h4300, 16'h42FF, 16'hC2FC, 16'hC2FD,
    16'hC300, 16'h3F80, 16'hBF80, 16'h3C80, 16'hBC80, 16'h3380, 16'hB380, 16'h42FE
  };

  // Pass and fail counts
  int passed = 0;
  int failed = 0;
  int shown [string];

  task automatic check(input bit condition, input string kind, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (!shown.exists(kind)) begin
        shown[kind] = 0;
      end
      shown[kind]++;
      if (shown[kind] <= MESSAGE_LIMIT) begin
        $display("conure_vpu_seed_tb: FAIL %s", what);
      end else if (shown[kind] == MESSAGE_LIMIT + 1) begin
        $display("conure_vpu_seed_tb: further %s failures are counted but not shown", kind);
      end
    end
  endtask

  function automatic string op_name(input logic [5:0] op);
    case (op)
      OP_VRCPS: return "VRCPS";
      OP_VEXP2S: return "VEXP2S";
      default: return "VLOG2S";
    endcase
  endfunction

  function automatic string source_name(input int source);
    case (source)
      0: return "register";
      1: return "row";
      2: return "scalar";
      default: return "immediate";
    endcase
  endfunction

  // Fixed-seed generator
  int unsigned random_state = 32'h6D2B_79F5;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int range);
    return int'(next_random() % unsigned'(range));
  endfunction

  // FP32 encoding with integers
  function automatic int top_bit(input longint value);
    int position;
    position = -1;
    for (int index = 0; index < 63; index++) begin
      if (value[index]) begin
        position = index;
      end
    end
    return position;
  endfunction

  // Exact while |value| is below 2^24 and the result is normal
  function automatic logic [31:0] scaled_float(input longint value, input int scale);
    longint magnitude;
    int     top;
    if (value == 0) begin
      return 32'h0;
    end
    magnitude = value < 0 ? -value : value;
    top = top_bit(magnitude);
    return {value < 0, 8'(top + scale + 127), 23'(magnitude << (23 - top))};
  endfunction

  // Reference seeds
  // The index of the table entry that shows in the result is returned, or -1 for a special result.
  function automatic logic [31:0] seed_reference(input logic [5:0] op, input logic [31:0] operand,
                                                 output int index);
    logic        sign;
    int          exponent;
    logic [22:0] fraction;
    bit          nan;
    bit          infinite;
    bit          zero;
    int          shift;
    longint      significand;
    longint      scaled;

    sign = operand[31];
    exponent = int'(operand[30:23]);
    fraction = operand[22:0];
    nan = exponent == 255 && fraction != 23'h0;
    infinite = exponent == 255 && fraction == 23'h0;
    zero = exponent == 0;
    index = -1;

    case (op)
      OP_VRCPS: begin
        if (nan) begin
          return CANONICAL_NAN;
        end
        if (zero) begin
          return {sign, 8'hFF, 23'h0};
        end
        if (infinite || exponent >= 253) begin
          return {sign, 31'h0};
        end
        index = int'(fraction[22:16]);
        return {sign, 8'(253 - exponent), 7'(RCP_TABLE[index]), 16'h0};
      end

      OP_VEXP2S: begin
        if (nan) begin
          return CANONICAL_NAN;
        end
        if (zero) begin
          return ONE;
        end
        if (!sign && exponent >= 134) begin
          return PLUS_INFINITY;
        end
        // At exponent 133 the magnitude 1.f * 64 exceeds 126 once f exceeds 0x7C0000
        if (sign && (exponent >= 134 || (exponent == 133 && fraction > 23'h7C_0000))) begin
          return 32'h0;
        end

        // Take q = floor(significand * 2^(exponent - 144)), toward minus infinity for a negative x
        shift = 144 - exponent;
        significand = longint'({1'b1, fraction});
        if (shift > 40) begin
          scaled = sign ? -1 : 0;
        end else if (!sign) begin
          scaled = significand >> shift;
        end else begin
          scaled = -((significand + (longint'(1) << shift) - 1) >> shift);
        end
        index = int'(scaled & 63);
        return {1'b0, 8'((scaled >>> 6) + 127), 7'(EXP_TABLE[index]), 16'h0};
      end

      default: begin
        if (nan) begin
          return CANONICAL_NAN;
        end
        if (zero) begin
          return MINUS_INFINITY;
        end
        if (sign) begin
          return CANONICAL_NAN;
        end
        if (infinite) begin
          return PLUS_INFINITY;
        end
        index = int'(fraction[22:17]);
        return scaled_float(longint'((exponent - 127) * 256 + LOG_TABLE[index]), -8);
      end
    endcase
  endfunction

  // Compare the tables with their formulas
  task automatic check_tables();
    int  formula;
    real value;

    for (int index = 0; index < 128; index++) begin
      formula = (256 * (255 - 2 * index) + 257 + 2 * index) / (2 * (257 + 2 * index));
      if (formula > 127) begin
        formula = 127;
      end
      check(RCP_TABLE[index] == formula, "table",
            $sformatf("RCP[%0d] is %0d, the formula gives %0d", index, RCP_TABLE[index], formula));
    end

    for (int index = 0; index < 64; index++) begin
      value = (2.0 ** ((index + 0.5) / 64.0) - 1.0) * 128.0;
      formula = $rtoi($floor(value + 0.5));
      check(EXP_TABLE[index] == formula, "table",
            $sformatf("EXP[%0d] is %0d, the formula gives %0d", index, EXP_TABLE[index], formula));
      value = $ln(1.0 + (index + 0.5) / 64.0) / $ln(2.0) * 256.0;
      formula = $rtoi($floor(value + 0.5));
      check(LOG_TABLE[index] == formula, "table",
            $sformatf("LOG[%0d] is %0d, the formula gives %0d", index, LOG_TABLE[index], formula));
    end
  endtask

  // Exponential operand x = (q + u) / 64 with 0 <= u < 1
  // The fraction u takes every bit that FP32 leaves below q. A q of 0 gets a nonzero u, because x = 0
  // would give the zero result rather than EXP[0].
  function automatic logic [31:0] exp_operand(input int q);
    int     fraction_bits;
    longint weight;
    fraction_bits = 22 - top_bit(longint'(q < 0 ? -q : q) + 1);
    if (q == 0) begin
      weight = longint'(1 + random_below((1 << fraction_bits) - 1));
    end else if (random_below(8) == 0) begin
      weight = 0;
    end else begin
      weight = longint'(random_below(1 << fraction_bits));
    end
    return scaled_float(longint'(q) * (longint'(1) << fraction_bits) + weight, -(fraction_bits + 6));
  endfunction

  // Operand of a table index, with the exponent or power chosen by variant 0 to 7
  // Each draw stands in a statement of its own, so that every simulator draws in the same order.
  function automatic logic [31:0] sweep_operand(input logic [5:0] op, input int index, input int variant);
    int          exponent;
    int          power;
    logic [31:0] low_bits;
    case (op)
      OP_VRCPS: begin
        exponent = variant < 7 ? RCP_EXPONENTS[variant] : 1 + random_below(252);
        low_bits = next_random();
        return {low_bits[16], 8'(exponent), 7'(index), low_bits[15:0]};
      end
      OP_VEXP2S: begin
        power = variant < 7 ? EXP_POWERS[variant] : random_below(254) - 126;
        return exp_operand(64 * power + index);
      end
      default: begin
        exponent = variant < 7 ? LOG_EXPONENTS[variant] : 1 + random_below(254);
        return {1'b0, 8'(exponent), 6'(index), 17'(next_random())};
      end
    endcase
  endfunction

  // Immediate of a table index
  // An exponential immediate is x = N / 128 with N = 128n + 2j + h, which keeps N within the eight
  // significant bits of the immediate for n from -4 to 3.
  function automatic logic [15:0] immediate_operand(input logic [5:0] op, input int index, input int variant);
    int          exponent;
    int          numerator;
    logic [31:0] value;
    case (op)
      OP_VRCPS: begin
        exponent = variant < 7 ? RCP_EXPONENTS[variant] : 1 + random_below(252);
        return {1'(next_random()), 8'(exponent), 7'(index)};
      end
      OP_VEXP2S: begin
        numerator = 128 * (variant - 4) + 2 * index;
        if (numerator == 0 || (numerator > -256 && numerator < 256 && random_below(2) == 1)) begin
          numerator += 1;
        end
        value = scaled_float(longint'(numerator), -7);
        return value[31:16];
      end
      default: begin
        exponent = variant < 7 ? LOG_EXPONENTS[variant] : 1 + random_below(254);
        return {1'b0, 8'(exponent), 6'(index), 1'(next_random())};
      end
    endcase
  endfunction

  // Memory behind the channels
  logic [511:0] memory_lines [logic [25:0]];
  logic [511:0] store_lines [logic [25:0]];
  int           store_counts [logic [25:0]];
  int           store_total = 0;
  logic [25:0]  fill_addresses [$];
  logic [3:0]   fill_tags [$];
  bit           line_taken = 1'b0;

  function automatic logic [511:0] memory_line(input logic [25:0] address);
    if (memory_lines.exists(address)) begin
      return memory_lines[address];
    end
    return '0;
  endfunction

  // Serve the channels at the falling edge
  // The unit's registers sit on gated copies of clk, so inputs that changed at the rising edge would
  // race them. Fills are answered in the order of their requests, and a transfer noted here takes
  // place at the next rising edge.
  always @(negedge clk) begin
    if (!rst_n) begin
      fill_addresses.delete();
      fill_tags.delete();
      fill_valid = 1'b0;
      line_taken = 1'b0;
    end else begin
      if (line_taken) begin
        fill_valid = 1'b0;
      end
      if (!fill_valid && fill_addresses.size() != 0) begin
        fill_valid = 1'b1;
        fill_tag = fill_tags.pop_front();
        fill_data = memory_line(fill_addresses.pop_front());
      end

      if (fill_req_valid && fill_req_ready) begin
        fill_addresses.push_back(fill_req_addr);
        fill_tags.push_back(fill_req_tag);
      end

      if (store_valid && store_ready) begin
        store_lines[store_addr] = store_data;
        if (!store_counts.exists(store_addr)) begin
          store_counts[store_addr] = 0;
        end
        store_counts[store_addr]++;
        store_total++;
      end

      line_taken = fill_valid && fill_ready;
    end
  end

  function automatic logic [63:0] instruction(input logic [5:0] op, input int vd, input int va, input int vb,
                                              input int source, input int row, input int count,
                                              input logic [15:0] immediate);
    return {op, 2'b00, 5'(vd), 5'(va), 5'(vb), 5'd0, 1'b0, 3'd0, 2'(source), 7'(row), 7'(count), immediate};
  endfunction

  // Issue one instruction
  // Call it at a falling edge. A port that stays closed ends the batch.
  task automatic issue(input bit thread, input logic [63:0] word, input logic [31:0] scalar, inout bit alive);
    int waited;
    if (alive) begin
      iss_valid = 1'b1;
      iss_thread = thread;
      iss_instr = word;
      iss_scalar = scalar;
      waited = 0;
      while (iss_ready !== 1'b1 && waited < ISSUE_LIMIT) begin
        @(negedge clk);
        waited++;
      end
      if (iss_ready !== 1'b1) begin
        alive = 1'b0;
        check(1'b0, "issue", $sformatf("issue port closed for %0d cycles", ISSUE_LIMIT));
      end
      @(negedge clk);
      iss_valid = 1'b0;
    end
  endtask

  // Reset the unit after a hang
  task automatic recover();
    int waited;
    $display("conure_vpu_seed_tb: resetting the unit");
    iss_valid = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    waited = 0;
    while (iss_ready !== 1'b1 && waited < 300) begin
      @(negedge clk);
      waited++;
    end
    check(iss_ready === 1'b1, "issue", "iss_ready after the reset");
  endtask

  // Jobs of a batch, one result row each
  typedef struct {
    logic [5:0]  op;
    int          source;
    int          row;
    logic [31:0] scalar;
    logic [15:0] immediate;
    int          format;
    bit          predicated;
    logic [7:0]  mask;
    int          old_row;
  } job_t;

  job_t         jobs [$];
  logic [255:0] operand_rows [64];
  bit           rows_loaded = 1'b0;
  int           batch_number = 0;
  bit           covered [3][4][128][8];

  task automatic add_job(input logic [5:0] op, input int source, input int row, input logic [31:0] scalar,
                         input logic [15:0] immediate, input int format = 0);
    jobs.push_back('{op, source, row, scalar, immediate, format, 1'b0, 8'hFF, 0});
  endtask

  // Row sweep
  // Lane L of sweep row r holds index (r + L * size / 8) mod size, so every lane meets every index once
  // in size rows. The variant turns with the lane, and by four more in the second pass, so each index
  // meets a different exponent in each lane.
  task automatic plan_sweep(input logic [5:0] op, input int first_row, input int pass, input int source);
    int size;
    int step;
    int sweep_row;
    int index;
    int variant;
    size = op == OP_VRCPS ? 128 : 64;
    step = size / 8;
    for (int row = 0; row < 64; row++) begin
      sweep_row = first_row + row;
      for (int lane = 0; lane < 8; lane++) begin
        index = (sweep_row + step * lane) % size;
        variant = (sweep_row / step + 2 * lane + 4 * pass) % 8;
        operand_rows[row][32 * lane +: 32] = sweep_operand(op, index, variant);
      end
      add_job(op, source, row, 32'h0, 16'h0);
    end
    rows_loaded = 1'b1;
  endtask

  // One job per index with the same operand in every lane
  // Immediate jobs turn through every fmt, which the seeds ignore.
  task automatic plan_broadcast(input logic [5:0] op, input int first_index, input int source);
    int index;
    for (int job = 0; job < 64; job++) begin
      index = first_index + job;
      if (source == 2) begin
        add_job(op, 2, 0, sweep_operand(op, index, (index + index / 8) % 8), 16'h0);
      end else begin
        add_job(op, 3, 0, 32'h0, immediate_operand(op, index, (3 * index + index / 8) % 8), job % 4);
      end
    end
  endtask

  // Special operands in rows, turned by one lane every eight rows
  // The first half of the rows is read as row operands, the second half through a register.
  task automatic plan_special_rows(input logic [5:0] op);
    for (int row = 0; row < 64; row++) begin
      for (int lane = 0; lane < 8; lane++) begin
        operand_rows[row][32 * lane +: 32] = SPECIALS[8 * (row % 8) + (lane + row / 8) % 8];
      end
      add_job(op, row < 32 ? 1 : 0, row, 32'h0, 16'h0);
    end
    rows_loaded = 1'b1;
  endtask

  task automatic plan_special_scalars(input logic [5:0] op);
    for (int index = 0; index < 64; index++) begin
      add_job(op, 2, 0, SPECIALS[index], 16'h0);
    end
  endtask

  task automatic plan_special_immediates(input logic [5:0] op);
    for (int index = 0; index < 32; index++) begin
      add_job(op, 3, 0, 32'h0, IMMEDIATE_SPECIALS[index], index % 4);
    end
  endtask

  // Predicated seeds over old register contents
  // Rows 0 to 31 hold operands, rows 32 to 63 the old contents, and each job sets its own mask.
  task automatic plan_predicated();
    logic [5:0] op;
    int         index;
    job_t       job;
    for (int row = 0; row < 32; row++) begin
      op = 6'(OP_VRCPS + row % 3);
      for (int lane = 0; lane < 8; lane++) begin
        if (random_below(4) == 0) begin
          operand_rows[row][32 * lane +: 32] = SPECIALS[random_below(64)];
        end else begin
          index = random_below(op == OP_VRCPS ? 128 : 64);
          operand_rows[row][32 * lane +: 32] = sweep_operand(op, index, random_below(8));
        end
        operand_rows[row + 32][32 * lane +: 32] = next_random();
      end
    end
    for (int number = 0; number < 64; number++) begin
      job = '{6'(OP_VRCPS + (number % 32) % 3), 1, number % 32, 32'h0, 16'h0, 0, 1'b1, 8'(next_random()),
              32 + (7 * number) % 32};
      if (number < 2) begin
        job.mask = number == 0 ? 8'h00 : 8'hFF;
      end
      jobs.push_back(job);
    end
    rows_loaded = 1'b1;
  endtask

  // Run the planned jobs and compare every result word
  // Operands sit in rows 0 to 63 and results in rows 64 to 127. Each batch has its own memory lines.
  task automatic run_batch(input bit thread, input string name);
    logic [25:0]  operand_base;
    logic [25:0]  result_base;
    logic [25:0]  line;
    logic [63:0]  word;
    logic [511:0] stored;
    logic [31:0]  operand;
    logic [31:0]  expected;
    logic [31:0]  got;
    int           lines;
    int           missing;
    int           waited;
    int           start_passed;
    int           start_failed;
    int           target;
    int           source_register;
    int           mask_register;
    int           table_index;
    bit           alive;
    bit           present;
    bit           once;
    string        lane_state;
    string        outcome;
    job_t         job;

    batch_number++;
    start_passed = passed;
    start_failed = failed;
    operand_base = 26'h10_0000 + 26'(64 * batch_number);
    result_base = 26'h20_0000 + 26'(64 * batch_number);
    lines = jobs.size() / 2;
    alive = 1'b1;
    store_total = 0;

    // Load the operand rows
    if (rows_loaded) begin
      for (int index = 0; index < 32; index++) begin
        memory_lines[operand_base + 26'(index)] = {operand_rows[2 * index + 1], operand_rows[2 * index]};
      end
      issue(thread, instruction(OP_TLOAD, 0, 0, 0, 0, 0, 32, 16'h0), 32'(operand_base), alive);
      issue(thread, instruction(OP_VSYNC, 0, 0, 0, 0, 0, 0, 16'h0), 32'h0, alive);
    end

    // Compute each job into its own result row
    foreach (jobs[index]) begin
      job = jobs[index];
      target = 1 + index % 11;
      source_register = 12 + index % 12;
      mask_register = 1 + index % 7;
      if (job.predicated) begin
        issue(thread, instruction(OP_MSET, mask_register, 0, 0, 0, 0, 0, {8'h00, job.mask}), 32'h0, alive);
        issue(thread, instruction(OP_VMOV, target, 0, 0, 1, job.old_row, 0, 16'h0), 32'h0, alive);
      end
      if (job.source == 0) begin
        issue(thread, instruction(OP_VMOV, source_register, 0, 0, 1, job.row, 0, 16'h0), 32'h0, alive);
      end
      word = instruction(job.op, target, 0, source_register, job.source, job.row, 0, job.immediate);
      word[57:56] = 2'(job.format);
      if (job.predicated) begin
        word[35:32] = {1'b1, 3'(mask_register)};
      end
      issue(thread, word, job.scalar, alive);
      issue(thread, instruction(OP_VST, 0, target, 0, 0, 64 + index, 0, 16'h0), 32'h0, alive);
    end

    // Store the result rows and wait for every line
    issue(thread, instruction(OP_TSTORE, 0, 0, 0, 0, 64, lines, 16'h0), 32'(result_base), alive);
    issue(thread, instruction(OP_VSYNC, 0, 0, 0, 0, 0, 0, 16'h0), 32'h0, alive);
    waited = 0;
    missing = lines;
    while (alive && missing != 0 && waited < STORE_LIMIT) begin
      @(negedge clk);
      waited++;
      missing = 0;
      for (int index = 0; index < lines; index++) begin
        if (!store_counts.exists(result_base + 26'(index))) begin
          missing++;
        end
      end
    end
    check(alive && missing == 0, "store",
          $sformatf("batch %0d: %0d of %0d result lines missing after %0d cycles", batch_number, missing, lines,
                    waited));

    // Allow a repeated line to arrive
    repeat (4) @(negedge clk);

    // Compare the words
    foreach (jobs[index]) begin
      job = jobs[index];
      line = result_base + 26'(index / 2);
      present = store_counts.exists(line);
      stored = '0;
      if (present) begin
        stored = store_lines[line];
      end
      for (int lane = 0; lane < 8; lane++) begin
        case (job.source)
          0, 1: operand = operand_rows[job.row][32 * lane +: 32];
          2: operand = job.scalar;
          default: operand = {job.immediate, 16'h0};
        endcase
        expected = seed_reference(job.op, operand, table_index);
        if (job.predicated && !job.mask[lane]) begin
          expected = operand_rows[job.old_row][32 * lane +: 32];
        end else if (!job.predicated && table_index >= 0) begin
          covered[2'(job.op - OP_VRCPS)][job.source][table_index][lane] = 1'b1;
        end
        got = stored[32 * (8 * (index % 2) + lane) +: 32];
        lane_state = "";
        if (job.predicated && job.mask[lane]) begin
          lane_state = " (active)";
        end else if (job.predicated) begin
          lane_state = " (inactive)";
        end
        outcome = "expected";
        if (!present) begin
          outcome = "line missing, expected";
        end
        check(present && got === expected, op_name(job.op),
              $sformatf("%s batch %0d job %0d lane %0d, fmt %0d, operand B %08h from the %s%s: got %08h, %s %08h",
                        op_name(job.op), batch_number, index, lane, job.format, operand, source_name(job.source),
                        lane_state, got, outcome, expected));
      end
    end

    // Check that each line came once
    once = store_total == lines;
    for (int index = 0; index < lines; index++) begin
      line = result_base + 26'(index);
      if (store_counts.exists(line)) begin
        once &= store_counts[line] == 1;
      end
    end
    check(once, "store", $sformatf("batch %0d: %0d store lines for %0d result lines", batch_number, store_total,
                                   lines));

    $display("conure_vpu_seed_tb: batch %0d, %s, thread %0d: %0d checks, %0d failed; %0d passed, %0d failed so far",
             batch_number, name, thread, passed + failed - start_passed - start_failed, failed - start_failed,
             passed, failed);
    if (!alive || missing != 0) begin
      recover();
    end
    jobs.delete();
    rows_loaded = 1'b0;
  endtask

  // Check that every index met every lane
  task automatic check_coverage();
    int missing;
    int size;
    for (int op = 0; op < 3; op++) begin
      size = op == 0 ? 128 : 64;
      for (int source = 0; source < 4; source++) begin
        missing = 0;
        for (int index = 0; index < size; index++) begin
          for (int lane = 0; lane < 8; lane++) begin
            missing += int'(!covered[op][source][index][lane]);
          end
        end
        check(missing == 0, "coverage",
              $sformatf("%s with operand B from the %s: %0d of %0d index and lane pairs without a table result",
                        op_name(6'(OP_VRCPS + op)), source_name(source), missing, 8 * size));
      end
    end
  endtask

  initial begin
    int waited;

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    waited = 0;
    while (iss_ready !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    check(iss_ready === 1'b1, "issue", "iss_ready after reset");

    check_tables();
    $display("conure_vpu_seed_tb: tables checked, %0d passed, %0d failed", passed, failed);

    // Row sweeps
    plan_sweep(OP_VRCPS, 0, 0, 1);
    run_batch(1'b0, "VRCPS sweep rows 0-63 from the row");
    plan_sweep(OP_VRCPS, 64, 0, 1);
    run_batch(1'b0, "VRCPS sweep rows 64-127 from the row");
    plan_sweep(OP_VRCPS, 0, 1, 0);
    run_batch(1'b0, "VRCPS sweep rows 0-63 from a register");
    plan_sweep(OP_VRCPS, 64, 1, 0);
    run_batch(1'b1, "VRCPS sweep rows 64-127 from a register");
    plan_sweep(OP_VEXP2S, 0, 0, 1);
    run_batch(1'b0, "VEXP2S sweep from the row");
    plan_sweep(OP_VEXP2S, 0, 1, 0);
    run_batch(1'b1, "VEXP2S sweep from a register");
    plan_sweep(OP_VLOG2S, 0, 0, 1);
    run_batch(1'b0, "VLOG2S sweep from the row");
    plan_sweep(OP_VLOG2S, 0, 1, 0);
    run_batch(1'b0, "VLOG2S sweep from a register");

    // Scalar and immediate sweeps
    plan_broadcast(OP_VRCPS, 0, 2);
    run_batch(1'b0, "VRCPS indices 0-63 from the scalar");
    plan_broadcast(OP_VRCPS, 64, 2);
    run_batch(1'b1, "VRCPS indices 64-127 from the scalar");
    plan_broadcast(OP_VEXP2S, 0, 2);
    run_batch(1'b1, "VEXP2S from the scalar");
    plan_broadcast(OP_VLOG2S, 0, 2);
    run_batch(1'b0, "VLOG2S from the scalar");
    plan_broadcast(OP_VRCPS, 0, 3);
    run_batch(1'b0, "VRCPS indices 0-63 from the immediate");
    plan_broadcast(OP_VRCPS, 64, 3);
    run_batch(1'b0, "VRCPS indices 64-127 from the immediate");
    plan_broadcast(OP_VEXP2S, 0, 3);
    run_batch(1'b0, "VEXP2S from the immediate");
    plan_broadcast(OP_VLOG2S, 0, 3);
    run_batch(1'b1, "VLOG2S from the immediate");

    // Special operands
    plan_special_rows(OP_VRCPS);
    run_batch(1'b0, "VRCPS special rows");
    plan_special_rows(OP_VEXP2S);
    run_batch(1'b1, "VEXP2S special rows");
    plan_special_rows(OP_VLOG2S);
    run_batch(1'b0, "VLOG2S special rows");
    for (int op = 0; op < 3; op++) begin
      plan_special_scalars(6'(OP_VRCPS + op));
      run_batch(1'(op), $sformatf("%s special scalars", op_name(6'(OP_VRCPS + op))));
      plan_special_immediates(6'(OP_VRCPS + op));
      run_batch(1'b0, $sformatf("%s special immediates", op_name(6'(OP_VRCPS + op))));
    end

    // Predication
    plan_predicated();
    run_batch(1'b0, "predicated seeds");

    check_coverage();
    $display("conure_vpu_seed_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $display("conure_vpu_seed_tb: timeout");
    $display("conure_vpu_seed_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
