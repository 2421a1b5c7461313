`timescale 1ns/1ps
// merge_tree against a sorted reference: order (coarse time, lane, arrival), end items, drops
module tb_merge_tree #(
  parameter int LANES = 24
);
  import daq_pkg::*;

  logic clk = 0;
  logic rst = 1;
  always #6.25 clk = ~clk;

  logic                   epoch_valid = 0;
  slot_t                  first_slot;
  tick_t                  board_time = '0;
  logic [LANES-1:0]       in_valid, in_ready, absent = '0, drained;
  logic [LANES-1:0][35:0] in_data;
  logic                   out_valid, out_ready = 1, out_is_end;
  tick_t                  out_ticks;
  sram_word_t             out_word;
  slot_t                  closed_slot;
  logic [31:0]            leaf_drops;
  logic [13:0]            subtree_max_level;

  merge_tree #(.LANES(LANES)) dut (.clear_counters(1'b0), .restart(1'b0), .jump(1'b0), 
    .clk(clk), .rst(rst), .epoch_valid(epoch_valid), .first_slot(first_slot), .board_time(board_time),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data), .absent(absent),
    .out_valid(out_valid), .out_ready(out_ready), .out_is_end(out_is_end), .out_ticks(out_ticks),
    .out_word(out_word), .closed_slot(closed_slot), .leaf_drops(leaf_drops),
    .subtree_max_level(subtree_max_level), .drained(drained));

  int errors = 0;
  bit break_one = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 25) $display("FAIL tb_merge_tree: %s (cycle %0d)", text, cycle);
    if (break_one) $fatal(1, "FAIL tb_merge_tree: stopped at the first error");
  endtask

  // Time base: one tick of board time per core cycle from BASE on
  localparam longint BASE = 200;
  longint cycle = 0;
  tick_t  time_zero;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge clk) board_time <= time_zero + tick_t'(cycle > BASE ? cycle - BASE : 0);

  // Burst buffers: an entry shows once its cycle has come, and stays until taken.
  // Plain arrays with head and tail, because a queue of structures per lane did not grow
  // under Verilator 5.046 in this bench.
  localparam int ROOM = 16384;
  logic [35:0] buffer_entry [LANES][ROOM];
  longint      buffer_at [LANES][ROOM];
  int          buffer_offset [LANES][ROOM];
  int          head [LANES], tail [LANES];
  longint      last_release [LANES];

  // Reference: every hit the merger must emit, keyed by offset from time_zero, lane and arrival
  typedef struct {
    int          offset;
    int          lane;
    logic [35:0] word;
    longint      shown_at;
  } hit_t;

  hit_t   hits [int];
  longint keys [$];
  int     next_seq = 0;
  int     expected_drops = 0;

  function automatic logic [35:0] sram_word_of(int lane, logic [31:0] hit, tick_t ticks);
    fe_hit_t h;
    h = hit;
    return {5'(lane), h.channel, h.tot, h.fine, ticks[11:0]};
  endfunction

  // Lane entries. Hits go into the reference unless the leaf must drop them.
  task automatic push(int lane, logic [35:0] entry, int offset, inout longint shown_at);
    if (shown_at < last_release[lane]) shown_at = last_release[lane];
    last_release[lane] = shown_at;
    if (tail[lane] == ROOM) $fatal(1, "FAIL tb_merge_tree: lane %0d stimulus too long", lane);
    buffer_entry[lane][tail[lane]] = entry;
    buffer_at[lane][tail[lane]] = shown_at;
    buffer_offset[lane][tail[lane]] = offset;
    tail[lane]++;
  endtask

  task automatic put_hit(int lane, int offset, longint shown_at, bit dropped = 0);
    fe_hit_t h;
    tick_t   t;
    t = time_zero + tick_t'(offset);
    h.channel = 6'($urandom);
    h.tot     = 8'($urandom);
    h.fine    = 5'($urandom);
    h.coarse  = t[12:0];
    if (dropped) expected_drops++;
    else begin
      if (shown_at < last_release[lane]) shown_at = last_release[lane];
      hits[next_seq] = '{offset, lane, sram_word_of(lane, h, t), shown_at};
      keys.push_back((longint'(offset) << 32) | (longint'(lane) << 24) | longint'(next_seq));
    end
    push(lane, {ENTRY_HIT, 2'b00, 32'(h)}, offset, shown_at);
    next_seq++;
  endtask

  task automatic put_marker(int lane, int offset, longint shown_at);
    longint at;
    at = shown_at;
    push(lane, {ENTRY_MARKER, 2'b00, time_zero + tick_t'(offset)}, offset, at);
  endtask

  task automatic put_floor(int lane, int offset, bit late, bit dead, longint shown_at);
    longint at;
    at = shown_at;
    push(lane, {ENTRY_FLOOR, late, dead, time_zero + tick_t'(offset)}, offset, at);
  endtask

  // Buffer read side
  initial begin
    in_valid = '0;
    in_data = '0;
    forever begin
      @(posedge clk);
      for (int l = 0; l < LANES; l++)
        if (in_valid[l] && in_ready[l]) head[l]++;
      #1;
      for (int l = 0; l < LANES; l++) begin
        in_valid[l] = head[l] < tail[l] && buffer_at[l][head[l]] <= cycle;
        in_data[l]  = in_valid[l] ? buffer_entry[l][head[l]] : 36'h0;
      end
    end
  end

  // Effective watermark max(W, F) a leaf can know of at cycle c, from the entries shown by then
  function automatic int lane_watermark(int lane, longint c);
    int mark;
    mark = 0;
    for (int i = 0; i < tail[lane] && buffer_at[lane][i] <= c; i++)
      if (buffer_offset[lane][i] > mark) mark = buffer_offset[lane][i];
    return mark;
  endfunction

  // Output capture and stream rules
  typedef struct {
    logic        is_end;
    tick_t       ticks;
    logic [35:0] word;
    longint      at;
  } item_t;

  item_t  items [$];
  logic   held_valid = 0;
  item_t  held;

  always @(posedge clk) begin
    if (!rst) begin
      if (held_valid && !(out_valid && out_is_end == held.is_end && out_ticks == held.ticks &&
                          (out_is_end || out_word == held.word)))
        fail("output item changed or dropped while out_ready was low");
      if (out_valid && !epoch_valid) fail("item before the epoch started");
      if (out_valid && out_ready) items.push_back('{out_is_end, out_ticks, out_word, cycle});
      held_valid = out_valid && !out_ready;
      held = '{out_is_end, out_ticks, out_word, cycle};
    end
  end

  // Random lane streams, in lane time, with skew, quiet spells, floors and ties
  int skew [LANES];

  task automatic random_lane(int lane, int from, int stop_offset);
    int     offset, w, f, gap, roll, back_at;
    longint shown_at;
    offset = from;
    w = from;
    f = from;
    put_marker(lane, offset, BASE + offset + skew[lane]);
    while (1) begin
      roll = $urandom_range(0, 999);
      // quiet spell wider than sixteen slots, markers only
      if (offset >= 8000 && offset < 20000) gap = $urandom_range(300, 1500);
      else if (roll < 600) gap = $urandom_range(0, 12);
      else if (roll < 990) gap = $urandom_range(0, 60);
      else gap = $urandom_range(2000, 7000);
      offset += gap;
      if (offset >= stop_offset) begin
        // the lane reaches the end of its run with a marker, after cap floors if it was silent
        for (int start = (w / 256 + 1) * 256; start <= stop_offset - 1000; start += 256)
          put_floor(lane, start, 1'b1, 1'b0, BASE + start + 880);
        put_marker(lane, stop_offset - 1, BASE + stop_offset - 1 + skew[lane]);
        break;
      end
      shown_at = BASE + offset + skew[lane] + $urandom_range(0, 3);

      // lanes 3 and 10 fall silent and are closed by floors, lane 3 by the cap, lane 10 as dead
      if (offset >= 24000 && offset < 24100 && (lane == 3 || lane == 10)) begin
        back_at = offset + 1800;
        for (int start = (offset / 256 + 1) * 256; start <= back_at; start += 256) begin
          f = start;
          put_floor(lane, start, lane == 3, lane == 10, BASE + start + (lane == 3 ? 880 : 500));
        end
        // the lane comes back behind its floor, so its W stays below F for a while
        put_marker(lane, back_at - 300, BASE + back_at + skew[lane]);
        w = back_at - 300;
        offset = f + $urandom_range(0, 40);
        continue;
      end

      // a long silence: the lane closes its slots by the cap meanwhile, and its next hit is
      // extended against a W far back, across 8192-tick boundaries
      if (gap >= 2000 && offset - w < 8192) begin
        for (int start = (w / 256 + 1) * 256; start <= offset - 1000; start += 256) begin
          f = start;
          put_floor(lane, start, 1'b1, 1'b0, BASE + start + 880);
        end
        if (offset < 8000 || offset >= 20000) begin
          put_hit(lane, offset, shown_at);
          w = offset;
          continue;
        end
      end

      if (offset < 8000 || offset >= 20000) begin
        if (roll < 700 && offset >= f && offset - w < 8192) begin
          put_hit(lane, offset, shown_at);
          if ($urandom_range(0, 9) == 0) put_hit(lane, offset, shown_at);
          w = offset;
          continue;
        end
      end
      put_marker(lane, offset, shown_at);
      w = offset;
    end
  endtask

  // Return of lane 17: a marker at an old time and hits of slots the merger closed at least
  // three slots ago (dropped and counted), then its current time and hits ahead of every lane
  task automatic lane_returns();
    int    old_offset;
    slot_t closed_offset;
    closed_offset = closed_slot - first_slot - 3;
    old_offset = int'(closed_offset) * 256 + 10;
    put_marker(17, old_offset, cycle);
    for (int k = 0; k < 5; k++) put_hit(17, old_offset + 10 * k, cycle, 1);
    put_marker(17, 26200, cycle);
    random_lane(17, 26200, 40000);
  endtask

  // Steady load: every lane sends a hit every steady_period ticks, lanes staggered, no markers,
  // no skew and no back-pressure. The merge must keep up, so every hit leaves within
  // wait_limit cycles.
  int steady_period = 0;
  // The random run has lanes silent for up to 1500 ticks (quiet spell) or 1256 ticks (after
  // their last cap floor), and 800 ticks of skew, so a hit may be held that long
  int wait_limit = 1500 + 800 + 200;

  task automatic run_steady();
    wait_limit = 200;
    epoch_valid = 1;
    foreach (skew[l]) put_marker(l, 0, BASE);
    for (int offset = 0; offset < 20000; offset++)
      for (int l = 0; l < LANES; l++)
        if ((offset + l * steady_period / LANES) % steady_period == 0) put_hit(l, offset, BASE + offset);
    end_offset = 20224;
    foreach (skew[l]) put_marker(l, end_offset, BASE + 20000);
    wait_until(BASE + 25000);
    check_results();
  endtask

  int  span = 60000;
  int  end_offset;
  int  dense_from, dense_until;
  longint dense_first, dense_last;
  int  dense_items;

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_until(longint c);
    while (cycle < c) @(posedge clk);
  endtask

  initial begin
    logic [31:0] start_value;
    break_one = $test$plusargs("break");
    if (!$value$plusargs("first_slot=%h", start_value)) start_value = 32'h012345;
    first_slot = slot_t'(start_value);
    time_zero = {first_slot, 8'h00};
    foreach (skew[l]) skew[l] = (l == 4 || l == 19) ? 800 : $urandom_range(0, 300);
    foreach (last_release[l]) begin
      last_release[l] = 0;
      head[l] = 0;
      tail[l] = 0;
    end

    repeat (5) @(posedge clk);
    rst = 0;
    if ($value$plusargs("steady=%d", steady_period)) run_steady();

    // Entries wait in the buffers before the epoch starts, and nothing may leave
    for (int l = 0; l < LANES; l++) if (l != 0 && l != 3 && l != 7) put_marker(l, 100, 20);
    put_marker(0, 50, 20);
    put_marker(7, 60, 20);
    put_marker(3, 0, 20);
    put_hit(3, 60, 20);
    wait_until(120);
    epoch_valid = 1;

    // Lane 0 is empty at W = 50 and lane 3 holds a hit at 60: the merge must hold
    wait_until(400);
    if (items.size() != 0) fail($sformatf("%0d items left while lane 0 held the merge at 50", items.size()));
    // W = 60 on the lower lane still holds a hit at 60 of a higher lane
    put_marker(0, 60, cycle);
    wait_until(600);
    if (items.size() != 0) fail("hit at 60 of lane 3 left while lane 0 was at W = 60");
    // W = 61 lets it pass, and lane 7 at W = 60 above it must not hold it
    put_marker(0, 61, cycle);
    wait_until(700);
    if (items.size() != 1) fail($sformatf("%0d items after lane 0 moved past 60, want the one hit", items.size()));

    // Ties on one time across lanes and sides, several per lane
    foreach (skew[l]) put_marker(l, 100, cycle);
    for (int l = 0; l < LANES; l++)
      if (l % 3 == 0) for (int k = 0; k <= l % 4; k++) put_hit(l, 200, cycle + 20 + (LANES - l));
    foreach (skew[l]) put_marker(l, 400, cycle + 40);

    // Random streams. Lane 5 goes absent for good, lane 17 goes away and comes back.
    for (int l = 0; l < LANES; l++) begin
      if (l == 5) random_lane(l, 400, 30000 - skew[l] - 8);
      else if (l == 17) random_lane(l, 400, 22000 - skew[l] - 8);
      else random_lane(l, 400, 40000);
    end

    // Back-pressure from the page writer in random spells until the dense run, and the absent lanes
    fork
      begin
        while (cycle < BASE + 41400) begin
          out_ready <= ($urandom_range(0, 99) < 80);
          @(posedge clk);
        end
        out_ready <= 1;
      end
      begin
        wait_until(BASE + 22000);
        absent[17] = 1;
        wait_until(BASE + 26000);
        absent[17] = 0;
        lane_returns();
        wait_until(BASE + 30000);
        absent[5] = 1;
      end
    join_none

    // With lane 5 absent and drained, the merge must follow the other lanes alone. We take the
    // lowest watermark they showed 300 cycles ago, which leaves the tree time to pass it on.
    for (longint check_at = BASE + 33000; check_at <= BASE + 39000; check_at += 2000) begin
      int    lowest;
      slot_t closed_offset;
      wait_until(check_at);
      lowest = 1 << 30;
      for (int l = 0; l < LANES; l++)
        if (l != 5 && lane_watermark(l, check_at - 300) < lowest) lowest = lane_watermark(l, check_at - 300);
      closed_offset = closed_slot - first_slot;
      if (int'(closed_offset) < lowest / 256 - 1)
        fail($sformatf("merge held back with lane 5 absent: closed slot +%0d, other lanes at +%0d",
                       closed_slot - first_slot, lowest));
    end

    wait_until(BASE + 40500);
    // Dense run with every hit in the buffers at once, for the rate at the root
    dense_from = 42000;
    dense_until = 42400;
    for (int l = 0; l < LANES; l++) begin
      if (l == 5) continue;
      put_marker(l, 40000, BASE + 41000);
      for (int k = 0; k < 120; k++) put_hit(l, dense_from + k * 3 + (l % 3), BASE + 41500);
      put_marker(l, dense_until, BASE + 41500);
    end
    end_offset = ((span + 255) / 256) * 256;


    wait_until(BASE + 52000);

    // Hold the output for a long spell, so the subtree FIFOs fill, then drain everything
    for (int l = 0; l < LANES; l++) begin
      if (l == 5) continue;
      for (int k = 0; k < 150; k++) put_hit(l, 50000 + k * 2, cycle + 10);
      put_marker(l, end_offset, cycle + 10);
    end
    out_ready <= 0;
    wait_cycles(4000);
    out_ready <= 1;
    wait_cycles(20000);

    check_results();
  end

  // Compare the captured stream with the sorted reference
  task automatic check_results();
    item_t want [$];
    int    next_end, last_end, index, mismatches, hit_count, level_low, late_hits;
    longint worst_wait;
    keys.sort();
    next_end = 0;
    foreach (keys[k]) begin
      hit_t h;
      h = hits[int'(keys[k] & 64'hFFFFFF)];
      while ((next_end + 1) * 256 <= h.offset) begin
        want.push_back('{1'b1, time_zero + tick_t'((next_end + 1) * 256), 36'h0, 0});
        next_end++;
      end
      want.push_back('{1'b0, time_zero + tick_t'(h.offset), h.word, h.shown_at});
    end
    last_end = end_offset / 256;
    while (next_end < last_end) begin
      want.push_back('{1'b1, time_zero + tick_t'((next_end + 1) * 256), 36'h0, 0});
      next_end++;
    end

    // +break swaps the first two tied hits of different lanes in the reference, or, in a run
    // without ties, alters the first hit
    if (break_one) begin
      int tie;
      tie = -1;
      for (int i = 0; i + 1 < want.size() && tie < 0; i++)
        if (!want[i].is_end && !want[i + 1].is_end && want[i].ticks == want[i + 1].ticks &&
            want[i].word[35:31] != want[i + 1].word[35:31]) tie = i;
      if (tie >= 0) begin
        item_t swap;
        swap = want[tie];
        want[tie] = want[tie + 1];
        want[tie + 1] = swap;
      end else want[0].word[0] = !want[0].word[0];
    end

    mismatches = 0;
    worst_wait = 0;
    late_hits = 0;
    for (index = 0; index < want.size() && index < items.size(); index++) begin
      // a hit of the random run must leave within the longest legal hold
      if (!want[index].is_end && want[index].ticks - time_zero >= 400 && want[index].ticks - time_zero < 40000) begin
        if (items[index].at - want[index].at > worst_wait) worst_wait = items[index].at - want[index].at;
        if (items[index].at - want[index].at > wait_limit) begin
          late_hits++;
          if (late_hits <= 3 || late_hits % 200 == 0)
            fail($sformatf("hit at +%0d of lane %0d left %0d cycles after it was in its buffer",
                           want[index].ticks - time_zero, want[index].word[35:31], items[index].at - want[index].at));
        end
      end
      if (items[index].is_end !== want[index].is_end || items[index].ticks !== want[index].ticks ||
          (!want[index].is_end && items[index].word !== want[index].word)) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("item %0d: got %s ticks +%0d word %h, want %s ticks +%0d word %h", index,
                         items[index].is_end ? "end" : "hit", items[index].ticks - time_zero, items[index].word,
                         want[index].is_end ? "end" : "hit", want[index].ticks - time_zero, want[index].word));
      end
    end
    if (items.size() != want.size())
      fail($sformatf("%0d items out, %0d expected", items.size(), want.size()));
    if (mismatches > 0) fail($sformatf("%0d items out of place or wrong", mismatches));
    if (late_hits > 0)
      fail($sformatf("%0d hits waited more than %0d cycles, the longest %0d", late_hits, wait_limit, worst_wait));

    if (leaf_drops != expected_drops) fail($sformatf("leaf_drops %0d, want %0d", leaf_drops, expected_drops));
    if (closed_slot !== first_slot + slot_t'(last_end - 1))
      fail($sformatf("closed_slot %h, want %h", closed_slot, first_slot + slot_t'(last_end - 1)));

    // all lanes but lane 5 hold 150 hits each while the output is held, and the left subtree
    // FIFO takes those of its LANES / 2 - 1 lanes
    level_low = (LANES / 2 - 1) * 150 - 32;
    if (steady_period == 0 && (subtree_max_level < level_low || subtree_max_level > 8192))
      fail($sformatf("subtree_max_level %0d, want at least %0d", subtree_max_level, level_low));

    hit_count = 0;
    foreach (want[i]) if (!want[i].is_end) hit_count++;

    // rate at the root over the dense run
    dense_first = -1;
    dense_items = 0;
    foreach (items[i])
      if (!items[i].is_end && items[i].ticks - time_zero >= dense_from && items[i].ticks - time_zero < dense_until) begin
        if (dense_first < 0) dense_first = items[i].at;
        dense_last = items[i].at;
        dense_items++;
      end
    if (steady_period > 0) ;
    else if (dense_items != (LANES - 1) * 120)
      fail($sformatf("dense run gave %0d hits, want %0d", dense_items, (LANES - 1) * 120));
    else if (dense_last - dense_first + 1 > dense_items * 105 / 100 + 20)
      fail($sformatf("dense run took %0d cycles for %0d hits", dense_last - dense_first + 1, dense_items));

    if (errors == 0)
      $display("PASS tb_merge_tree: first slot %h, %0d hits and %0d end items in order, %0d leaf drops, longest wait %0d cycles, dense run %0d hits in %0d cycles, subtree level %0d",
               first_slot, hit_count, want.size() - hit_count, leaf_drops, worst_wait, dense_items,
               dense_last - dense_first + 1, subtree_max_level);
    else $fatal(1, "FAIL tb_merge_tree: %0d errors", errors);
    $finish;
  endtask

  initial begin
    #(13ms);
    $fatal(1, "FAIL tb_merge_tree: time-out");
  end
endmodule
