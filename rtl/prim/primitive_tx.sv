// Transmitter of one primitive pair, in word80 of the pair's side.
// A frame is captured in sys40 and handed to a word80 frame register by a toggle
// handshake, so the pair holds one frame waiting and one due or on the line. The pair
// carries K28.5 until the frame is due on the free-running tick, then sends it from the
// next symbol boundary: K27.7, 48 data bytes, the CRC-16 and K29.7, coded 8b/10b and
// geared out four bits per word80 cycle, bit 0 of each symbol first, through an ODDRX2F.
// A frame that misses that boundary, because the pair is still busy or the frame came
// late, goes out at the next free one with the delayed flag set and is counted.
module primitive_tx
  import daq_pkg::*;
(
  // Frames from sys40
  input  logic         sys40,
  input  logic         rst_sys40,
  input  logic         frame_valid,
  input  logic [383:0] frame_bytes,
  input  logic [15:0]  frame_due,

  input  logic         word80,
  input  logic         edge160,
  input  logic         rst_word80,
  input  logic [15:0]  free_ticks,   // word80 copy of the free-running tick, low bits

  output logic         prim_pad,
  output logic [31:0]  frames_sent,
  output logic         delayed_pulse    // sys40, one cycle per delayed frame
);

  // Either reset empties both sides of the hand-over
  logic hold_rst, frame_rst;

  reset_sync u_hold_reset  (.clk(sys40),  .arst(rst_sys40 | rst_word80), .rst(hold_rst));
  reset_sync u_frame_reset (.clk(word80), .arst(rst_sys40 | rst_word80), .rst(frame_rst));

  // Waiting frame in sys40
  // The register is loaded only while the handshake is idle, so it is stable for the
  // whole time word80 may copy it. A frame that finds it full is dropped, which the
  // frame spacing rules out.
  logic [15:0]  held_due;
  logic [383:0] held_bytes;
  logic         offer, taken, offer_seen, offer_ready, taken_seen, held_full;

  assign held_full = offer != taken_seen;

  always_ff @(posedge sys40) begin
    if (hold_rst)                       offer <= 1'b0;
    else if (frame_valid && !held_full) offer <= !offer;
  end

  always_ff @(posedge sys40) begin
    if (frame_valid && !held_full) begin
      held_due   <= frame_due;
      held_bytes <= frame_bytes;
    end
  end

  cdc_sync u_offer (.clk(word80), .rst(frame_rst), .d(offer), .q(offer_seen));
  cdc_sync u_taken (.clk(sys40),  .rst(hold_rst),  .d(taken), .q(taken_seen));

  // A frame that arrives after its due tick starts as soon as it is loaded, so we add
  // one stage to keep the hand-over at four word80 edges, the same as through async_fifo.
  always_ff @(posedge word80) begin
    if (frame_rst) offer_ready <= 1'b0;
    else           offer_ready <= offer_seen;
  end

  // Frame register in word80
  logic [15:0]  due_tick, overdue;
  logic [383:0] frame;
  logic         loaded, copy, pop, due;

  assign copy    = offer_ready != taken && (!loaded || pop);
  assign overdue = free_ticks - due_tick;
  assign due     = loaded && !overdue[15];

  always_ff @(posedge word80) begin
    if (frame_rst) begin
      loaded <= 1'b0;
      taken  <= 1'b0;
    end else begin
      if (pop) loaded <= 1'b0;
      if (copy) begin
        loaded <= 1'b1;
        taken  <= offer_ready;
      end
    end
  end

  always_ff @(posedge word80) begin
    if (copy) begin
      due_tick <= held_due;
      frame    <= held_bytes;
    end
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
  // one after. Pulls are never on consecutive cycles, so byte_next, selected one cycle
  // after byte_select moves, is always current at a pull. The byte is picked by a
  // one-hot select, which maps to a plain AND-OR and is cheaper than a 48-way mux.
  typedef enum logic [2:0] {IDLE, DATA, CRC_HIGH, CRC_LOW, FINISH} state_t;

  state_t      state;
  logic [47:0] byte_select;
  logic [7:0]  byte_next;
  logic [15:0] crc;
  logic [7:0]  next_data;
  logic        next_is_k;
  logic        pull;

  // Delayed frames
  // A frame is on time when it starts at the first pull at or after its due tick. Pulls
  // are at most three cycles apart, so the tick moves by at most two between them, and
  // the frame was already due at the previous pull when it is overdue by at least that
  // step. The flag is ORed into byte 47 bit 4 on its way to the line, so the CRC covers it.
  logic [1:0] pull_ticks, tick_step;
  logic       late, delayed, start;

  assign tick_step = free_ticks[1:0] - pull_ticks;
  assign late      = overdue[15:2] != '0 || overdue[1:0] >= tick_step;
  assign start     = pull && state == IDLE && due;

  always_ff @(posedge word80) begin
    if (pull)  pull_ticks <= free_ticks[1:0];
    if (start) delayed    <= late;
  end

  // Each delayed frame flips a toggle, which sys40 turns back into a pulse. Both ends
  // use the hand-over resets, so a reset of either side never shows as a frame.
  logic delayed_toggle, delayed_seen, delayed_last;

  always_ff @(posedge word80) begin
    if (frame_rst)          delayed_toggle <= 1'b0;
    else if (start && late) delayed_toggle <= !delayed_toggle;
  end

  cdc_sync u_delayed (.clk(sys40), .rst(hold_rst), .d(delayed_toggle), .q(delayed_seen));

  always_ff @(posedge sys40) begin
    if (hold_rst) begin
      delayed_last  <= 1'b0;
      delayed_pulse <= 1'b0;
    end else begin
      delayed_last  <= delayed_seen;
      delayed_pulse <= delayed_seen != delayed_last;
    end
  end

  always_ff @(posedge word80) begin
    logic [7:0] picked;
    picked = {3'b000, delayed && byte_select[47], 4'b0000};
    for (int index = 0; index < 48; index++)
      picked = picked | (frame[383 - 8 * index -: 8] & {8{byte_select[index]}});
    byte_next <= picked;
  end

  assign pop = pull && state == FINISH;

  // Byte select and CRC, cleared at every idle pull
  always_ff @(posedge word80) begin
    if (rst_word80 || (pull && state == IDLE)) begin
      byte_select <= 48'd1;
      crc         <= 16'hFFFF;
    end else if (pull && state == DATA) begin
      byte_select <= {byte_select[46:0], 1'b0};
      crc         <= crc_byte(crc, byte_next);
    end
  end

  always_ff @(posedge word80) begin
    if (rst_word80) begin
      state       <= IDLE;
      next_data   <= K28_5;
      next_is_k   <= 1'b1;
      frames_sent <= '0;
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
          if (byte_select[47]) state <= CRC_HIGH;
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
          next_data   <= K29_7;
          state       <= IDLE;
          frames_sent <= frames_sent + 1'b1;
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
  logic [4:0]  gear_count;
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

  ODDRX2F u_serializer (
    .SCLK(word80), .ECLK(edge160), .RST(rst_word80),
    .D0(nibble[0]), .D1(nibble[1]), .D2(nibble[2]), .D3(nibble[3]), .Q(prim_pad)
  );

endmodule
