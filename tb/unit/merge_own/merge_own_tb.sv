// Debug testbench for the slot merger and the page writer, with random lane streams
module merge_own_tb
  import daq_pkg::*;
#(
  parameter int LANES = 24
);
  localparam int MAX_ENTRIES = 4096;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // Settings
  int    seed = 1;
  int    hits_per_lane = 600;
  int    absent_lane = -1;
  int    absent_hold = 3000;
  int    max_gap = 12;
  int    sram_ready_pct = 90;
  int    grant_pct = 50;
  bit    tail_absent = 0;
  bit    fast = 0;
  string fault = "none";
  slot_t first_slot = 24'h012340;

  // Stimulus
  logic [35:0] entries [LANES][MAX_ENTRIES];
  tick_t       entry_time [LANES][MAX_ENTRIES];
  int          entry_count [LANES];
  int          hit_lane_count [LANES];
  tick_t       hit_time [LANES][MAX_ENTRIES];
  logic [35:0] hit_entry [LANES][MAX_ENTRIES];
  int          absent_split;
  int          absent_hit_split;
  tick_t       end_time;
  tick_t       lane_end [LANES];

  function automatic tick_t slot_start(slot_t s);
    return {s, 8'h00};
  endfunction

  // Lane streams as a lane receiver would write them: hits in non-decreasing time,
  // markers that move W, and now and then a floor pushed past W by the cap.
  task automatic build_streams();
    tick_t t, w;
    int    n, h, kind;
    for (int l = 0; l < LANES; l++) begin
      t = slot_start(first_slot) + tick_t'($urandom_range(0, 40));
      w = slot_start(first_slot);
      n = 0;
      h = 0;
      while (h < hits_per_lane && n < MAX_ENTRIES - 4) begin
        kind = $urandom_range(0, 99);
        if (l == 7 && kind < 8) kind = 99;
        if (kind < 75) begin
          t = t + tick_t'($urandom_range(0, (l % 3 == 0) ? 3 : 30));
          entries[l][n] = {2'd0, 2'b00, 6'($urandom), 8'($urandom), 5'($urandom), t[12:0]};
          entry_time[l][n] = t;
          hit_time[l][h] = t;
          hit_entry[l][h] = entries[l][n];
          w = t;
          h++;
          n++;
        end else if (kind < 97) begin
          t = t + tick_t'($urandom_range(0, 200));
          entries[l][n] = {2'd1, 2'b00, t};
          entry_time[l][n] = t;
          w = t;
          n++;
        end else begin
          t = slot_start(t[31:8] + 24'd1);
          entries[l][n] = {2'd2, 2'b10, t};
          entry_time[l][n] = t;
          n++;
          t = t + tick_t'($urandom_range(0, 100));
        end
        // The absent lane comes back with a marker at its own time, which may lie behind the merger
        if (l == absent_lane && h == hits_per_lane / 3 && absent_split < 0) begin
          absent_split = n;
          absent_hit_split = h;
          entries[l][n] = {2'd1, 2'b00, t};
          entry_time[l][n] = t;
          n++;
        end
      end
      entry_count[l] = n;
      hit_lane_count[l] = h;
      lane_end[l] = t;
    end
    end_time = 32'd0;
    for (int l = 0; l < LANES; l++) begin
      if (l == 0 || time_before(end_time, lane_end[l])) end_time = lane_end[l];
    end
    end_time = end_time + 32'd600;
    for (int l = 0; l < LANES; l++) begin
      entries[l][entry_count[l]] = {2'd1, 2'b00, end_time};
      entry_time[l][entry_count[l]] = end_time;
      entry_count[l]++;
    end
  endtask

  // DUT
  logic                   epoch_valid = 1'b0;
  tick_t                  board_time;
  logic [LANES-1:0]       in_valid, in_ready, absent, drained;
  logic [LANES-1:0][35:0] in_data;
  logic                   merge_valid, merge_ready, merge_is_end;
  tick_t                  merge_ticks;
  sram_word_t             merge_word;
  slot_t                  closed_slot;
  logic [31:0]            leaf_drops;
  logic [13:0]            subtree_max_level;

  merge_tree #(.LANES(LANES)) dut (.clear_counters(1'b0), .restart(1'b0), .jump(1'b0), 
    .clk, .rst, .epoch_valid, .first_slot, .board_time,
    .in_valid, .in_ready, .in_data, .absent,
    .out_valid (merge_valid), .out_ready (merge_ready), .out_is_end (merge_is_end),
    .out_ticks (merge_ticks), .out_word (merge_word),
    .closed_slot, .leaf_drops, .subtree_max_level, .drained
  );

  logic        alloc_req, alloc_grant;
  logic [12:0] alloc_page;
  logic        slot_wr_valid, slot_wr_ready;
  slot_t       slot_wr_slot;
  logic [20:0] slot_wr_addr;
  logic        sram_wr_valid, sram_wr_ready;
  logic [20:0] sram_wr_addr;
  logic [35:0] sram_wr_data;
  logic        closed_valid;
  slot_t       writer_closed_slot;
  logic [31:0] closed_count, write_count, stall_cycles;

  page_writer writer (
    .clk, .rst, .restart (1'b0),
    .in_valid (merge_valid), .in_ready (merge_ready), .in_is_end (merge_is_end),
    .in_ticks (merge_ticks), .in_word (merge_word),
    .alloc_req, .alloc_grant, .alloc_page,
    .slot_wr_valid, .slot_wr_ready, .slot_wr_slot, .slot_wr_addr,
    .sram_wr_valid, .sram_wr_ready, .sram_wr_addr, .sram_wr_data,
    .closed_valid, .closed_slot (writer_closed_slot), .closed_count,
    .write_count, .stall_cycles
  );

  // Lane drivers
  int    pointer [LANES];
  int    gap [LANES];
  int    absent_timer;
  longint cycle;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      in_valid[l] = epoch_valid && gap[l] == 0 && pointer[l] < entry_count[l]
                    && !(l == absent_lane && absent[l]);
      in_data[l]  = entries[l][pointer[l] < MAX_ENTRIES ? pointer[l] : 0];
    end
  end

  // Board time runs at the pace of the most advanced lane, and creeps on once every lane is done
  tick_t board_next;
  always_comb begin
    board_next = board_time + tick_t'(cycle % 4 == 0);
    for (int l = 0; l < LANES; l++) begin
      if (in_valid[l] && in_ready[l] && time_before(board_next, entry_time[l][pointer[l]]))
        board_next = entry_time[l][pointer[l]];
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    board_time <= rst ? slot_start(first_slot) : board_next;
    for (int l = 0; l < LANES; l++) begin
      if (in_valid[l] && in_ready[l]) begin
        pointer[l] <= pointer[l] + 1;
        gap[l] <= fast ? 0 : $urandom_range(0, (l % 4 == 1) ? 4 * max_gap : max_gap);
      end else if (gap[l] > 0) begin
        gap[l] <= gap[l] - 1;
      end
    end
    if (absent_lane >= 0) begin
      if (!absent[absent_lane] && absent_timer == 0 && pointer[absent_lane] == absent_split) begin
        absent[absent_lane] <= 1'b1;
      end else if (absent[absent_lane] && drained[absent_lane]) begin
        absent_timer <= absent_timer + 1;
        if (absent_timer == absent_hold) absent[absent_lane] <= 1'b0;
      end
    end
    if (tail_absent) begin
      for (int l = 0; l < LANES; l++) begin
        if (pointer[l] == entry_count[l]) absent[l] <= 1'b1;
      end
    end
  end

  // Page table stand-in
  logic [12:0] next_grant;
  always @(posedge clk) begin
    alloc_grant   <= 1'b0;
    slot_wr_ready <= $urandom_range(0, 99) < 70;
    sram_wr_ready <= $urandom_range(0, 99) < sram_ready_pct;
    if (alloc_req && !alloc_grant && $urandom_range(0, 99) < grant_pct) begin
      alloc_grant <= 1'b1;
      alloc_page  <= next_grant;
      next_grant  <= next_grant + 13'd1;
    end
  end

  // Checks on the merged stream
  int    errors;
  int    filed [LANES];
  int    hits_out, ends_out, dropped_seen;
  longint first_hit_cycle, last_hit_cycle;
  int    seen_index;
  logic  have_last;
  logic  resumed;
  tick_t last_ticks;
  int    last_lane;
  slot_t open_slot;
  tick_t held_ticks;
  sram_word_t held_word;
  logic  holding;
  logic [12:0] granted [$];
  int    count_at_end [slot_t];

  task automatic error(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic check_hit(tick_t ticks, sram_word_t word);
    int l;
    l = int'(word.lane);
    seen_index++;
    if (ticks[11:0] != word.coarse) error($sformatf("hit time %08x disagrees with its word", ticks));
    if (ticks[31:8] != open_slot) error($sformatf("hit at %08x outside open slot %06x", ticks, open_slot));
    if (have_last && (time_before(ticks, last_ticks) || (ticks == last_ticks && l < last_lane)))
      error($sformatf("order: lane %0d at %08x after lane %0d at %08x", l, ticks, last_lane, last_ticks));
    have_last  = 1'b1;
    last_ticks = ticks;
    last_lane  = l;
    if (l >= LANES) begin
      error($sformatf("hit from lane %0d", l));
      return;
    end
    // A lane that was absent may lose hits to the drop rule, only ever before its next filed one
    while (l == absent_lane && !resumed && filed[l] >= absent_hit_split && filed[l] < hit_lane_count[l]
           && hit_time[l][filed[l]] != ticks) begin
      filed[l]++;
      dropped_seen++;
    end
    if (l == absent_lane && filed[l] >= absent_hit_split) resumed = 1'b1;
    if (filed[l] >= hit_lane_count[l]) begin
      error($sformatf("ghost hit lane %0d at %08x", l, ticks));
    end else if (hit_time[l][filed[l]] != ticks || hit_entry[l][filed[l]][31:13] != {word.channel, word.tot, word.fine}) begin
      error($sformatf("lane %0d hit %0d: got %08x, expected %08x", l, filed[l], ticks, hit_time[l][filed[l]]));
      filed[l]++;
    end else begin
      filed[l]++;
    end
    hits_out++;
    if (hits_out == 1) first_hit_cycle = cycle;
    last_hit_cycle = cycle;
  endtask

  always @(posedge clk) begin
    if (!rst && merge_valid && merge_ready) begin
      if (merge_is_end) begin
        if (holding && fault == "swap") begin
          check_hit(held_ticks, held_word);
          holding = 1'b0;
        end
        if (merge_ticks != slot_start(open_slot + 24'd1)) error($sformatf("end item %08x for open slot %06x", merge_ticks, open_slot));
        count_at_end[open_slot] = hits_out;
        open_slot = open_slot + 24'd1;
        ends_out++;
      end else if (fault == "drop" && seen_index == 500) begin
        seen_index++;
      end else if (fault == "swap" && seen_index == 500 && !holding) begin
        held_ticks = merge_ticks;
        held_word  = merge_word;
        holding    = 1'b1;
        seen_index++;
      end else begin
        check_hit(merge_ticks, merge_word);
        if (holding) begin
          check_hit(held_ticks, held_word);
          holding = 1'b0;
        end
        if (fault == "ghost" && seen_index == 500) check_hit(merge_ticks, merge_word);
      end
    end
  end

  // Checks on the page writer
  int    writes_seen;
  slot_t slot_expected;
  logic  first_entry_seen;

  function automatic logic [20:0] address_of(int index);
    if (index / 256 >= granted.size()) return 21'h1FFFFF;
    return {granted[index / 256], 8'(index % 256)};
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      if (alloc_req && alloc_grant) granted.push_back(alloc_page);
      if (sram_wr_valid && sram_wr_ready) begin
        if (sram_wr_addr != address_of(writes_seen))
          error($sformatf("write %0d at %06x, expected %06x", writes_seen, sram_wr_addr, address_of(writes_seen)));
        writes_seen++;
      end
      if (slot_wr_valid && slot_wr_ready) begin
        if (!first_entry_seen) begin
          if (slot_wr_slot != first_slot || slot_wr_addr != address_of(0))
            error($sformatf("first slot entry %06x at %06x", slot_wr_slot, slot_wr_addr));
          first_entry_seen = 1'b1;
          slot_expected = first_slot + 24'd1;
        end else begin
          if (slot_wr_slot != slot_expected) error($sformatf("slot entry %06x, expected %06x", slot_wr_slot, slot_expected));
          else if (!count_at_end.exists(slot_wr_slot - 24'd1)) error($sformatf("slot entry %06x before its end item", slot_wr_slot));
          else if (slot_wr_addr != address_of(count_at_end[slot_wr_slot - 24'd1]))
            error($sformatf("slot %06x entry %06x, expected %06x", slot_wr_slot, slot_wr_addr,
                            address_of(count_at_end[slot_wr_slot - 24'd1])));
          slot_expected = slot_expected + 24'd1;
        end
      end
      if (closed_valid) begin
        if (!count_at_end.exists(writer_closed_slot)) error($sformatf("closed %06x never ended", writer_closed_slot));
        else if (closed_count != 32'(count_at_end[writer_closed_slot]))
          error($sformatf("closed %06x with count %0d, expected %0d", writer_closed_slot, closed_count, count_at_end[writer_closed_slot]));
      end
    end
  end

  // Run
  int total_hits, expected_ends, idle;
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("hits=%d", hits_per_lane));
    void'($value$plusargs("absent_lane=%d", absent_lane));
    void'($value$plusargs("max_gap=%d", max_gap));
    void'($value$plusargs("sram_ready=%d", sram_ready_pct));
    void'($value$plusargs("grant=%d", grant_pct));
    void'($value$plusargs("first_slot=%h", first_slot));
    void'($value$plusargs("fault=%s", fault));
    tail_absent = $test$plusargs("tail_absent");
    fast = $test$plusargs("fast");
    void'($urandom(seed));
    absent_split = -1;
    absent_hit_split = 0;
    build_streams();
    if (absent_lane >= 0 && absent_split < 0) $fatal(1, "absent lane %0d never reached its split", absent_lane);

    for (int l = 0; l < LANES; l++) begin
      pointer[l] = 0;
      gap[l] = 0;
      filed[l] = 0;
    end
    absent = '0;
    absent_timer = 0;
    cycle = 0;
    next_grant = 13'd8000;
    open_slot = first_slot;
    resumed = 1'b0;
    total_hits = 0;
    for (int l = 0; l < LANES; l++) total_hits += hit_lane_count[l];
    expected_ends = int'(24'(end_time[31:8] - first_slot));

    repeat (8) @(posedge clk);
    rst = 1'b0;
    repeat (4) @(posedge clk);
    epoch_valid = 1'b1;

    idle = 0;
    while ((idle < 4000 || tail_absent) && cycle < 64'd3_000_000) begin
      @(posedge clk);
      if (merge_valid || sram_wr_valid) idle = 0;
      else idle++;
      if (tail_absent && ends_out >= expected_ends + 20) break;
    end

    if (fault == "none") begin
      for (int l = 0; l < LANES; l++) begin
        if (l != absent_lane && filed[l] != hit_lane_count[l])
          error($sformatf("lane %0d filed %0d of %0d hits", l, filed[l], hit_lane_count[l]));
      end
    end
    if (absent_lane >= 0) begin
      dropped_seen += hit_lane_count[absent_lane] - filed[absent_lane];
    end
    if (32'(dropped_seen) != leaf_drops) error($sformatf("%0d hits missing, leaf drops %0d", dropped_seen, leaf_drops));
    if (tail_absent ? ends_out < expected_ends + 20 : ends_out != expected_ends)
      error($sformatf("%0d end items, expected %0d", ends_out, expected_ends));
    if (writes_seen != hits_out) error($sformatf("%0d SRAM writes for %0d hits", writes_seen, hits_out));

    $display("merge_own seed %0d: %0d hits in, %0d filed, %0d dropped, %0d end items, %0d cycles",
             seed, total_hits, hits_out, leaf_drops, ends_out, cycle);
    if (hits_out > 1)
      $display("merge_own: %0.3f hits per cycle between the first and the last hit",
               real'(hits_out - 1) / real'(last_hit_cycle - first_hit_cycle));
    $display("merge_own: subtree max level %0d, writer stalls %0d, pages %0d", subtree_max_level, stall_cycles, granted.size());
    if (errors != 0) $fatal(1, "merge_own: %0d errors", errors);
    $display("merge_own: PASS");
    $finish;
  end
endmodule
