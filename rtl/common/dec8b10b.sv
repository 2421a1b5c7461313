// 8b/10b decoder with separate code and disparity errors
// Each sub-block indexes a constant table of all its codes, filled at elaboration
// from the code lists below. Synthesis maps such a lookup to fewer LUTs than the
// same lists written as a case statement on the line bits.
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

  // 6b block
  typedef struct packed {
    logic [4:0] x;
    logic       ok;
    logic       k28;
    logic       flipped;     // 110000, after which the 4b block comes complemented
    logic       needs_neg;   // the block must follow negative disparity
    logic       needs_pos;
    logic       rd_fixed;    // the disparity after the block does not depend on rd_in
    logic       rd_value;
    logic       before_a7;   // D.17, D.18 and D.20, with 0111 as A7
    logic       after_a7;    // D.11, D.13 and D.14, with 1000 as A7
    logic       k_a7;        // K.23, K.27, K.29 and K.30 end in A7
  } six_row_t;

  function automatic six_row_t six_row(input logic [5:0] block);
    six_row_t row;
    int       ones;

    row    = '0;
    row.ok = 1'b1;
    case (block)
      6'b100111, 6'b011000: row.x = 5'd0;
      6'b011101, 6'b100010: row.x = 5'd1;
      6'b101101, 6'b010010: row.x = 5'd2;
      6'b110001:            row.x = 5'd3;
      6'b110101, 6'b001010: row.x = 5'd4;
      6'b101001:            row.x = 5'd5;
      6'b011001:            row.x = 5'd6;
      6'b111000, 6'b000111: row.x = 5'd7;
      6'b111001, 6'b000110: row.x = 5'd8;
      6'b100101:            row.x = 5'd9;
      6'b010101:            row.x = 5'd10;
      6'b110100:            row.x = 5'd11;
      6'b001101:            row.x = 5'd12;
      6'b101100:            row.x = 5'd13;
      6'b011100:            row.x = 5'd14;
      6'b010111, 6'b101000: row.x = 5'd15;
      6'b011011, 6'b100100: row.x = 5'd16;
      6'b100011:            row.x = 5'd17;
      6'b010011:            row.x = 5'd18;
      6'b110010:            row.x = 5'd19;
      6'b001011:            row.x = 5'd20;
      6'b101010:            row.x = 5'd21;
      6'b011010:            row.x = 5'd22;
      6'b111010, 6'b000101: row.x = 5'd23;
      6'b110011, 6'b001100: row.x = 5'd24;
      6'b100110:            row.x = 5'd25;
      6'b010110:            row.x = 5'd26;
      6'b110110, 6'b001001: row.x = 5'd27;
      6'b001110:            row.x = 5'd28;
      6'b101110, 6'b010001: row.x = 5'd29;
      6'b011110, 6'b100001: row.x = 5'd30;
      6'b101011, 6'b010100: row.x = 5'd31;
      6'b001111, 6'b110000: begin row.x = 5'd28; row.k28 = 1'b1; end
      default:              row.ok = 1'b0;
    endcase

    // D.07 is balanced but still belongs to one column
    ones          = $countones(block);
    row.flipped   = block == 6'b110000;
    row.needs_neg = ones == 4 || block == 6'b111000;
    row.needs_pos = ones == 2 || block == 6'b000111;
    row.rd_fixed  = ones != 3 || block == 6'b111000 || block == 6'b000111;
    row.rd_value  = ones > 3 || block == 6'b000111;
    row.before_a7 = row.x == 5'd17 || row.x == 5'd18 || row.x == 5'd20;
    row.after_a7  = row.x == 5'd11 || row.x == 5'd13 || row.x == 5'd14;
    row.k_a7      = row.x == 5'd23 || row.x == 5'd27 || row.x == 5'd29 || row.x == 5'd30;
    return row;
  endfunction

  six_row_t six_rows [64];
  six_row_t s;

  for (genvar index = 0; index < 64; index++) begin : g_six
    assign six_rows[index] = six_row(6'(index));
  end

  assign s = six_rows[six];

  // 4b block, indexed with the complement flag of K28 after 110000
  typedef struct packed {
    logic [2:0] y;
    logic       ok;
    logic       primary7;
    logic       alt7;
  } four_row_t;

  function automatic four_row_t four_row(input logic [4:0] index);
    four_row_t  row;
    logic [3:0] seen;

    row  = '0;
    seen = index[4] ? ~index[3:0] : index[3:0];
    row.ok = 1'b1;
    case (seen)
      4'b1011, 4'b0100: row.y = 3'd0;
      4'b1001:          row.y = 3'd1;
      4'b0101:          row.y = 3'd2;
      4'b1100, 4'b0011: row.y = 3'd3;
      4'b1101, 4'b0010: row.y = 3'd4;
      4'b1010:          row.y = 3'd5;
      4'b0110:          row.y = 3'd6;
      4'b1110, 4'b0001: begin row.y = 3'd7; row.primary7 = 1'b1; end
      4'b0111, 4'b1000: begin row.y = 3'd7; row.alt7 = 1'b1; end
      default:          row.ok = 1'b0;
    endcase
    return row;
  endfunction

  four_row_t four_rows [32];
  four_row_t f;

  for (genvar index = 0; index < 32; index++) begin : g_four
    assign four_rows[index] = four_row(5'(index));
  end

  assign f = four_rows[{s.flipped, four}];

  assign data = {f.y, s.x};
  assign is_k = s.k28 || (f.alt7 && s.k_a7);

  // Disparity of the 4b block, D.x.3 balanced but of one column
  logic four_needs_neg, four_needs_pos, rd_mid;

  assign four_needs_neg = $countones(four) == 3 || four == 4'b1100;
  assign four_needs_pos = $countones(four) == 1 || four == 4'b0011;
  assign rd_mid         = s.rd_fixed ? s.rd_value : rd_in;

  // A sub-block that fixes the disparity must be followed by one of the matching column
  logic inside_clash, alt7_wrong, primary7_wrong;

  assign inside_clash = (s.needs_neg || s.needs_pos) && (rd_mid ? four_needs_neg : four_needs_pos);

  // A7 only where a run of five would otherwise form, and always for control codes
  assign alt7_wrong     = f.alt7 && !is_k
                        && !(s.before_a7 && four == 4'b0111) && !(s.after_a7 && four == 4'b1000);
  assign primary7_wrong = f.primary7 && (s.k28 || (s.before_a7 && four == 4'b1110)
                                               || (s.after_a7 && four == 4'b0001));

  assign code_error = !s.ok || !f.ok || inside_clash || alt7_wrong || primary7_wrong;

  logic group_needs_neg, group_needs_pos;

  assign group_needs_neg = s.needs_neg || (!s.needs_pos && four_needs_neg);
  assign group_needs_pos = s.needs_pos || (!s.needs_neg && four_needs_pos);
  assign disparity_error = !code_error && (rd_in ? group_needs_neg : group_needs_pos);

  always_comb begin
    if ($countones(four) > 2)      rd_out = 1'b1;
    else if ($countones(four) < 2) rd_out = 1'b0;
    else if (four == 4'b1100)      rd_out = 1'b0;
    else if (four == 4'b0011)      rd_out = 1'b1;
    else                           rd_out = rd_mid;
  end
endmodule
