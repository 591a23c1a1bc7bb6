// Reciprocal, exponential and logarithm seeds

module vpu_seed (
  input  logic [1:0]  op,
  input  logic [31:0] x,
  output logic [31:0] seed
);

  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        is_zero;
  logic        is_inf;
  logic        is_nan;

  logic [6:0]  rcp_entry;
  logic [7:0]  rcp_exponent;
  logic [31:0] rcp_result;

  logic [23:0] mantissa;
  logic        exp_tiny;
  logic [4:0]  exp_shift;
  logic [45:0] exp_scaled;
  logic [13:0] exp_integer;
  logic        exp_sticky;
  logic [14:0] exp_step;
  logic [5:0]  exp_index;
  logic [6:0]  exp_entry;
  logic [7:0]  exp_biased;
  logic        exp_overflow;
  logic        exp_underflow;
  logic [31:0] exp_result;

  logic [7:0]  log_entry;
  logic        log_negative;
  logic [15:0] log_magnitude;
  logic [3:0]  log_shift;
  logic [14:0] log_normalized;
  logic [31:0] log_result;

  // Split the operand
  assign sign = x[31];
  assign exponent = x[30:23];
  assign fraction = x[22:0];
  assign is_zero = exponent == 8'h00;
  assign is_inf = exponent == 8'hFF && fraction == '0;
  assign is_nan = exponent == 8'hFF && fraction != '0;

  // Look up the reciprocal fraction
  always_comb begin
    case (fraction[22:16])
      7'd0: rcp_entry = 7'd127;
      7'd1: rcp_entry = 7'd125;
      7'd2: rcp_entry = 7'd123;
      7'd3: rcp_entry = 7'd121;
      7'd4: rcp_entry = 7'd119;
      7'd5: rcp_entry = 7'd117;
      7'd6: rcp_entry = 7'd116;
      7'd7: rcp_entry = 7'd114;
      7'd8: rcp_entry = 7'd112;
      7'd9: rcp_entry = 7'd110;
      7'd10: rcp_entry = 7'd109;
      7'd11: rcp_entry = 7'd107;
      7'd12: rcp_entry = 7'd105;
      7'd13: rcp_entry = 7'd104;
      7'd14: rcp_entry = 7'd102;
      7'd15: rcp_entry = 7'd100;
      7'd16: rcp_entry = 7'd99;
      7'd17: rcp_entry = 7'd97;
      7'd18: rcp_entry = 7'd96;
      7'd19: rcp_entry = 7'd94;
      7'd20: rcp_entry = 7'd93;
      7'd21: rcp_entry = 7'd91;
      7'd22: rcp_entry = 7'd90;
      7'd23: rcp_entry = 7'd88;
      7'd24: rcp_entry = 7'd87;
      7'd25: rcp_entry = 7'd85;
      7'd26: rcp_entry = 7'd84;
      7'd27: rcp_entry = 7'd83;
      7'd28: rcp_entry = 7'd81;
      7'd29: rcp_entry = 7'd80;
      7'd30: rcp_entry = 7'd79;
      7'd31: rcp_entry = 7'd77;
      7'd32: rcp_entry = 7'd76;
      7'd33: rcp_entry = 7'd75;
      7'd34: rcp_entry = 7'd74;
      7'd35: rcp_entry = 7'd72;
      7'd36: rcp_entry = 7'd71;
      7'd37: rcp_entry = 7'd70;
      7'd38: rcp_entry = 7'd69;
      7'd39: rcp_entry = 7'd68;
      7'd40: rcp_entry = 7'd66;
      7'd41: rcp_entry = 7'd65;
      7'd42: rcp_entry = 7'd64;
      7'd43: rcp_entry = 7'd63;
      7'd44: rcp_entry = 7'd62;
      7'd45: rcp_entry = 7'd61;
      7'd46: rcp_entry = 7'd60;
      7'd47: rcp_entry = 7'd59;
      7'd48: rcp_entry = 7'd58;
      7'd49: rcp_entry = 7'd57;
      7'd50: rcp_entry = 7'd56;
      7'd51: rcp_entry = 7'd55;
      7'd52: rcp_entry = 7'd54;
      7'd53: rcp_entry = 7'd53;
      7'd54: rcp_entry = 7'd52;
      7'd55: rcp_entry = 7'd51;
      7'd56: rcp_entry = 7'd50;
      7'd57: rcp_entry = 7'd49;
      7'd58: rcp_entry = 7'd48;
      7'd59: rcp_entry = 7'd47;
      7'd60: rcp_entry = 7'd46;
      7'd61: rcp_entry = 7'd45;
      7'd62: rcp_entry = 7'd44;
      7'd63: rcp_entry = 7'd43;
      7'd64: rcp_entry = 7'd42;
      7'd65: rcp_entry = 7'd41;
      7'd66: rcp_entry = 7'd40;
      7'd67: rcp_entry = 7'd40;
      7'd68: rcp_entry = 7'd39;
      7'd69: rcp_entry = 7'd38;
      7'd70: rcp_entry = 7'd37;
      7'd71: rcp_entry = 7'd36;
      7'd72: rcp_entry = 7'd35;
      7'd73: rcp_entry = 7'd35;
      7'd74: rcp_entry = 7'd34;
      7'd75: rcp_entry = 7'd33;
      7'd76: rcp_entry = 7'd32;
      7'd77: rcp_entry = 7'd31;
      7'd78: rcp_entry = 7'd31;
      7'd79: rcp_entry = 7'd30;
      7'd80: rcp_entry = 7'd29;
      7'd81: rcp_entry = 7'd28;
      7'd82: rcp_entry = 7'd28;
      7'd83: rcp_entry = 7'd27;
      7'd84: rcp_entry = 7'd26;
      7'd85: rcp_entry = 7'd25;
      7'd86: rcp_entry = 7'd25;
      7'd87: rcp_entry = 7'd24;
      7'd88: rcp_entry = 7'd23;
      7'd89: rcp_entry = 7'd23;
      7'd90: rcp_entry = 7'd22;
      7'd91: rcp_entry = 7'd21;
      7'd92: rcp_entry = 7'd21;
      7'd93: rcp_entry = 7'd20;
      7'd94: rcp_entry = 7'd19;
      7'd95: rcp_entry = 7'd19;
      7'd96: rcp_entry = 7'd18;
      7'd97: rcp_entry = 7'd17;
      7'd98: rcp_entry = 7'd17;
      7'd99: rcp_entry = 7'd16;
      7'd100: rcp_entry = 7'd15;
      7'd101: rcp_entry = 7'd15;
      7'd102: rcp_entry = 7'd14;
      7'd103: rcp_entry = 7'd14;
      7'd104: rcp_entry = 7'd13;
      7'd105: rcp_entry = 7'd12;
      7'd106: rcp_entry = 7'd12;
      7'd107: rcp_entry = 7'd11;
      7'd108: rcp_entry = 7'd11;
      7'd109: rcp_entry = 7'd10;
      7'd110: rcp_entry = 7'd9;
      7'd111: rcp_entry = 7'd9;
      7'd112: rcp_entry = 7'd8;
      7'd113: rcp_entry = 7'd8;
      7'd114: rcp_entry = 7'd7;
      7'd115: rcp_entry = 7'd7;
      7'd116: rcp_entry = 7'd6;
      7'd117: rcp_entry = 7'd5;
      7'd118: rcp_entry = 7'd5;
      7'd119: rcp_entry = 7'd4;
      7'd120: rcp_entry = 7'd4;
      7'd121: rcp_entry = 7'd3;
      7'd122: rcp_entry = 7'd3;
      7'd123: rcp_entry = 7'd2;
      7'd124: rcp_entry = 7'd2;
      7'd125: rcp_entry = 7'd1;
      7'd126: rcp_entry = 7'd1;
      7'd127: rcp_entry = 7'd0;
    endcase  end

  // Build the reciprocal seed
  assign rcp_exponent = 8'd253 - exponent;

  always_comb begin
    if (is_nan) begin
      rcp_result = 32'h7FC0_0000;
    end else if (is_zero) begin
      rcp_result = {sign, 8'hFF, 23'h0};
    end else if (is_inf || exponent >= 8'd253) begin
      rcp_result = {sign, 31'h0};
    end else begin
      rcp_result = {sign, rcp_exponent, rcp_entry, 16'h0};
    end
  end

  // Scale the operand to steps of 1/64
  // The shift is e - 112, which is {e[7], e[3:0]} from 112 to 143, so no subtractor is needed.
  // Smaller operands only set the sticky bit, and larger ones saturate further down.
  assign mantissa = {1'b1, fraction};
  assign exp_tiny = exponent < 8'd112;
  assign exp_shift = {exponent[7], exponent[3:0]};
  assign exp_scaled = 46'(mantissa) << exp_shift;
  assign exp_integer = exp_tiny ? '0 : exp_scaled[45:32];
  assign exp_sticky = exp_tiny || exp_scaled[31:0] != '0;

  // Round toward minus infinity
  assign exp_step = sign ? ~{1'b0, exp_integer} + {14'h0, !exp_sticky} : {1'b0, exp_integer};
  assign exp_index = exp_step[5:0];
  assign exp_biased = 8'(exp_step[14:6] + 9'd127);

  // Look up the exponential fraction
  always_comb begin
    case (exp_index)
      6'd0: exp_entry = 7'd1;
      6'd1: exp_entry = 7'd2;
      6'd2: exp_entry = 7'd4;
      6'd3: exp_entry = 7'd5;
      6'd4: exp_entry = 7'd6;
      6'd5: exp_entry = 7'd8;
      6'd6: exp_entry = 7'd9;
      6'd7: exp_entry = 7'd11;
      6'd8: exp_entry = 7'd12;
      6'd9: exp_entry = 7'd14;
      6'd10: exp_entry = 7'd15;
      6'd11: exp_entry = 7'd17;
      6'd12: exp_entry = 7'd19;
      6'd13: exp_entry = 7'd20;
      6'd14: exp_entry = 7'd22;
      6'd15: exp_entry = 7'd23;
      6'd16: exp_entry = 7'd25;
      6'd17: exp_entry = 7'd27;
      6'd18: exp_entry = 7'd28;
      6'd19: exp_entry = 7'd30;
      6'd20: exp_entry = 7'd32;
      6'd21: exp_entry = 7'd34;
      6'd22: exp_entry = 7'd35;
      6'd23: exp_entry = 7'd37;
      6'd24: exp_entry = 7'd39;
      6'd25: exp_entry = 7'd41;
      6'd26: exp_entry = 7'd43;
      6'd27: exp_entry = 7'd44;
      6'd28: exp_entry = 7'd46;
      6'd29: exp_entry = 7'd48;
      6'd30: exp_entry = 7'd50;
      6'd31: exp_entry = 7'd52;
      6'd32: exp_entry = 7'd54;
      6'd33: exp_entry = 7'd56;
      6'd34: exp_entry = 7'd58;
      6'd35: exp_entry = 7'd60;
      6'd36: exp_entry = 7'd62;
      6'd37: exp_entry = 7'd64;
      6'd38: exp_entry = 7'd66;
      6'd39: exp_entry = 7'd68;
      6'd40: exp_entry = 7'd70;
      6'd41: exp_entry = 7'd73;
      6'd42: exp_entry = 7'd75;
      6'd43: exp_entry = 7'd77;
      6'd44: exp_entry = 7'd79;
      6'd45: exp_entry = 7'd82;
      6'd46: exp_entry = 7'd84;
      6'd47: exp_entry = 7'd86;
      6'd48: exp_entry = 7'd88;
      6'd49: exp_entry = 7'd91;
      6'd50: exp_entry = 7'd93;
      6'd51: exp_entry = 7'd96;
      6'd52: exp_entry = 7'd98;
      6'd53: exp_entry = 7'd100;
      6'd54: exp_entry = 7'd103;
      6'd55: exp_entry = 7'd105;
      6'd56: exp_entry = 7'd108;
      6'd57: exp_entry = 7'd111;
      6'd58: exp_entry = 7'd113;
      6'd59: exp_entry = 7'd116;
      6'd60: exp_entry = 7'd118;
      6'd61: exp_entry = 7'd121;
      6'd62: exp_entry = 7'd124;
      6'd63: exp_entry = 7'd127;
    endcase  end

  // Build the exponential seed
  assign exp_overflow = !sign && exponent >= 8'd134;
  assign exp_underflow = sign && (exponent > 8'd133 || (exponent == 8'd133 && fraction > 23'h7C_0000));

  always_comb begin
    if (is_nan) begin
      exp_result = 32'h7FC0_0000;
    end else if (exp_overflow) begin
      exp_result = 32'h7F80_0000;
    end else if (exp_underflow) begin
      exp_result = 32'h0000_0000;
    end else if (is_zero) begin
      exp_result = 32'h3F80_0000;
    end else begin
      exp_result = {1'b0, exp_biased, exp_entry, 16'h0};
    end
  end

  // Look up the logarithm fraction
  always_comb begin
    case (fraction[22:17])
      6'd0: log_entry = 8'd3;
      6'd1: log_entry = 8'd9;
      6'd2: log_entry = 8'd14;
      6'd3: log_entry = 8'd20;
      6'd4: log_entry = 8'd25;
      6'd5: log_entry = 8'd30;
      6'd6: log_entry = 8'd36;
      6'd7: log_entry = 8'd41;
      6'd8: log_entry = 8'd46;
      6'd9: log_entry = 8'd51;
      6'd10: log_entry = 8'd56;
      6'd11: log_entry = 8'd61;
      6'd12: log_entry = 8'd66;
      6'd13: log_entry = 8'd71;
      6'd14: log_entry = 8'd75;
      6'd15: log_entry = 8'd80;
      6'd16: log_entry = 8'd85;
      6'd17: log_entry = 8'd89;
      6'd18: log_entry = 8'd94;
      6'd19: log_entry = 8'd98;
      6'd20: log_entry = 8'd103;
      6'd21: log_entry = 8'd107;
      6'd22: log_entry = 8'd111;
      6'd23: log_entry = 8'd116;
      6'd24: log_entry = 8'd120;
      6'd25: log_entry = 8'd124;
      6'd26: log_entry = 8'd128;
      6'd27: log_entry = 8'd132;
      6'd28: log_entry = 8'd136;
      6'd29: log_entry = 8'd140;
      6'd30: log_entry = 8'd144;
      6'd31: log_entry = 8'd148;
      6'd32: log_entry = 8'd152;
      6'd33: log_entry = 8'd155;
      6'd34: log_entry = 8'd159;
      6'd35: log_entry = 8'd163;
      6'd36: log_entry = 8'd167;
      6'd37: log_entry = 8'd170;
      6'd38: log_entry = 8'd174;
      6'd39: log_entry = 8'd178;
      6'd40: log_entry = 8'd181;
      6'd41: log_entry = 8'd185;
      6'd42: log_entry = 8'd188;
      6'd43: log_entry = 8'd192;
      6'd44: log_entry = 8'd195;
      6'd45: log_entry = 8'd198;
      6'd46: log_entry = 8'd202;
      6'd47: log_entry = 8'd205;
      6'd48: log_entry = 8'd208;
      6'd49: log_entry = 8'd212;
      6'd50: log_entry = 8'd215;
      6'd51: log_entry = 8'd218;
      6'd52: log_entry = 8'd221;
      6'd53: log_entry = 8'd224;
      6'd54: log_entry = 8'd228;
      6'd55: log_entry = 8'd231;
      6'd56: log_entry = 8'd234;
      6'd57: log_entry = 8'd237;
      6'd58: log_entry = 8'd240;
      6'd59: log_entry = 8'd243;
      6'd60: log_entry = 8'd246;
      6'd61: log_entry = 8'd249;
      6'd62: log_entry = 8'd252;
      6'd63: log_entry = 8'd255;
    endcase  end

  // Form the magnitude of the logarithm in steps of 1/256
  // The table entry fills the low byte, so no carry crosses into the exponent part. Below 1.0
  // the magnitude is (126 - e) * 256 + (256 - entry).
  assign log_negative = exponent < 8'd127;
  assign log_magnitude = log_negative ? {8'd126 - exponent, 8'(-log_entry)} : {exponent - 8'd127, log_entry};

  // Normalize the logarithm
  always_comb begin
    log_shift = 4'd0;
    for (int index = 0; index < 16; index++) begin
      if (log_magnitude[index]) begin
        log_shift = 4'(15 - index);
      end
    end
  end

  assign log_normalized = 15'(log_magnitude << log_shift);

  // Build the logarithm seed
  always_comb begin
    if (is_nan || (sign && !is_zero)) begin
      log_result = 32'h7FC0_0000;
    end else if (is_zero) begin
      log_result = 32'hFF80_0000;
    end else if (is_inf) begin
      log_result = 32'h7F80_0000;
    end else begin
      log_result = {log_negative, 8'd134 - {4'h0, log_shift}, log_normalized, 8'h0};
    end
  end

  // Select the seed
  always_comb begin
    case (op)
      2'd0: seed = rcp_result;
      2'd1: seed = exp_result;
      default: seed = log_result;
    endcase
  end

endmodule
