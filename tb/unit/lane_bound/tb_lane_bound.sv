`timescale 1ps/1ps
// lane_rx with its summary port held for thousands of slots, against a full-width model
module tb_lane_bound;
  import daq_pkg::*;
  import tb_line_pkg::*;

  localparam int    LANE    = 5;
  localparam int    TICK_PS = 25000;
  localparam int    LAG     = 30;
  localparam int    TOL     = 80;
  localparam int    CAP     = 880;
  localparam int    DEAD    = 4000;
  localparam int    FAR     = 1 << 15;

  // Board time starts 1024 slots below the 2^32 wrap, so the wrap falls inside every hold
  localparam tick_t OFFSET  = 32'hFFFC_0000;

  // Markers only after a release, until the catch-up is surely over
  localparam int    CATCH_UP_TICKS = 4000;

  // Edge and word clocks
  logic edge_clk = 0, word_clk = 0, word_rst = 1;
  always #3125 edge_clk = ~edge_clk;
  always @(posedge edge_clk) word_clk <= ~word_clk;

  function automatic longint tick_now();
    return $time / TICK_PS;
  endfunction

  tick_t       board_time = '0;
  logic [15:0] free_tick = '0;
  logic        board_valid = 0;
  lane_cfg_t   cfg;

  always @(posedge word_clk) begin
    board_time <= tick_t'(tick_now()) + OFFSET;
    free_tick  <= 16'(tick_now());
  end

  logic          sum_ready = 1;
  wire           lane_board_valid = board_valid;

  `include "lane_rx_harness.svh"

  // Run settings
  int lag = 1650;
  int tail_ticks = 12000;
  bit hits_in_hold = 1;
  bit beyond = 0;
  bit break_one = 0;
  string run_name;

  int errors = 0;

  // Summary port hold
  bit     holding = 0, port_busy = 0, released = 0, catching_up = 0;
  longint hold_at = -1, release_at = -1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) $display("FAIL tb_lane_bound: %s (tick %0d)", text, tick_now());
  endtask

  // ---------------------------------------------------------------------------------------
  // Words sent, in order
  typedef enum int {WORD_HIT, WORD_MARKER} word_kind_t;

  word_kind_t  word_kind [int];
  logic [31:0] word_value [int];
  int          words_sent = 0;
  int          words_done = 0;

  function automatic int new_word(word_kind_t kind, logic [31:0] value);
    word_kind[words_sent] = kind;
    word_value[words_sent] = value;
    return words_sent++;
  endfunction

  task automatic put_bytes(logic [31:0] value, int owner);
    for (int i = 0; i < 4; i++) link.put({3'b000, value[31 - 8 * i -: 8]}, owner);
  endtask

  task automatic send_marker(tick_t t);
    int id;
    id = new_word(WORD_MARKER, t);
    link.put({3'b001, K28_1}, id);
    put_bytes(t, id);
  endtask

  int hits_sent_after_release = 0;

  task automatic send_hit(tick_t t);
    fe_hit_t h;
    int id;
    h.channel = 6'($urandom);
    h.tot     = 8'($urandom);
    h.fine    = 5'($urandom);
    h.coarse  = t[12:0];
    id = new_word(WORD_HIT, h);
    put_bytes(h, id);
    if (released) hits_sent_after_release++;
  endtask

  // ---------------------------------------------------------------------------------------
  // Reference model with full-width slots and times
  localparam int LATENCY_TICKS = 3;

  logic   w_set = 0, lane_dead = 1;
  tick_t  watermark, floor_time;
  slot_t  open_slot;
  longint w_moved_tick, w_tick;
  int     slot_count, slot_tot;

  // A hit that needs slots closed waits for them, with one word held behind it
  bit     waiting = 0;
  int     waiting_tot;
  int     held_word = -1;
  longint waiting_from = -1, waiting_until = -1;

  logic [35:0] exp_entries [$];
  slot_t       exp_sum_slot [$];
  int          exp_sum_count [$], exp_sum_tot [$];
  logic        exp_sum_late [$], exp_sum_dead [$];
  longint      exp_sum_tick [$];
  bit          exp_sum_loose [$];

  int m_hits = 0, m_markers = 0, m_time = 0, m_late = 0, m_overflow = 0;
  // State at the release
  int    snap_hits, snap_late, snap_overflow, snap_entries;
  int    release_index, release_closes, lag_at_release;
  slot_t release_board_slot;

  function automatic tick_t start_of(slot_t s);
    return {s, 8'h00};
  endfunction

  function automatic bit can_close();
    return !holding || !port_busy;
  endfunction

  task automatic close_slot(bit late, bit is_dead, longint at_tick);
    exp_sum_slot.push_back(open_slot);
    exp_sum_count.push_back(slot_count);
    exp_sum_tot.push_back(slot_tot);
    exp_sum_late.push_back(late);
    exp_sum_dead.push_back(is_dead);
    exp_sum_tick.push_back(at_tick);
    exp_sum_loose.push_back(catching_up);
    if (holding) port_busy = 1;
    slot_count = 0;
    slot_tot = 0;
    open_slot = open_slot + 1;
    floor_time = start_of(open_slot);
  endtask

  task automatic close_normal();
    while (w_set && can_close() && !time_before(watermark, start_of(open_slot + 1))) close_slot(0, 0, w_tick);
  endtask

  function automatic int slot_distance(slot_t later, slot_t earlier);
    slot_t difference;
    difference = later - earlier;
    return int'($signed(difference));
  endfunction

  task automatic count_hit(logic [7:0] tot);
    slot_count++;
    slot_tot += tot;
  endtask

  // Word checks
  task automatic model_word(int id, longint at_tick);
    tick_t board, t;
    board = tick_t'(at_tick) + OFFSET;
    if (!board_valid_at(at_tick)) return;

    if (waiting && (waiting_until < 0 || at_tick + 1 < waiting_until)) begin
      if (held_word < 0) held_word = id;
      else m_overflow++;
      return;
    end
    if (waiting) end_wait(at_tick);

    if (word_kind[id] == WORD_MARKER) begin
      t = word_value[id];
      if (in_window(t, w_set ? watermark : floor_time, board) && !far_behind(t, board)) begin
        m_markers++;
        exp_entries.push_back({ENTRY_MARKER, 2'b00, t});
        watermark = t;
        w_set = 1;
        w_moved_tick = at_tick;
        w_tick = at_tick;
        lane_dead = 0;
        close_normal();
      end else m_time++;
    end else begin
      fe_hit_t h;
      h = word_value[id];
      if (!w_set) begin
        m_time++;
        return;
      end
      t = watermark + tick_t'((h.coarse - watermark[12:0]) & 13'h1FFF);
      if (!in_window(t, watermark, board)) m_time++;
      else if (time_before(t, floor_time) || far_behind(t, board)) m_late++;
      else begin
        if (t != watermark) w_moved_tick = at_tick;
        watermark = t;
        w_tick = at_tick;
        m_hits++;
        exp_entries.push_back({ENTRY_HIT, 2'b00, word_value[id]});
        close_normal();
        if (open_slot == t[31:8]) count_hit(h.tot);
        else begin
          waiting = 1;
          waiting_tot = h.tot;
          waiting_from = at_tick;
          waiting_until = -1;
        end
      end
    end
  endtask

  function automatic bit in_window(tick_t t, tick_t lower, tick_t board);
    return !time_before(t, lower) && !time_before(board + tick_t'(TOL), t);
  endfunction

  function automatic bit far_behind(tick_t t, tick_t board);
    return time_before(t, board - tick_t'(FAR));
  endfunction

  longint board_valid_from = -1;
  function automatic bit board_valid_at(longint at_tick);
    return board_valid_from >= 0 && at_tick >= board_valid_from;
  endfunction

  // End of a hit's wait
  task automatic end_wait(longint now);
    int id;
    waiting = 0;
    count_hit(8'(waiting_tot));
    if (held_word >= 0) begin
      id = held_word;
      held_word = -1;
      model_word(id, now);
    end
  endtask

  // Port release
  task automatic model_release(longint now);
    holding = 0;
    port_busy = 0;
    released = 1;
    release_index = exp_sum_slot.size();
    release_board_slot = slot_t'(tick_t'(now + OFFSET) >> 8);
    lag_at_release = slot_distance(release_board_slot, open_slot);
    close_normal();
    catching_up = 1;
    release_closes = exp_sum_slot.size() - release_index;
    if (waiting) waiting_until = now + (release_closes + 3) / 2;
    if (waiting && waiting_until <= now + 2) end_wait(now);
    snap_entries = exp_entries.size();
    snap_hits = m_hits;
    snap_late = m_late;
    snap_overflow = m_overflow;
  endtask

  initial begin
    forever begin
      longint now;
      #(TICK_PS);
      now = tick_now();
      if (hold_at >= 0 && now >= hold_at && !released && !holding) holding = 1;
      if (release_at >= 0 && now >= release_at && holding) model_release(now);
      if (waiting && waiting_until >= 0 && now >= waiting_until + LATENCY_TICKS + 1) end_wait(now);
      if (released && catching_up && now >= release_at + CATCH_UP_TICKS) catching_up = 0;
      while (words_done < words_sent && link.word_end_ps.exists(words_done) &&
             link.word_end_ps[words_done] / TICK_PS + LATENCY_TICKS <= now) begin
        model_word(words_done, link.word_end_ps[words_done] / TICK_PS);
        words_done++;
      end
      if (board_valid_at(now)) begin
        tick_t board;
        bit    end_passed, cap_passed;
        board = tick_t'(now) + OFFSET;
        if (w_set && now - w_moved_tick >= DEAD) lane_dead = 1;
        forever begin
          end_passed = !time_before(board, start_of(open_slot + 1));
          cap_passed = !time_before(board, start_of(open_slot + 1) + tick_t'(CAP));
          if (waiting || !can_close() || !(cap_passed || (lane_dead && end_passed))) break;
          close_slot(cap_passed, lane_dead && end_passed, now);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // What the lane did
  logic [35:0]   got_entries [$];
  logic [35:0]   got_all [$];
  slot_t         got_all_open [$];
  slot_t         lane_open;
  int            board_ahead_max = 0;
  logic [35:0]   got_floors [$];
  longint        got_floor_tick [$];
  slot_summary_t got_sums [$];
  longint        got_sum_at [$];
  bit            sum_held = 0;
  slot_summary_t sum_last;
  longint        dead_from = -1;

  always @(posedge word_clk) begin
    if (!word_rst) begin
      if (sum_valid) lane_open = sum.slot + 1;
      else if (!board_valid) lane_open = cfg.first_slot;
      if (board_valid && !beyond && slot_distance(board_time[31:8], lane_open) > board_ahead_max)
        board_ahead_max = slot_distance(board_time[31:8], lane_open);
      if (bb_wr_en) begin
        got_all.push_back(bb_wr_data);
        got_all_open.push_back(lane_open);
        if (bb_wr_data[35:34] == ENTRY_FLOOR) begin
          got_floors.push_back(bb_wr_data);
          got_floor_tick.push_back(tick_now());
        end else got_entries.push_back(bb_wr_data);
      end
      if (sum_held && !(sum_valid && sum == sum_last)) fail("slot summary changed or dropped while sum_ready was low");
      if (sum_valid && sum_ready) begin
        got_sums.push_back(sum);
        got_sum_at.push_back(tick_now());
      end
      sum_held = sum_valid && !sum_ready;
      sum_last = sum;
      if (holding && dead && dead_from < 0) dead_from = tick_now();
    end
  end

  // Port held, open while catching up, otherwise refusing one cycle in ten
  always @(posedge word_clk)
    sum_ready <= !holding && (catching_up || $urandom_range(0, 99) >= 10);

  // ---------------------------------------------------------------------------------------
  // Front end
  function automatic tick_t board_now();
    return tick_t'(tick_now()) + OFFSET;
  endfunction

  function automatic tick_t fe_now();
    return board_now() - tick_t'(LAG);
  endfunction

  function automatic int board_phase();
    return int'(board_now() % 256);
  endfunction

  function automatic int slots_behind();
    return slot_distance(slot_t'(board_now() >> 8), open_slot);
  endfunction

  task automatic wait_ticks(int n);
    #(longint'(n) * TICK_PS);
  endtask

  // Front-end traffic
  int since_word = 0;

  task automatic step_traffic(int hit_pct);
    wait_ticks(4);
    since_word += 4;
    if (link.pending() > 12) return;

    // Words keep 8 ticks clear of the end of a hit's wait after the release, so the model
    // need not place that end to the cycle
    if (waiting_until >= 0 && tick_now() >= waiting_until - 20 && tick_now() <= waiting_until + 4) return;

    if ($urandom_range(0, 99) < hit_pct) begin
      send_hit(fe_now());
      since_word = 0;
    end else if (since_word >= 40) begin
      send_marker(fe_now());
      since_word = 0;
    end
  endtask

  task automatic traffic(int ticks, int hit_pct);
    for (int i = 0; i < ticks; i += 4) step_traffic(hit_pct);
  endtask

  task automatic wait_drained();
    while (link.pending() > 0) #(TICK_PS);
    wait_ticks(20);
  endtask

  logic [31:0] counter;

  task automatic read(lane_counter_t index);
    repeat (2 * LANE_COUNTERS + 2) @(posedge word_clk);
    counter = totals[index];
  endtask

  // ---------------------------------------------------------------------------------------
  initial begin
    longint started;
    void'($value$plusargs("lag=%d", lag));
    void'($value$plusargs("tail=%d", tail_ticks));
    hits_in_hold = !$test$plusargs("markers_only");
    beyond = $test$plusargs("beyond");
    break_one = $test$plusargs("break");
    run_name = $sformatf("lag %0d, %0s", lag, hits_in_hold ? "hits in the hold" :
                         beyond ? "markers only in the hold" : "markers in the hold and a hit at its end");

    cfg = '0;
    cfg.lane_enable = '1;
    cfg.tolerance = 16'(TOL);
    cfg.cap = 16'(CAP);
    cfg.dead_timeout = 16'(DEAD);

    repeat (20) @(posedge word_clk);
    word_rst = 0;

    started = tick_now();
    while (!aligned && tick_now() - started < 12000) #(TICK_PS);
    if (!aligned) $fatal(1, "FAIL tb_lane_bound: no alignment within 300 us");
    wait_ticks(20);

    // Board time set, first marker in the first slot
    cfg.first_slot = slot_t'(board_now() >> 8) + 1;
    open_slot = cfg.first_slot;
    floor_time = start_of(open_slot);
    board_valid_from = tick_now() + 1;
    @(posedge word_clk);
    board_valid = 1;
    while (time_before(fe_now(), floor_time + 2)) #(TICK_PS);
    send_marker(fe_now());
    since_word = 0;

    // Ordinary traffic, then the hold from mid-slot
    traffic(1500, 5);
    while (board_phase() < 120 || board_phase() > 123) step_traffic(5);
    while (board_phase() != 126) #(TICK_PS);
    hold_at = tick_now() + 2;
    wait_ticks(2);
    @(negedge word_clk);

    // A hold with markers only ends with one hit as far past the open slot as board time.
    // The front end keeps quiet around the release, so no word meets the port's opening cycle.
    while (slots_behind() < lag || board_phase() < 52) step_traffic(hits_in_hold ? 5 : 0);
    if (!hits_in_hold && !beyond) send_hit(fe_now());
    while (board_phase() != 100) #(TICK_PS);
    release_at = tick_now() + 2;
    wait_ticks(2);
    @(negedge word_clk);
    wait_ticks(10);
    since_word = 40;

    traffic(CATCH_UP_TICKS + 100, 0);
    traffic(tail_ticks, 5);
    wait_drained();
    send_marker(fe_now());
    wait_drained();
    check_all();
  end

  // ---------------------------------------------------------------------------------------
  task automatic check_counters(int hits, int markers, int time_errors, int late, int overflow);
    read(LANE_HITS);
    if (counter != hits) fail($sformatf("HITS %0d, want %0d", counter, hits));
    read(LANE_MARKERS);
    if (counter != markers) fail($sformatf("MARKERS %0d, want %0d", counter, markers));
    read(LANE_TIME_ERR);
    if (counter != time_errors) fail($sformatf("TIME_ERR %0d, want %0d", counter, time_errors));
    read(LANE_LATE_DROP);
    if (counter != late) fail($sformatf("LATE_DROP %0d, want %0d", counter, late));
    read(LANE_OVERFLOW);
    if (counter != overflow) fail($sformatf("OVERFLOW %0d, want %0d", counter, overflow));
    if (!aligned || dead) fail($sformatf("lane %0s", !aligned ? "not aligned" : "dead"));
  endtask

  // Ticks as 16-bit differences
  function automatic int tick_distance(logic [15:0] later, longint earlier);
    return int'($signed(16'(later - 16'(earlier))));
  endfunction

  task automatic check_all();
    int sums, mismatches, rule_closes, hit_total;
    longint catch_up_ticks;
    logic [35:0] want_floors [$];
    longint      want_floor_tick [$];

    if (break_one && beyond) hits_sent_after_release++;
    else if (break_one) exp_sum_count[release_index] += 1;

    // Beyond the bound, hits after the release are dropped
    if (beyond) begin
      logic [35:0] kept [$];
      foreach (exp_entries[i]) if (i < snap_entries || exp_entries[i][35:34] == ENTRY_MARKER) kept.push_back(exp_entries[i]);
      exp_entries = kept;
    end

    // Hit and marker entries
    mismatches = 0;
    if (got_entries.size() != exp_entries.size())
      fail($sformatf("%0d hit and marker entries, want %0d", got_entries.size(), exp_entries.size()));
    for (int i = 0; i < got_entries.size() && i < exp_entries.size(); i++)
      if (got_entries[i] !== exp_entries[i]) begin
        mismatches++;
        if (mismatches <= 5) fail($sformatf("entry %0d: %h, want %h", i, got_entries[i], exp_entries[i]));
      end

    // Summaries. During the catch-up a marker can overtake the cap and dead rules, so a slot
    // that the model closes by rule may close normally in the lane. Beyond the bound only the
    // release's own normal closes come out.
    sums = exp_sum_slot.size();
    if (beyond) sums = release_index + (release_closes > 0 && release_closes <= 2048 ? release_closes : 0);
    if (got_sums.size() != sums) fail($sformatf("%0d slot summaries, want %0d", got_sums.size(), sums));
    mismatches = 0;
    rule_closes = 0;
    hit_total = 0;
    catch_up_ticks = -1;
    for (int i = 0; i < got_sums.size() && i < sums; i++) begin
      slot_summary_t s;
      bit flags_ok, tick_ok;
      int lag_ticks;
      s = got_sums[i];
      hit_total += s.count;
      lag_ticks = tick_distance(s.close_tick, exp_sum_tick[i]);
      if (!exp_sum_loose[i]) begin
        flags_ok = s.late == exp_sum_late[i] && s.dead == exp_sum_dead[i];
        tick_ok = (!s.late && !s.dead) ? (lag_ticks >= 0 && lag_ticks <= 8)
                                       : (lag_ticks >= -1 && lag_ticks <= (s.dead ? 16 : 0));
      end else begin
        int since_release;
        since_release = tick_distance(s.close_tick, release_at);
        flags_ok = (s.late == exp_sum_late[i] && s.dead == exp_sum_dead[i]) || (!s.late && !s.dead);
        tick_ok = (since_release >= -1 && since_release <= CATCH_UP_TICKS) ||
                  (!s.late && !s.dead && lag_ticks >= 0 && lag_ticks <= 8);
        if (s.late || s.dead) rule_closes++;
      end
      if (s.slot == release_board_slot - 1) catch_up_ticks = got_sum_at[i] - release_at;
      if (s.lane != 5'(LANE) || s.slot != exp_sum_slot[i] || s.count != exp_sum_count[i] ||
          s.tot_sum != exp_sum_tot[i] || !flags_ok || !tick_ok) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("summary %0d: slot %h count %0d tot %0d late %b dead %b tick %0d, want slot %h count %0d tot %0d late %b dead %b tick %0d%s",
                         i, s.slot, s.count, s.tot_sum, s.late, s.dead, s.close_tick, exp_sum_slot[i],
                         exp_sum_count[i], exp_sum_tot[i], exp_sum_late[i], exp_sum_dead[i],
                         16'(exp_sum_tick[i]), exp_sum_loose[i] ? " (catch-up)" : ""));
      end
    end

    // Floor entries, one per summary closed by rule
    for (int i = 0; i < got_sums.size(); i++)
      if (got_sums[i].late || got_sums[i].dead) begin
        want_floors.push_back({ENTRY_FLOOR, got_sums[i].late, got_sums[i].dead, start_of(got_sums[i].slot + 1)});
        want_floor_tick.push_back(got_sums[i].close_tick);
      end
    if (got_floors.size() != want_floors.size())
      fail($sformatf("%0d floor entries, want %0d", got_floors.size(), want_floors.size()));
    mismatches = 0;
    for (int i = 0; i < got_floors.size() && i < want_floors.size(); i++)
      if (got_floors[i] !== want_floors[i] || tick_distance(16'(got_floor_tick[i]), want_floor_tick[i]) < -1 ||
          tick_distance(16'(got_floor_tick[i]), want_floor_tick[i]) > 2) begin
        mismatches++;
        if (mismatches <= 5) fail($sformatf("floor %0d: %h at tick %0d, want %h at tick %0d", i, got_floors[i],
                                            16'(got_floor_tick[i]), want_floors[i], 16'(want_floor_tick[i])));
      end

    // Stream order as a merge leaf sees it
    check_stream_order();

    if (lag_at_release != lag) fail($sformatf("released %0d slots behind board time, not %0d", lag_at_release, lag));

    if (beyond) begin
      check_counters(snap_hits, m_markers, m_time, snap_late + hits_sent_after_release, snap_overflow);
    end else begin
      check_counters(m_hits, m_markers, m_time, m_late, m_overflow);
    end

    if (hits_in_hold && (dead_from < 0 || dead_from - waiting_from > DEAD + 8))
      fail($sformatf("lane not dead %0d ticks after its waiting hit", DEAD + 8));
    if (!hits_in_hold && dead_from >= 0) fail("lane dead during a hold with markers arriving");

    if (errors == 0) begin
      if (beyond)
        $display("PASS tb_lane_bound: %s, beyond the bound the lane stopped at the release, with %0d summaries after it where the full-width model has %0d, no floor entry, all %0d hits after it dropped as late",
                 run_name, got_sums.size() - release_index, exp_sum_slot.size() - release_index, hits_sent_after_release);
      else
        $display("PASS tb_lane_bound: %s, largest distance past the lane's open slot %0d slots for board time, %0d for a marker, %0d for a hit; %0d summaries (%0d hits), %0d closed by rule with their floor entries and the rest normally, caught up in %0d ticks; %0d entries, %0d late, %0d time errors, %0d overflows%0s",
                 run_name, board_ahead_max, marker_ahead_max, hit_ahead_max, got_sums.size(), hit_total,
                 rule_closes, catch_up_ticks, got_entries.size(), m_late, m_time, m_overflow,
                 hits_in_hold ? $sformatf(", dead %0d ticks after the waiting hit", dead_from - waiting_from) : "");
    end else $fatal(1, "FAIL tb_lane_bound: %s, %0d errors", run_name, errors);
    $finish;
  endtask

  int marker_ahead_max = 0, hit_ahead_max = 0;

  task automatic check_stream_order();
    tick_t stream_w, stream_floor, t;
    bit    have_w, have_floor;
    have_w = 0;
    have_floor = 0;
    foreach (got_all[i]) begin
      logic [35:0] e;
      e = got_all[i];
      case (e[35:34])
        ENTRY_MARKER: begin
          if (have_w && time_before(e[31:0], stream_w)) fail($sformatf("stream: marker %h behind W %h", e[31:0], stream_w));
          stream_w = e[31:0];
          have_w = 1;
          if (slot_distance(stream_w[31:8], got_all_open[i]) > marker_ahead_max)
            marker_ahead_max = slot_distance(stream_w[31:8], got_all_open[i]);
        end
        ENTRY_HIT: begin
          if (!have_w) fail("stream: hit before any marker");
          t = stream_w + tick_t'((e[12:0] - stream_w[12:0]) & 13'h1FFF);
          if (have_floor && time_before(t, stream_floor))
            fail($sformatf("stream: hit at %h behind the floor %h", t, stream_floor));
          stream_w = t;
          if (slot_distance(t[31:8], got_all_open[i]) > hit_ahead_max) hit_ahead_max = slot_distance(t[31:8], got_all_open[i]);
        end
        ENTRY_FLOOR: begin
          if (have_floor && !time_before(stream_floor, e[31:0]))
            fail($sformatf("stream: floor %h does not move past %h", e[31:0], stream_floor));
          stream_floor = e[31:0];
          have_floor = 1;
        end
        default: fail($sformatf("stream: entry kind %0d", e[35:34]));
      endcase
    end
  endtask

  initial begin
    #(64'd40_000_000_000);
    $fatal(1, "FAIL tb_lane_bound: time-out");
  end
endmodule
