// Lane receiver, from the pad to burst-buffer entries and slot summaries.
// Decoded symbols are framed into hit and marker words. One word at a time is
// extended against the watermark W, checked against the acceptance window and
// the floor, and then written to the burst buffer. The lane closes its oldest
// open slot by the normal, cap or dead rule and sends a summary for each one.
module lane_rx
  import daq_pkg::*;
#(
  parameter int LANE          = 0,
  parameter int TAP_STEP      = 4,
  parameter int DWELL_SYMBOLS = 32,
  parameter int STAT_ROUND    = 130    // longest time between two takes of one pre-count
) (
  input  logic          edge_clk,
  input  logic          word_clk,
  input  logic          word_rst,
  input  logic          pad,

  input  logic [31:0]   board_time,
  input  logic [15:0]   free_tick,
  input  logic          board_valid,
  input  lane_cfg_t     cfg,

  output logic          bb_wr_en,
  output logic [35:0]   bb_wr_data,
  input  logic          bb_full,
  input  logic          bb_resetting,   // the buffer is being emptied by a reset of either side

  output logic          sum_valid,
  input  logic          sum_ready,
  output slot_summary_t sum,

  output logic          sync_valid,
  input  logic          sync_ready,
  output logic [31:0]   sync_marker,
  output logic [15:0]   sync_tick,

  input  logic [3:0]    stat_index,
  input  logic          stat_take,
  input  logic          counter_clear,
  output logic [7:0]    stat_count,

  output logic          aligned,
  output logic          dead,
  output logic          synced
);
  // Local reset
  // The lane's logic takes the side reset through a register of its own, so the
  // side reset reaches one flop per lane instead of a thousand. The input DDR cell
  // keeps the side reset, because two lanes in one I/O tile must share it.
  logic lane_rst;

  (* keep *) always_ff @(posedge word_clk) lane_rst <= word_rst;

  // Link
  logic       sym_valid, sym_is_k, sym_code_error, sym_disp_error;
  logic [7:0] sym_byte;
  logic [6:0] tap;
  logic       code_error, disparity_error, align_lost;

  link_phy #(.TAP_STEP(TAP_STEP), .DWELL_SYMBOLS(DWELL_SYMBOLS)) u_phy (
    .edge_clk, .word_clk, .word_rst(lane_rst), .ddr_rst(word_rst), .pad,
    .sym_valid, .sym_is_k, .sym_byte, .sym_code_error, .sym_disp_error,
    .aligned, .tap, .code_error, .disparity_error, .align_lost
  );

  // Framing, data symbols group into fours after a control symbol. The shift
  // register still holds a finished word while word_done is high, so the held
  // register loads it from there and needs no copy of its own.
  logic        framed, marker_next, poisoned;
  logic [1:0]  position;
  logic [31:0] partial;
  logic        word_done, word_is_marker;
  logic [15:0] word_tick;
  logic        frame_error;
  logic        good_k;

  assign good_k = sym_is_k && !sym_code_error;

  always_ff @(posedge word_clk) begin
    word_done   <= 1'b0;
    frame_error <= 1'b0;
    if (lane_rst || !aligned) begin
      framed      <= 1'b0;
      marker_next <= 1'b0;
      poisoned    <= 1'b0;
      position    <= '0;
    end else if (sym_valid) begin
      if (good_k) begin
        framed      <= 1'b1;
        marker_next <= sym_byte == K28_1;
        poisoned    <= 1'b0;
        position    <= '0;
        frame_error <= position != 2'd0 || !(sym_byte == K28_5 || sym_byte == K28_1);
      end else if (framed) begin
        partial  <= {partial[23:0], sym_byte};
        position <= position + 1'b1;
        poisoned <= poisoned || sym_code_error || sym_disp_error;
        if (position == 2'd3) begin
          poisoned    <= 1'b0;
          marker_next <= 1'b0;
          if (!(poisoned || sym_code_error || sym_disp_error)) begin
            word_done      <= 1'b1;
            word_is_marker <= marker_next;
            word_tick      <= free_tick;
          end
        end
      end
    end
  end

  typedef enum logic [2:0] {IDLE, EXTEND, CHECK, ADD} step_t;

  step_t step;

  // Board time and its tick edges
  logic        board_valid_seen, epoch_start, board_bit0, board_tick;
  logic        enabled;

  assign enabled = cfg.lane_enable[LANE];

  always_ff @(posedge word_clk) begin
    board_bit0 <= board_time[0];
    board_tick <= board_time[0] != board_bit0;
    if (lane_rst) begin
      board_valid_seen <= 1'b0;
      epoch_start      <= 1'b0;
    end else begin
      board_valid_seen <= board_valid;
      if (board_valid && !board_valid_seen) epoch_start <= 1'b1;
      else if (step == IDLE)               epoch_start <= 1'b0;
    end
  end

  // One word waits while the one before it is worked on
  logic        held_valid, held_marker;
  logic [31:0] held_data;
  logic [15:0] held_tick;
  logic        take_word, word_lost;

  assign take_word = step == IDLE && held_valid && !epoch_start;

  always_ff @(posedge word_clk) begin
    word_lost <= 1'b0;
    if (lane_rst) begin
      held_valid <= 1'b0;
    end else begin
      if (take_word) held_valid <= 1'b0;
      if (word_done) begin
        if (held_valid && !take_word) begin
          word_lost <= 1'b1;
        end else begin
          held_valid  <= 1'b1;
          held_marker <= word_is_marker;
          held_data   <= partial;
          held_tick   <= word_tick;
        end
      end
    end
  end

  // Watermark, floor and the open slot's sums
  localparam int COUNT_BITS = 15;

  logic [31:0] watermark, candidate, ahead;
  logic        have_watermark;
  slot_t       open_slot, following_slot;
  logic [COUNT_BITS-1:0] slot_count;
  logic [19:0] slot_tot;
  logic        tot_full;
  logic [15:0] watermark_tick;
  logic        is_marker;
  logic [18:0] word_high;
  logic        beyond_limit, below_watermark, below_floor, far_behind, below_first;
  logic        normal_due, stale, first_behind, watermark_passed;
  logic [20:0] tot_sum;
  logic        wraps, marker_behind;
  logic [13:0] low_difference;
  logic        same_low, same_high;

  assign tot_sum   = {1'b0, slot_tot} + 21'(word_high[12:5]);

  // The held word minus W over 19 bits. The borrow out of the low 13 bits
  // extends a hit, and the sign at bit 18 places a marker against W. A marker
  // that passed the range check lies less than 2^18 ticks from a W that is not
  // stale, so 19 bits cannot wrap. A stale W lies below every marker in range.
  // A zero difference also tells whether a hit leaves W where it is.
  assign low_difference = 14'(held_data[12:0]) - 14'(watermark[12:0]);
  assign wraps          = low_difference[13];
  assign marker_behind  = 1'(({held_data[18:13], 1'b0} - {watermark[18:13], wraps}) >> 6);

  // Slots are ordered over their low SLOT_SPAN bits, which is exact while they lie
  // less than 2048 apart. With the cap and the tolerance below 2^15 ticks (128 slots)
  // and every accepted time at most 2^15 ticks behind board time, the open slot, the
  // board slot and an accepted time stay within about 390 slots of each other, plus
  // whatever summary back-pressure holds the open slot back, as long as board time
  // does not step while it is valid. Only W can fall further behind, once the floor
  // has passed it, so we keep that as a flag until W moves again.
  localparam int SLOT_SPAN = 12;

  function automatic logic near_slot_before(input slot_t a, input slot_t b);
    logic [SLOT_SPAN-1:0] difference;
    difference = SLOT_SPAN'(a - b);
    return difference[SLOT_SPAN-1];
  endfunction

  assign following_slot = open_slot + 1'b1;
  assign ahead          = candidate - board_time;

  // Bits 30 to 16 of the difference differ from its sign bit
  logic high_off;
  assign high_off = (ahead[30:16] ^ {15{ahead[31]}}) != '0;

  // The first marker after a start is held to the floor the lane started at, not to
  // the floor that the dead rule has since moved to board time, so a lagging lane can
  // still start. The slot difference is taken over 11 bits, which cannot wrap
  // while the stale count runs, and once it has run out every marker in range lies
  // past the first floor.
  assign first_behind = 1'((11'(candidate[18:8]) - 11'(cfg.first_slot[10:0])) >> 10);

  // Board time past the end of the open slot, and past it by the cap. The low
  // byte of a slot start is zero, so only the slot numbers are subtracted.
  logic [SLOT_SPAN-1:0] slots_past;
  logic                 end_passed, cap_passed;
  logic [1:0]           settle;

  assign slots_past = board_time[SLOT_SPAN+7:8] - following_slot[SLOT_SPAN-1:0];

  always_ff @(posedge word_clk) begin
    end_passed <= !slots_past[SLOT_SPAN-1];
    cap_passed <= !slots_past[SLOT_SPAN-1]
               && (slots_past[SLOT_SPAN-2:8] != '0 || {slots_past[7:0], board_time[7:0]} >= cfg.cap);
  end

  // Buffer restart
  // A buffer that comes out of a reset first gets a marker entry holding W, because
  // the merge leaf rebuilds hit times against its own copy of W. Entries formed while
  // the buffer is in reset, or while that marker is still due, are discarded at the
  // lane and treated as written, since the reset empties the buffer anyway.
  logic announce, announce_write;
  logic entry_announce, entry_discard, bb_refused;

  assign announce_write = announce && !bb_resetting && have_watermark && step == IDLE;

  always_ff @(posedge word_clk) begin
    if (lane_rst)                                announce <= 1'b0;
    else if (bb_resetting)                       announce <= 1'b1;
    else if (announce_write || !have_watermark) announce <= 1'b0;
  end

  // Slot closure
  logic close_now, close_late, close_dead, close_floor;
  logic summary_free;
  logic word_write, floor_write;

  // We keep open_slot minus the watermark's slot in a register, because a carry
  // chain in front of the close decision does not meet word80 in the routed
  // design. It is loaded whenever W moves, which is only in CHECK, and steps with
  // open_slot on a close, which needs IDLE or ADD. An epoch start moves open_slot
  // but also clears have_watermark, and the difference matters again only once a
  // marker has been accepted and has loaded it.
  logic [SLOT_SPAN-1:0] slot_difference;

  assign normal_due = have_watermark && !watermark_passed && slot_difference[SLOT_SPAN-1];

  always_ff @(posedge word_clk) begin
    if (lane_rst)
      slot_difference <= '0;
    else if (close_now)
      slot_difference <= slot_difference + 1'b1;
    else if (word_write)
      slot_difference <= SLOT_SPAN'(open_slot - candidate[31:8]);
  end

  // synthesis translate_off
  always @(posedge word_clk)
    if (!lane_rst && have_watermark && slot_difference != SLOT_SPAN'(open_slot - watermark[31:8]))
      $error("lane_rx %0d: slot difference %0d out of step", LANE, slot_difference);
  // synthesis translate_on

  assign summary_free = !sum_valid || sum_ready;
  assign close_late   = !normal_due && settle == 2'd0 && cap_passed;
  assign close_dead   = !normal_due && settle == 2'd0 && dead && end_passed;
  assign close_floor  = step == IDLE && !held_valid && !announce_write && (close_late || close_dead);
  assign close_now    = board_valid_seen && !epoch_start && summary_free
                     && ((normal_due && (step == IDLE || step == ADD)) || close_floor);

  // Word steps and counter events
  logic accept_hit, accept_marker, time_error, late_drop, entry_lost, entry_dropped, watermark_moved;
  logic entry_write;

  always_ff @(posedge word_clk) begin
    accept_hit      <= 1'b0;
    accept_marker   <= 1'b0;
    watermark_moved <= 1'b0;
    time_error      <= 1'b0;
    late_drop       <= 1'b0;

    if (lane_rst) begin
      step             <= IDLE;
      have_watermark   <= 1'b0;
      watermark_passed <= 1'b0;
      watermark        <= '0;
      open_slot        <= '0;
      settle           <= 2'd2;
      sum_valid        <= 1'b0;
      sync_valid       <= 1'b0;
    end else begin
      if (settle != 2'd0) settle <= settle - 1'b1;
      if (sum_valid && sum_ready)   sum_valid  <= 1'b0;
      if (sync_valid && sync_ready) sync_valid <= 1'b0;
      if (!board_valid_seen) have_watermark <= 1'b0;

      // Start: floor at the side's start slot, no watermark until a marker is accepted
      if (epoch_start && step == IDLE) begin
        open_slot      <= cfg.first_slot;
        have_watermark <= 1'b0;
        settle         <= 2'd2;
      end

      case (step)
        // A disabled lane drops every word
        IDLE: begin
          if (take_word && enabled) begin
            is_marker       <= held_marker;
            below_watermark <= marker_behind;
            word_high       <= held_data[31:13];
            same_low        <= low_difference[12:0] == '0;
            same_high       <= held_data[31:13] == watermark[31:13];
            if (!board_valid_seen) begin
              // Before board time is set markers only go to the power-up rule
              if (held_marker && (!sync_valid || sync_ready)) begin
                sync_valid  <= 1'b1;
                sync_marker <= held_data;
                sync_tick   <= held_tick;
              end
            end else begin
              candidate[12:0]  <= held_data[12:0];
              candidate[31:13] <= held_marker ? held_data[31:13]
                                              : watermark[31:13] + 19'(wraps);
              step <= EXTEND;
            end
          end
        end

        // Every accepted time lies at most 2^15 ticks behind board time. Further back
        // a marker is a time error and a hit is late, which keeps W close to board time.
        // The rule matches the specification's while the tolerance and the cap stay
        // below 2^15 ticks.
        EXTEND: begin
          beyond_limit    <= !ahead[31] && (high_off || 1'((17'(cfg.tolerance) - 17'(ahead[15:0])) >> 16));
          far_behind      <= ahead[31] && (high_off || !ahead[15]);
          below_first     <= first_behind && !stale;
          below_floor     <= near_slot_before(candidate[31:8], open_slot);
          below_watermark <= below_watermark && !stale;
          step            <= CHECK;
        end

        CHECK: begin
          step <= IDLE;
          if (is_marker) begin
            if (beyond_limit || far_behind || (have_watermark ? below_watermark : below_first)) begin
              time_error <= 1'b1;
            end else begin
              accept_marker    <= 1'b1;
              have_watermark   <= 1'b1;
              watermark_passed <= 1'b0;
              watermark_moved  <= !(same_low && same_high) || !have_watermark;
              watermark        <= candidate;
              watermark_tick   <= held_tick;
            end
          end else begin
            if (!have_watermark || beyond_limit) begin
              time_error <= 1'b1;
            end else if (below_floor || far_behind) begin
              late_drop <= 1'b1;
            end else begin
              accept_hit       <= 1'b1;
              watermark_passed <= 1'b0;
              watermark_moved  <= !same_low;
              watermark        <= candidate;
              watermark_tick   <= held_tick;
              step             <= ADD;
            end
          end
        end

        // The hit joins the open slot once the slots before it are closed
        ADD: begin
          if (!normal_due) step <= IDLE;
        end

        default: step <= IDLE;
      endcase

      if (close_now) begin
        sum_valid      <= 1'b1;
        sum.lane       <= LANE_BITS'(LANE);
        sum.slot       <= open_slot;
        sum.count      <= 16'(slot_count);
        sum.tot_sum    <= tot_full ? '1 : slot_tot;
        sum.late       <= close_late;
        sum.dead       <= close_dead;
        sum.close_tick <= normal_due ? watermark_tick : free_tick;
        open_slot      <= following_slot;
        settle         <= 2'd2;
        if (!normal_due) watermark_passed <= 1'b1;
      end
    end
  end

  // Open slot sums. A hit joins them unless the full buffer dropped it, so the
  // summary counts exactly the hits that are filed. The ToT sum wraps and keeps a
  // sticky carry, and the summary register saturates it.
  logic sums_clear, sums_add;

  // A hit is counted in its own slot, no later than board time plus the tolerance and
  // at most 2^15 ticks behind it, so a slot takes hits for less than 256 + 2^16 + 2^15
  // ticks, at most one every five ticks, and its count stays below 2^15.
  // synthesis translate_off
  always @(posedge word_clk)
    if (sums_add && &slot_count) $error("lane_rx %0d: hit count of slot %h out of range", LANE, open_slot);
  // synthesis translate_on

  assign sums_clear = lane_rst || (epoch_start && step == IDLE) || close_now;
  assign sums_add   = step == ADD && !normal_due && !(entry_write ? bb_refused : entry_dropped);

  always_ff @(posedge word_clk) begin
    if (sums_clear) begin
      slot_count <= '0;
      slot_tot   <= '0;
      tot_full   <= 1'b0;
    end else if (sums_add) begin
      slot_count <= slot_count + 1'b1;
      slot_tot   <= tot_sum[19:0];
      tot_full   <= tot_full || tot_sum[20];
    end
  end

  // Burst-buffer entry, written for an accepted word or a floor moved by the cap or
  // dead rule. A full buffer drops the entry. Only the kind and flags are registered.
  // The payload is read in the write cycle from registers that hold still through it:
  // the word's fields and time until the next take, and the open slot, which a floor
  // write has just moved to the new floor.
  logic        word_step;
  entry_kind_t entry_kind;
  logic        entry_late, entry_dead;
  logic [31:0] entry_payload;

  assign word_write  = step == CHECK && (is_marker
                     ? !(beyond_limit || far_behind || (have_watermark ? below_watermark : below_first))
                     : have_watermark && !beyond_limit && !below_floor && !far_behind);
  assign floor_write = close_now && !normal_due;
  assign word_step   = step == CHECK;

  always_ff @(posedge word_clk) begin
    if (lane_rst) entry_write <= 1'b0;
    else          entry_write <= word_write || floor_write || announce_write;

    if (word_write || floor_write || announce_write) begin
      entry_kind     <= entry_kind_t'({!word_step && !announce_write, word_step ? is_marker : announce_write});
      entry_late     <= !word_step && !announce_write && cap_passed;
      entry_dead     <= !word_step && !announce_write && dead && end_passed;
      entry_announce <= announce_write;
      entry_discard  <= announce && !announce_write;
    end
  end

  // The restart marker carries W, which holds still until the next word is taken
  always_comb begin
    if (entry_announce)                 entry_payload = watermark;
    else if (entry_kind == ENTRY_FLOOR) entry_payload = {open_slot, 8'd0};
    else                                entry_payload = {word_high, candidate[12:0]};
  end

  // The buffer reset is looked at in the write cycle itself. It asserts asynchronously
  // together with the buffer's full flag, and an entry of its first cycle must be
  // discarded, not refused.
  logic discard;

  assign discard    = entry_discard || bb_resetting;
  assign bb_wr_en   = entry_write && !discard;
  assign bb_wr_data = {entry_kind, entry_late, entry_dead, entry_payload};
  assign bb_refused = bb_full && !discard;
  assign entry_lost = entry_write && bb_refused;

  always_ff @(posedge word_clk) begin
    if (entry_write) entry_dropped <= bb_refused;
  end

  // Dead detection
  logic [15:0] still_ticks;

  always_ff @(posedge word_clk) begin
    if (lane_rst) begin
      dead        <= 1'b1;
      still_ticks <= '0;
    end else begin
      if (watermark_moved || epoch_start) still_ticks <= '0;
      else if (board_tick && still_ticks != 16'hFFFF) still_ticks <= still_ticks + 1'b1;

      if (accept_marker) dead <= 1'b0;
      if (!aligned || !enabled || !board_valid_seen || (still_ticks >= cfg.dead_timeout && !watermark_moved))
        dead <= 1'b1;
    end
  end

  assign stale  = &still_ticks;
  assign synced = board_valid_seen && have_watermark;

  // Counter events, at most two a cycle
  logic [1:0] events [LANE_COUNTERS];

  always_comb begin
    events[LANE_HITS]       = {1'b0, accept_hit && !bb_refused};
    events[LANE_MARKERS]    = {1'b0, accept_marker};
    events[LANE_CODE_ERR]   = {1'b0, code_error};
    events[LANE_DISP_ERR]   = {1'b0, disparity_error};
    events[LANE_TIME_ERR]   = {1'b0, time_error};
    events[LANE_LATE_DROP]  = {1'b0, late_drop};
    events[LANE_OVERFLOW]   = 2'(entry_lost) + 2'(word_lost);
    events[LANE_ALIGN_LOSS] = {1'b0, align_lost};
    events[LANE_FRAME_ERR]  = {1'b0, frame_error};
  end

  // Pre-counts. The side's counter store takes each one at least every STAT_ROUND
  // cycles, so each needs only the bits for the most events of its kind in that time.
  // Symbols leave the link two in every five cycles and a word needs four of them,
  // with one more word waiting in the held register. A floor entry follows a close,
  // after which the lane waits two cycles. An overflow is a lost word or a lost entry,
  // and an entry is a word or a floor. An alignment loss starts a tap scan of some
  // thousands of cycles, so one bit holds it.
  localparam int ROUND_SYMBOLS = (2 * STAT_ROUND + 4) / 5;
  localparam int ROUND_WORDS   = (ROUND_SYMBOLS + 3) / 4 + 1;
  localparam int ROUND_FLOORS  = (STAT_ROUND + 2) / 3;

  function automatic int count_bits(input lane_counter_t index);
    case (index)
      LANE_HITS, LANE_MARKERS, LANE_TIME_ERR, LANE_LATE_DROP: return $clog2(ROUND_WORDS + 1);
      LANE_CODE_ERR, LANE_DISP_ERR, LANE_FRAME_ERR:           return $clog2(ROUND_SYMBOLS + 1);
      LANE_OVERFLOW:                                          return $clog2(ROUND_FLOORS + 2 * ROUND_WORDS + 1);
      default:                                                return 1;
    endcase
  endfunction

  if (STAT_ROUND > 1000 || count_bits(LANE_OVERFLOW) > 8) begin : g_round_check
    $error("STAT_ROUND too long for the lane's pre-counts");
  end

  // A take or a clear keeps only the events of its own cycle
  logic [7:0] counts [LANE_COUNTERS];

  for (genvar i = 0; i < LANE_COUNTERS; i++) begin : g_count
    localparam int BITS = count_bits(lane_counter_t'(i));

    logic [BITS-1:0] count;

    always_ff @(posedge word_clk) begin
      if (lane_rst)
        count <= '0;
      else if (counter_clear || (stat_take && stat_index == 4'(i)))
        count <= BITS'(events[i]);
      else
        count <= count + BITS'(events[i]);
    end

    assign counts[i] = 8'(count);
  end

  // Counter port. The state word leaves a byte at a time, and the low byte of the
  // watermark slot is held when the high byte goes, so the two belong together.
  // The port reads one table of all sixteen indices, which maps to fewer LUTs than
  // a case statement with the counters in its default arm.
  logic [7:0] slot_low;
  logic [7:0] port_bytes [16];

  always_comb begin
    for (int index = 0; index < 16; index++) port_bytes[index] = index < LANE_COUNTERS ? counts[index] : 8'd0;
    port_bytes[LANE_STATE_BYTES]        = {aligned, dead, synced, 5'd0};
    port_bytes[LANE_STATE_BYTES + 4'd1] = {1'b0, tap};
    port_bytes[LANE_STATE_BYTES + 4'd2] = watermark[23:16];
    port_bytes[LANE_STATE_BYTES + 4'd3] = slot_low;
  end

  always_ff @(posedge word_clk) begin
    if (stat_index == LANE_STATE_BYTES + 4'd2) slot_low <= watermark[15:8];
    stat_count <= port_bytes[stat_index];
  end
endmodule
