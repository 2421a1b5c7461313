// Packs a closed slot into its 48-byte primitive frame, queues it in LUT RAM, and
// forwards it in 64-bit words to the transmitter of pair slot mod 4
module primitive_frame
  import daq_pkg::*;
#(
  // LATENCY is pin to pin, so we take the fixed pipeline off the due time, in quarter ticks
  // (6.25 ns). It was measured in simulation over the lane's pad phase, the tick against
  // the symbol grid and both phases of the word80 divider against sys40. With 27 a frame
  // leaves 1.75 to 51.5 ns after D when the last lane and the pair sit on sides whose
  // dividers started in the same phase. One quarter less would let a frame leave 57.75 ns
  // after D, one more would make some frames 4.5 ns early.
  parameter int PIPELINE_QUARTERS = 27
) (
  input  logic                 clk,              // sys40
  input  logic                 rst,
  input  logic [15:0]          latency,          // LATENCY register, ticks

  input  logic                 close_valid,
  input  slot_t                close_slot,
  input  logic [MAX_LANES-1:0] close_late,
  input  logic [MAX_LANES-1:0] close_dead,
  input  logic [15:0]          close_tick,
  input  logic                 close_resync,
  input  logic                 close_gap,
  input  logic                 close_epoch,

  // Builder results, one cycle after the close and held until the next close
  input  logic                 result_valid,
  input  logic [15:0]          result_count [REGIONS],
  input  logic [19:0]          result_tot [REGIONS],
  input  logic [REGIONS-1:0]   result_saturated,

  // The tracker closes a slot only while this is high
  output logic                 frame_ready,

  // Frame words to the transmitters: the due time in bits 17:0 of the first word, then
  // the 48 bytes, byte 0 in bits 63:56 of the second word
  output logic [PRIM_PAIRS-1:0] word_valid,
  output logic                 word_first,       // the due word
  output logic [63:0]          word_data,
  input  logic [PRIM_PAIRS-1:0] pair_room        // the pair can take a whole frame
);

  localparam int FRAME_WORDS = 7;

  slot_t                held_slot;
  logic [MAX_LANES-1:0] held_late, held_dead;
  logic [15:0]          held_tick;
  logic [1:0]           held_flags;
  logic                 held_epoch;
  logic [15:0]          delay;
  logic [17:0]          due;
  logic [287:0]         regions;
  logic [383:0]         frame;

  assign delay = (latency > MAX_LATENCY) ? MAX_LATENCY : latency;
  assign due   = {held_tick + delay, 2'b00} - 18'(PIPELINE_QUARTERS);

  always_comb begin
    for (int region = 0; region < REGIONS; region++)
      regions[287 - 36 * region -: 36] = {result_count[region], result_tot[region]};
  end

  assign frame = {held_slot, regions, 6'd0, held_late, 6'd0, held_dead,
                  4'd0, held_epoch, |result_saturated, held_flags};

  always_ff @(posedge clk) begin
    if (close_valid) begin
      held_slot  <= close_slot;
      held_late  <= close_late;
      held_dead  <= close_dead;
      held_tick  <= close_tick;
      held_flags <= {close_gap, close_resync};
      held_epoch <= close_epoch;
    end
  end

  // Frame store
  // Eight frames, each as two rows of 192 bits, written in the cycle of result_valid and
  // the next one. Closes are at least two cycles apart and the held values and builder
  // results change only the cycle after a close, so both rows see the same frame. The
  // due time and pair of each frame sit in a small table beside it. A frame counts from
  // the cycle after its first row; the forwarder reads the second row three cycles
  // after that at the earliest.
  logic [191:0] store [16];
  logic [19:0]  meta [8];
  logic [3:0]   wptr, rptr, level, last;
  logic         second;

  assign level = wptr - rptr;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      store[{wptr[2:0], 1'b0}] <= frame[383:192];
      meta[wptr[2:0]]          <= {held_slot[1:0], due};
    end else if (second) begin
      store[{last[2:0], 1'b1}] <= frame[191:0];
    end
  end

  // A slot the tracker decides to close in cycle d is counted from cycle d + 3, so up
  // to one earlier frame is still uncounted when it decides, and frame_ready is one
  // cycle old. With at most six frames counted, they and the new one still fit.
  assign last = wptr - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      second      <= 1'b0;
      wptr        <= '0;
      frame_ready <= 1'b0;
    end else begin
      second <= result_valid;
      if (result_valid) wptr <= wptr + 1'b1;
      frame_ready <= level <= 4'd6;
    end
  end

  // Forwarder
  // The oldest frame goes out as seven words to its pair once the pair has room for all
  // of them, one word per cycle without a gap, so that the transmitter can start on the
  // first frame word while the others follow (primitive_tx). word_valid is registered, so
  // when the next frame is considered the pair's room may still miss the last word of
  // the previous one; the transmitter's room allows for it.
  logic [19:0]  head_meta;
  logic [191:0] head_row;
  logic [1:0]   head_pair;
  logic [2:0]   step;        // 0: idle or due word, 1 to 6: frame words 0 to 5
  logic [2:0]   part;
  logic [63:0]  picked;
  logic         begin_frame;

  assign head_meta   = meta[rptr[2:0]];
  assign head_pair   = head_meta[19:18];
  assign part        = step - 3'd1;
  assign head_row    = store[{rptr[2:0], part >= 3'd3}];
  assign begin_frame = step == 3'd0 && level != '0 && pair_room[head_pair];

  always_comb begin
    unique case (part)
      3'd0, 3'd3: picked = head_row[191:128];
      3'd1, 3'd4: picked = head_row[127:64];
      default:    picked = head_row[63:0];
    endcase
    if (step == 3'd0) picked = {46'd0, head_meta[17:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step       <= '0;
      rptr       <= '0;
      word_valid <= '0;
    end else begin
      word_valid <= '0;
      if (begin_frame || step != 3'd0) begin
        word_valid[head_pair] <= 1'b1;
        step <= step + 1'b1;
        if (step == 3'd6) begin
          step <= '0;
          rptr <= rptr + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    word_data  <= picked;
    word_first <= step == 3'd0;
  end

endmodule
