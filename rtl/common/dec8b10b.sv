// 8b/10b decoder with separate code and disparity errors
module dec8b10b (
  input  logic [9:0] code,            // code[0] is bit a, the first on the line
  input  logic       rd_in,
  output logic [7:0] data,
  output logic       is_k,
  output logic       code_error,      // not a code group of either column
  output logic       disparity_error, // a code group, but of the other column
  output logic       rd_out
);
  logic [5:0] six;    // abcdei, a on the left
  logic [3:0] four;   // fghj, f on the left

  assign six  = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four = {code[6], code[7], code[8], code[9]};

  // 6b/5b, both columns
  logic [4:0] x;
  logic       six_ok, k28;

  always_comb begin
    six_ok = 1'b1;
    k28    = 1'b0;
    case (six)
      6'b100111, 6'b011000: x = 5'd0;
      6'b011101, 6'b100010: x = 5'd1;
      6'b101101, 6'b010010: x = 5'd2;
      6'b110001:            x = 5'd3;
      6'b110101, 6'b001010: x = 5'd4;
      6'b101001:            x = 5'd5;
      6'b011001:            x = 5'd6;
      6'b111000, 6'b000111: x = 5'd7;
      6'b111001, 6'b000110: x = 5'd8;
      6'b100101:            x = 5'd9;
      6'b010101:            x = 5'd10;
      6'b110100:            x = 5'd11;
      6'b001101:            x = 5'd12;
      6'b101100:            x = 5'd13;
      6'b011100:            x = 5'd14;
      6'b010111, 6'b101000: x = 5'd15;
      6'b011011, 6'b100100: x = 5'd16;
      6'b100011:            x = 5'd17;
      6'b010011:            x = 5'd18;
      6'b110010:            x = 5'd19;
      6'b001011:            x = 5'd20;
      6'b101010:            x = 5'd21;
      6'b011010:            x = 5'd22;
      6'b111010, 6'b000101: x = 5'd23;
      6'b110011, 6'b001100: x = 5'd24;
      6'b100110:            x = 5'd25;
      6'b010110:            x = 5'd26;
      6'b110110, 6'b001001: x = 5'd27;
      6'b001110:            x = 5'd28;
      6'b101110, 6'b010001: x = 5'd29;
      6'b011110, 6'b100001: x = 5'd30;
      6'b101011, 6'b010100: x = 5'd31;
      6'b001111, 6'b110000: begin x = 5'd28; k28 = 1'b1; end
      default:              begin x = 5'd0;  six_ok = 1'b0; end
    endcase
  end

  // 4b/3b, both columns; K28.y after 110000 is the complement
  logic [3:0] four_seen;
  logic [2:0] y;
  logic       four_ok, alt7, primary7;

  assign four_seen = (six == 6'b110000) ? ~four : four;

  always_comb begin
    four_ok  = 1'b1;
    alt7     = 1'b0;
    primary7 = 1'b0;
    case (four_seen)
      4'b1011, 4'b0100: y = 3'd0;
      4'b1001:          y = 3'd1;
      4'b0101:          y = 3'd2;
      4'b1100, 4'b0011: y = 3'd3;
      4'b1101, 4'b0010: y = 3'd4;
      4'b1010:          y = 3'd5;
      4'b0110:          y = 3'd6;
      4'b1110, 4'b0001: begin y = 3'd7; primary7 = 1'b1; end
      4'b0111, 4'b1000: begin y = 3'd7; alt7 = 1'b1; end
      default:          begin y = 3'd0; four_ok = 1'b0; end
    endcase
  end

  assign data = {y, x};
  assign is_k = k28 || (alt7 && (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30));

  // Running disparity each sub-block needs before it and leaves after it.
  // D.07 and D.x.3 are balanced but still belong to one column.
  logic six_plus, six_minus, four_plus, four_minus;
  logic six_needs_neg, six_needs_pos, four_needs_neg, four_needs_pos;
  logic rd_mid;

  assign six_plus       = $countones(six) == 4;
  assign six_minus      = $countones(six) == 2;
  assign six_needs_neg  = six_plus || six == 6'b111000;
  assign six_needs_pos  = six_minus || six == 6'b000111;

  // Disparity after each sub-block follows its ones count, valid or not
  always_comb begin
    if ($countones(six) > 3)      rd_mid = 1'b1;
    else if ($countones(six) < 3) rd_mid = 1'b0;
    else if (six == 6'b111000)    rd_mid = 1'b0;
    else if (six == 6'b000111)    rd_mid = 1'b1;
    else                          rd_mid = rd_in;
  end

  assign four_plus      = $countones(four) == 3;
  assign four_minus     = $countones(four) == 1;
  assign four_needs_neg = four_plus || four == 4'b1100;
  assign four_needs_pos = four_minus || four == 4'b0011;

  // A sub-block that fixes the disparity must be followed by one of the matching column
  logic inside_clash, alt7_wrong, primary7_wrong;

  assign inside_clash = (six_needs_neg || six_needs_pos) && (rd_mid ? four_needs_neg : four_needs_pos);

  // A7 only where a run of five would otherwise form, and always for control codes
  assign alt7_wrong     = alt7 && !is_k
                        && !((x == 5'd17 || x == 5'd18 || x == 5'd20) && four == 4'b0111)
                        && !((x == 5'd11 || x == 5'd13 || x == 5'd14) && four == 4'b1000);
  assign primary7_wrong = primary7 && (k28
                        || ((x == 5'd17 || x == 5'd18 || x == 5'd20) && four == 4'b1110)
                        || ((x == 5'd11 || x == 5'd13 || x == 5'd14) && four == 4'b0001));

  assign code_error = !six_ok || !four_ok || inside_clash || alt7_wrong || primary7_wrong;

  logic group_needs_neg, group_needs_pos;

  assign group_needs_neg = six_needs_neg || (!six_needs_pos && four_needs_neg);
  assign group_needs_pos = six_needs_pos || (!six_needs_neg && four_needs_pos);
  assign disparity_error = !code_error && (rd_in ? group_needs_neg : group_needs_pos);

  always_comb begin
    if ($countones(four) > 2)      rd_out = 1'b1;
    else if ($countones(four) < 2) rd_out = 1'b0;
    else if (four == 4'b1100)      rd_out = 1'b0;
    else if (four == 4'b0011)      rd_out = 1'b1;
    else                           rd_out = rd_mid;
  end
endmodule
