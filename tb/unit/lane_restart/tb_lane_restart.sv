`timescale 1ps/1ps
// lane_start and lane_rx, wired as in provins_top, restarted by a reset of their side long
// after the epoch's first slot
module tb_lane_restart;
  import daq_pkg::*;
  import tb_line_pkg::*;

  localparam int    LANE    = 3;
  localparam int    TICK_PS = 25000;
  localparam int    LAG     = 30;
  localparam int    TOL     = 80;
  localparam int    CAP     = 880;
  localparam int    DEAD    = 4000;

  // Board time starts just below the 2^32 wrap
  localparam tick_t OFFSET  = 32'hFFFF_F000;

  // Side reset released to board time valid at the side, as the time bridge takes it; the
  // side's lane start adds its 32-cycle release
  localparam int    VALID_DELAY_TICKS = 24;

  // Edge and word clocks
  logic edge_clk = 0, word_clk = 0, word_rst = 1;
  always #3125 edge_clk = ~edge_clk;
  always @(posedge edge_clk) word_clk <= ~word_clk;

  function automatic longint tick_now();
    return $time / TICK_PS;
  endfunction

  function automatic tick_t board_now();
    return tick_t'(tick_now()) + OFFSET;
  endfunction

  function automatic tick_t start_of(slot_t s);
    return {s, 8'h00};
  endfunction

  // Tick at which board time reaches a given time
  function automatic longint tick_of(tick_t board);
    return tick_now() - longint'($signed(board_now() - board));
  endfunction

  function automatic int slot_distance(slot_t later, slot_t earlier);
    slot_t difference;
    difference = later - earlier;
    return int'($signed(difference));
  endfunction

  tick_t       board_time = '0;
  logic [15:0] free_tick = '0;
  logic        board_valid = 0;
  slot_t       epoch_first = '0;
  lane_cfg_t   settings, cfg;

  // The side's lane start gives the lanes their valid board time and the slot they open at
  logic        lanes_valid;
  slot_t       start_slot;

  lane_start u_start (
    .clk(word_clk), .rst(word_rst), .board_valid(board_valid), .sync_wanted(1'b0),
    .board_time(board_time), .first_slot(epoch_first), .released(lanes_valid), .start_slot(start_slot));

  always_comb begin
    cfg = settings;
    cfg.first_slot = start_slot;
  end

  always @(posedge word_clk) begin
    board_time <= board_now();
    free_tick  <= 16'(tick_now());
  end

  logic          sum_ready;
  wire           lane_board_valid = lanes_valid;

  `include "lane_rx_harness.svh"

  // The collector chain refuses one cycle in ten
  always @(posedge word_clk) sum_ready <= $urandom_range(0, 99) >= 10;

  // Run settings
  int  restart_slots = 2100;
  bit  break_one = 0;
  int  errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("FAIL tb_lane_restart: %s (tick %0d)", text, tick_now());
  endtask

  // ---------------------------------------------------------------------------------------
  // Summaries
  slot_summary_t got_sums [$];
  longint        got_at [$];

  always @(posedge word_clk) begin
    if (!word_rst && sum_valid && sum_ready) begin
      got_sums.push_back(sum);
      got_at.push_back(tick_now());
    end
  end

  // ---------------------------------------------------------------------------------------
  // Front end, LAG ticks behind board time
  int    hits_in_slot [slot_t];
  int    hits_sent = 0;
  int    since_word = 0;
  slot_t first_marker_slot;
  bit    marker_sent = 0;

  task automatic put_bytes(logic [31:0] value);
    for (int i = 0; i < 4; i++) link.put({3'b000, value[31 - 8 * i -: 8]}, 0);
  endtask

  task automatic send_marker();
    tick_t t;
    t = board_now() - tick_t'(LAG);
    link.put({3'b001, K28_1}, 0);
    put_bytes(t);
    if (!marker_sent) first_marker_slot = t[31:8];
    marker_sent = 1;
  endtask

  task automatic send_hit();
    fe_hit_t h;
    tick_t   t;
    t = board_now() - tick_t'(LAG);
    h.channel = 6'($urandom);
    h.tot     = 8'($urandom);
    h.fine    = 5'($urandom);
    h.coarse  = t[12:0];
    put_bytes(h);
    hits_sent++;
    if (hits_in_slot.exists(t[31:8])) hits_in_slot[t[31:8]]++;
    else hits_in_slot[t[31:8]] = 1;
  endtask

  task automatic traffic(int ticks, int hit_pct);
    for (int i = 0; i < ticks; i += 4) begin
      #(longint'(4) * TICK_PS);
      since_word += 4;
      if (link.pending() > 12) continue;
      if (marker_sent && $urandom_range(0, 99) < hit_pct) begin
        send_hit();
        since_word = 0;
      end else if (since_word >= 40) begin
        send_marker();
        since_word = 0;
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------
  slot_t  release_slot;
  longint release_tick, end_tick;

  initial begin
    longint started;
    void'($value$plusargs("restart=%d", restart_slots));
    break_one = $test$plusargs("break");

    // The epoch began restart_slots slots before the side's release, and the side's lanes
    // see board time valid again with the epoch's own first slot, as after a word80 reset
    settings = '0;
    settings.lane_enable = '1;
    settings.tolerance = 16'(TOL);
    settings.cap = 16'(CAP);
    settings.dead_timeout = 16'(DEAD);
    repeat (8) @(posedge word_clk);
    epoch_first = slot_t'(board_now() >> 8) - slot_t'(restart_slots);

    repeat (20) @(posedge word_clk);
    release_tick = tick_now();
    release_slot = slot_t'(board_now() >> 8);
    word_rst = 0;
    #(longint'(VALID_DELAY_TICKS) * TICK_PS);
    @(posedge word_clk);
    board_valid = 1;

    // Realignment, then markers and hits
    started = tick_now();
    while (!aligned && tick_now() - started < 12000) #(TICK_PS);
    if (!aligned) $fatal(1, "FAIL tb_lane_restart: no alignment within 300 us");
    traffic(256 * 12, 6);
    while (link.pending() > 0) #(TICK_PS);
    traffic(400, 0);
    end_tick = tick_now();
    check_all();
  end

  // ---------------------------------------------------------------------------------------
  task automatic check_all();
    slot_t  first, last, s;
    int     count_from, compared, closed_by_rule;
    longint due;

    if (break_one) begin
      s = first_marker_slot + 3;
      hits_in_slot[s] = hits_in_slot.exists(s) ? hits_in_slot[s] + 1 : 1;
    end

    if (got_sums.size() == 0) fail($sformatf("no slot summary after the release in slot %h", release_slot));
    else begin
      first = got_sums[0].slot;
      last = got_sums[got_sums.size() - 1].slot;

      // No slot that had passed before the release is closed again
      if (slot_before(first, release_slot))
        fail($sformatf("first summary after the release is for slot %h, %0d slots before the slot %h open at the release",
                       first, slot_distance(release_slot, first), release_slot));

      // The first slot closes within the cap of the slot after the one open at the release
      due = tick_of(start_of(release_slot + 2)) + CAP + 8;
      if (got_at[0] > due)
        fail($sformatf("first summary (slot %h) at tick %0d, later than tick %0d that the cap allows",
                       first, got_at[0], due));
    end

    // Every slot after that in order, each no later than its cap
    count_from = 0;
    compared = 0;
    closed_by_rule = 0;
    for (int i = 0; i < got_sums.size(); i++) begin
      slot_summary_t g;
      g = got_sums[i];
      s = got_sums[0].slot + slot_t'(i);
      if (g.lane != 5'(LANE) || g.slot != s) begin
        fail($sformatf("summary %0d is for lane %0d slot %h, expected slot %h", i, g.lane, g.slot, s));
        break;
      end
      due = tick_of(start_of(s + 1)) + CAP + 8;
      if (got_at[i] > due)
        fail($sformatf("slot %h closed at tick %0d, after its cap at tick %0d", s, got_at[i], due));
      if (g.late || g.dead) closed_by_rule++;

      // Slots wholly after the first marker carry every hit sent in them
      if (marker_sent && slot_distance(s, first_marker_slot) >= 2) begin
        int want;
        want = hits_in_slot.exists(s) ? hits_in_slot[s] : 0;
        compared++;
        if (g.count != 16'(want) || g.late || g.dead)
          fail($sformatf("slot %h: count %0d late %b dead %b, expected %0d hits closed normally",
                         s, g.count, g.late, g.dead, want));
      end
    end

    // Summaries up to the slot before board time at the end of the run
    if (got_sums.size() > 0 && slot_distance(slot_t'(board_now() >> 8) - 2, got_sums[got_sums.size() - 1].slot) > 0)
      fail($sformatf("last summary for slot %h, board time is in slot %h", got_sums[got_sums.size() - 1].slot,
                     slot_t'(board_now() >> 8)));
    if (compared < 8) fail($sformatf("only %0d slots with traffic compared", compared));

    // Lane counters
    repeat (2 * LANE_COUNTERS + 2) @(posedge word_clk);
    if (totals[LANE_HITS] != hits_sent) fail($sformatf("HITS %0d, sent %0d", totals[LANE_HITS], hits_sent));
    if (totals[LANE_TIME_ERR] != 0) fail($sformatf("TIME_ERR %0d, expected 0", totals[LANE_TIME_ERR]));
    if (totals[LANE_LATE_DROP] != 0) fail($sformatf("LATE_DROP %0d, expected 0", totals[LANE_LATE_DROP]));

    if (errors == 0)
      $display("PASS tb_lane_restart: restarted %0d slots after the epoch's first slot, in slot %h; first summary for slot %h after %0d ticks, %0d summaries (%0d closed by rule), %0d slots with %0d hits compared",
               restart_slots, release_slot, got_sums[0].slot, got_at[0] - release_tick, got_sums.size(),
               closed_by_rule, compared, hits_sent);
    else $fatal(1, "FAIL tb_lane_restart: restart %0d slots after the first slot, %0d errors", restart_slots, errors);
    $finish;
  endtask

  initial begin
    #(64'd2_000_000_000);
    $fatal(1, "FAIL tb_lane_restart: time-out");
  end
endmodule
