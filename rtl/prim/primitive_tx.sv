// Transmitter of one primitive pair, in word80 of the pair's side.
// Frames arrive from sys40 as seven 64-bit words, the due time first, through a 16-word
// dual-clock FIFO, so the pair holds up to two frames. The pair carries K28.5 and starts a
// frame on the first symbol that reaches the pin at or after the due time, which is counted
// in quarter ticks (6.25 ns): K27.7, 48 data bytes, the CRC-16 and K29.7, coded 8b/10b and
// geared out four bits per word80 cycle, bit 0 of each symbol first, through an ODDRX2F.
// A frame that misses that symbol, because the pair is still busy or the frame came late,
// goes out at the next free one with the delayed flag set. Sent and delayed frames flip
// toggles that core80 counts.
module primitive_tx
  import daq_pkg::*;
(
  // Frame words from sys40
  input  logic         sys40,
  input  logic         rst_sys40,
  input  logic         word_valid,
  input  logic         word_first,   // the due word, first of the frame's seven
  input  logic [63:0]  word_data,
  output logic         room,         // sys40: a whole frame fits

  input  logic         word80,
  input  logic         edge160,
  input  logic         rst_word80,
  input  logic [15:0]  free_ticks,   // word80 copy of the free-running tick, low bits

  output logic         prim_pad,
  output logic         sent_toggle,     // word80, flips at the end of every frame sent
  output logic         delayed_toggle   // word80, flips at the start of every delayed frame
);

  // Either reset empties both sides of the hand-over
  logic frame_rst;

  reset_sync u_frame_reset (.clk(word80), .arst(rst_sys40 | rst_word80), .rst(frame_rst));

  // Frame FIFO
  // The sender starts a frame only with room for it, and its room test may still miss
  // the last word of the frame before, so it needs nine free words of sixteen. The
  // sender writes a frame's seven words on consecutive sys40 cycles, so once the first
  // frame word is here the rest arrive within 150 ns, while the line takes 250 ns for
  // each word's eight bytes. A frame therefore starts as soon as its due word has been
  // taken and its first frame word is here; an assertion below checks that every word
  // is here when its first byte is picked. While either side is in reset the FIFO
  // refuses words and reports room, so frames for a pair in reset are lost instead of
  // stopping the path.
  logic [4:0]  wr_level;
  logic [63:0] fifo_word;
  logic        fifo_valid, fifo_pop, wr_full;

  // Whole frames only
  // The write side leaves reset through its own synchronizer, at any cycle of a frame.
  // A frame's later words are therefore written only if its due word was, and none was
  // refused since, because the transmitter takes the first word it sees as a due word.
  logic frame_open, word_write;

  assign word_write = word_valid && (word_first || frame_open);

  always_ff @(posedge sys40) begin
    if (rst_sys40)       frame_open <= 1'b0;
    else if (word_valid) frame_open <= (word_first || frame_open) && !wr_full;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(64), .DEPTH(16)) u_frames (
    .wr_clk(sys40), .wr_rst(rst_sys40), .wr_en(word_write), .wr_data(word_data), .wr_full(wr_full),
    .wr_level(wr_level),
    .rd_clk(word80), .rd_rst(rst_word80), .rd_valid(fifo_valid), .rd_data(fifo_word), .rd_ready(fifo_pop),
    .rd_level());
  /* verilator lint_on PINCONNECTEMPTY */

  assign room = wr_level <= 5'd7;

  // Frame in word80
  logic [17:0] due_time, line_time, overdue;
  logic        loaded, take_due, take_word, finish, due;

  // The FIFO's read side and frame_rst leave reset through synchronizers of their own,
  // so no due word is taken while frame_rst still holds loaded clear
  assign take_due = !loaded && fifo_valid && !frame_rst;
  assign fifo_pop = take_due || take_word;
  assign overdue  = line_time - due_time;
  assign due      = loaded && fifo_valid && !overdue[17];

  always_ff @(posedge word80) begin
    if (frame_rst) begin
      loaded <= 1'b0;
    end else begin
      if (finish)   loaded <= 1'b0;
      if (take_due) loaded <= 1'b1;
    end
  end

  always_ff @(posedge word80) begin
    if (take_due) due_time <= fifo_word[17:0];
  end

  // CRC-16, polynomial 0x1021, most significant bit first
  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] next;
    next = crc;
    for (int i = 7; i >= 0; i--) next = {next[14:0], 1'b0} ^ ((next[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    return next;
  endfunction

  // Symbol sequence
  // The sequence runs two symbols ahead of the line: a symbol is chosen into
  // next_data, encoded into next_code on the following pull, and shifted out on the
  // one after. Pulls are never on consecutive cycles, so byte_next, picked one cycle
  // after byte_index moves, is always current at a pull. The byte comes from the FIFO's
  // output word, which moves on at the pull that takes the word's last byte.
  typedef enum logic [2:0] {IDLE, DATA, CRC_HIGH, CRC_LOW, FINISH} state_t;

  state_t      state;
  logic [5:0]  byte_index;
  logic [7:0]  byte_next;
  logic [15:0] crc;
  logic [7:0]  next_data;
  logic        next_is_k;
  logic        pull;

  // Line time of the symbol chosen at a pull
  // The tick copy moves every second word80 cycle, so the cycle's place in its tick gives
  // the half tick. The symbol chosen at a pull enters the gearbox two pulls, five cycles,
  // later at bit 0 or bit 2 of a nibble, and gear_count already shows which at the pull.
  // Consecutive pulls are therefore exactly five quarter ticks apart on the line. The
  // fixed part of the delay to the pin is taken off the due time in primitive_frame.
  logic [4:0] gear_count;
  logic       tick_bit_last, second_half;

  always_ff @(posedge word80) tick_bit_last <= free_ticks[0];

  assign second_half = free_ticks[0] == tick_bit_last;
  assign line_time   = {free_ticks, second_half, gear_count[1]};

  // Delayed frames
  // A frame is on time when its K27.7 is the first symbol at or after the due time, so
  // overdue is below five quarter ticks at the start. The flag is ORed into byte 47 bit 4
  // on its way to the line, so the CRC covers it.
  logic late, delayed, start;

  assign late  = overdue > 18'd4;
  assign start = pull && state == IDLE && due;

  always_ff @(posedge word80) begin
    if (start) delayed <= late;
  end

  always_ff @(posedge word80) begin
    logic [7:0] picked;
    picked = fifo_word[63 - 8 * int'(byte_index[2:0]) -: 8];
    if (byte_index == 6'd47) picked[4] = picked[4] | delayed;
    byte_next <= picked;
  end

  assign take_word = pull && state == DATA && byte_index[2:0] == 3'd7;
  assign finish    = pull && state == FINISH;

  // Byte index and CRC, cleared at every idle pull
  always_ff @(posedge word80) begin
    if (rst_word80 || (pull && state == IDLE)) begin
      byte_index <= '0;
      crc        <= 16'hFFFF;
    end else if (pull && state == DATA) begin
      byte_index <= byte_index + 1'b1;
      crc        <= crc_byte(crc, byte_next);
    end
  end

  // Frame counts
  // The toggles have no reset, so that a reset of either side never shows as a frame
  /* verilator lint_off PROCASSINIT */
  logic sent_flip = 1'b0, delayed_flip = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge word80) begin
    if (!frame_rst && pull && state == FINISH) sent_flip    <= !sent_flip;
    if (!frame_rst && start && late)           delayed_flip <= !delayed_flip;
  end

  assign sent_toggle    = sent_flip;
  assign delayed_toggle = delayed_flip;

  always_ff @(posedge word80) begin
    if (rst_word80) begin
      state       <= IDLE;
      next_data   <= K28_5;
      next_is_k   <= 1'b1;
    end else if (frame_rst) begin
      // The FIFO is emptied by a reset of either side, so a frame under way is cut
      // short by K28.5, which the receiver takes as an aborted frame.
      state     <= IDLE;
      next_data <= K28_5;
      next_is_k <= 1'b1;
    end else if (pull) begin
      next_is_k <= 1'b1;
      next_data <= K28_5;
      unique case (state)
        IDLE: begin
          if (due) begin
            state     <= DATA;
            next_data <= K27_7;
          end
        end
        DATA: begin
          next_is_k <= 1'b0;
          next_data <= byte_next;
          if (byte_index == 6'd47) state <= CRC_HIGH;
        end
        CRC_HIGH: begin
          next_is_k <= 1'b0;
          next_data <= crc[15:8];
          state     <= CRC_LOW;
        end
        CRC_LOW: begin
          next_is_k <= 1'b0;
          next_data <= crc[7:0];
          state     <= FINISH;
        end
        FINISH: begin
          next_data <= K29_7;
          state     <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // 8b/10b, one symbol ahead of the gearbox
  logic [9:0] code, next_code;
  logic       disparity, disparity_next;

  enc8b10b u_encoder (
    .data(next_data), .is_k(next_is_k), .rd_in(disparity),
    .code(next_code), .rd_out(disparity_next)
  );

  always_ff @(posedge word80) begin
    if (rst_word80) begin
      disparity <= 1'b0;
      code      <= '0;
    end else if (pull) begin
      disparity <= disparity_next;
      code      <= next_code;
    end
  end

  // Gearbox, two symbols per five cycles
  logic [15:0] gear;
  logic [15:0] gear_filled;
  logic [3:0]  nibble;

  assign pull        = gear_count < 5'd4;
  assign gear_filled = pull ? gear | (16'(code) << gear_count) : gear;

  always_ff @(posedge word80) begin
    if (rst_word80) begin
      gear       <= '0;
      gear_count <= '0;
      nibble     <= '0;
    end else begin
      nibble     <= gear_filled[3:0];
      gear       <= gear_filled >> 4;
      gear_count <= gear_count + (pull ? 5'd6 : -5'd4);
    end
  end

`ifndef SYNTHESIS
  // The frame words keep ahead of the line (see Frame FIFO)
  always @(posedge word80) begin
    if (!frame_rst && (state == DATA || start)) assert (fifo_valid)
      else $error("primitive_tx: frame word not here when its bytes are picked");
  end

  // The half tick holds only while the tick copy moves on every second cycle, which
  // sys40 and word80 from one PLL give once the copy runs. A copy that ever moves in two
  // cycles in a row has lost that rhythm. A copy that stops is left alone, because it
  // also stops for the short time between a lost sys40 and the reset that follows.
  logic [1:0] moves_seen;
  logic       moved_last;

  always @(posedge word80) begin
    if (frame_rst) begin
      moves_seen <= '0;
    end else if (!second_half) begin
      if (moves_seen != 2'd3) moves_seen <= moves_seen + 1'b1;
    end
    moved_last <= !second_half;
    if (!frame_rst && moves_seen == 2'd3) assert (second_half || !moved_last)
      else $error("primitive_tx: tick copy moved in two consecutive word80 cycles");
  end
`endif

  ODDRX2F u_serializer (
    .SCLK(word80), .ECLK(edge160), .RST(rst_word80),
    .D0(nibble[0]), .D1(nibble[1]), .D2(nibble[2]), .D3(nibble[3]), .Q(prim_pad)
  );

endmodule
