`timescale 1ps/1ps
// Debug bench for lane_rx: link-up, hits and markers, time errors, cap, dead, error burst
module tb_lane_rx;
  import daq_pkg::*;

  localparam int LANE     = 5;
  localparam int BIT_PS   = 3125;
  localparam int TICK_PS  = 25000;

  int unsigned seed;
  int          errors = 0;
  int          lag;           // front-end time behind board time, in ticks
  logic        stall_summaries, full_buffer;

  // Clocks, edge160 through ECLKSYNCB and word80 from CLKDIVF
  logic clk160 = 0, sys40 = 0, edge_clk, word_clk, word_rst;

  always #3125 clk160 = ~clk160;
  initial begin
    #1700;
    forever #12500 sys40 = ~sys40;
  end

  ECLKSYNCB u_eclk (.ECLKI(clk160), .STOP(1'b0), .ECLKO(edge_clk));
  CLKDIVF #(.DIV("2.0")) u_div (.CLKI(edge_clk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(word_clk));

  // Board time in sys40, copied into word80
  logic [31:0] sys_tick = 32'h0123_4000;
  logic [31:0] offset   = 32'd0;
  logic [31:0] board_time;
  logic [15:0] free_tick;
  logic        board_valid;
  lane_cfg_t   cfg;

  always @(posedge sys40) sys_tick <= sys_tick + 1;

  always @(posedge word_clk) begin
    board_time <= sys_tick + offset;
    free_tick  <= sys_tick[15:0];
  end

  // Front-end transmitter, one 8b/10b symbol every ten bit periods
  logic [8:0] tx_queue [$];
  int         corrupt_symbols = 0;
  logic       pad = 0;
  logic [7:0] enc_data;
  logic       enc_k, enc_rd, enc_rd_next;
  logic [9:0] enc_code;
  int         phase_ps;

  enc8b10b u_enc (.data(enc_data), .is_k(enc_k), .rd_in(enc_rd), .code(enc_code), .rd_out(enc_rd_next));

  initial begin
    logic [9:0] code;
    logic [8:0] symbol;
    enc_rd = 0;
    wait (phase_ps > 0);
    #(phase_ps);
    forever begin
      symbol = (tx_queue.size() != 0) ? tx_queue.pop_front() : {1'b1, K28_5};
      enc_k = symbol[8];
      enc_data = symbol[7:0];
      #1;
      code = enc_code;
      enc_rd = enc_rd_next;
      if (corrupt_symbols > 0) begin
        code = code ^ (10'b1 << $urandom_range(0, 9));
        corrupt_symbols--;
      end
      for (int i = 0; i < 10; i++) begin
        pad = code[i];
        #(i == 0 ? BIT_PS - 1 : BIT_PS);
      end
    end
  end

  task automatic send_word(input logic [31:0] w);
    for (int i = 3; i >= 0; i--) tx_queue.push_back({1'b0, w[8*i +: 8]});
  endtask

  // Device under test
  logic          bb_wr_en, bb_full;
  logic [35:0]   bb_wr_data;
  logic          sum_valid, sum_ready, sync_valid, sync_ready;
  slot_summary_t sum;
  logic [31:0]   sync_marker;
  logic [15:0]   sync_tick;
  logic          aligned, dead, synced;

  // Counters through a one-lane bridge from a core clock
  logic        core_clk = 0, stat_req = 0, stat_rsp, stat_take, stat_clear;
  logic [3:0]  stat_index, stat_req_index = '0;
  logic [1:0]  stat_tag = '0, stat_rsp_tag;
  logic [31:0] stat_value;
  logic [7:0]  stat_count, stat_counts [1];

  always #6300 core_clk = ~core_clk;
  assign stat_counts[0] = stat_count;

  lane_stat_bridge #(.LANES(1), .LANE_MASK(32'd1 << LANE), .LANE_DELAY(1)) u_bridge (
    .core_clk, .core_rst(word_rst), .req_valid(stat_req), .req_lane(5'(LANE)), .req_index(stat_req_index),
    .req_tag(stat_tag), .req_busy(), .rsp_valid(stat_rsp), .rsp_value(stat_value), .rsp_tag(stat_rsp_tag),
    .clear(1'b0), .word_clk, .word_rst, .stat_index, .stat_take(stat_take), .stat_clear, .stat_count(stat_counts));

  // The netlist run uses a lane_rx synthesized with LANE set to 5
`ifdef NETLIST
  lane_rx dut (
`else
  lane_rx #(.LANE(LANE)) dut (
`endif
    .edge_clk, .word_clk, .word_rst, .pad,
    .board_time, .free_tick, .board_valid, .cfg,
    .bb_wr_en, .bb_wr_data, .bb_full, .bb_resetting(1'b0),
    .sum_valid, .sum_ready, .sum,
    .sync_valid, .sync_ready, .sync_marker, .sync_tick,
    .stat_index, .stat_take, .counter_clear(stat_clear), .stat_count,
    .aligned, .dead, .synced
  );

`ifdef TRACE_OUTPUT
  always @(posedge word_clk) begin
    if (sum_valid && sum_ready) $display("%0t summary slot %h count %0d late %0d dead %0d", $time, sum.slot, sum.count, sum.late, sum.dead);
    if (bb_wr_en) $display("%0t entry %h", $time, bb_wr_data);
    if (dut.late_drop) $display("%0t late drop, candidate %h, open slot %h, board %h", $time, dut.candidate, dut.open_slot, board_time);
  end
`endif

`ifdef TRACE_SCAN
  always @(posedge word_clk)
    if (dut.u_phy.phase == dut.u_phy.NEXT)
      $display("%0t scan point tap %0d bad %0d", $time, dut.u_phy.tap, dut.u_phy.point_bad);
`endif

  // Expected entries and per-slot tallies
  lane_entry_t expected [$];
  logic        line_noisy = 0;   // corrupted symbols can form words that pass the window
  int          slot_hits [int];
  longint      slot_tot [int];
  int          entries_seen = 0, floors_late = 0, floors_dead = 0;
  int          sums_seen = 0, sums_late = 0, sums_dead = 0, syncs_seen = 0;
  slot_t       last_sum_slot;
  logic        have_sum = 0;
  int          tally_hits = 0, tally_markers = 0, tally_time_err = 0, tally_late = 0, tally_overflow = 0;

  // Optional back-pressure: summaries taken half the time, the buffer full one cycle in twenty
  always @(negedge word_clk) begin
    if (stall_summaries) sum_ready = ($urandom_range(0, 1) == 0);
    if (full_buffer) bb_full = ($urandom_range(0, 19) == 0);
  end

  always @(posedge word_clk) begin
    if (dut.entry_write && bb_full) begin
      lane_entry_t e;
      e = dut.entry;
      tally_overflow++;
      if (e.kind != ENTRY_FLOOR && !line_noisy && expected.size() != 0) begin
        lane_entry_t x;
        x = expected.pop_front();
        if (x !== e) begin $display("FAIL dropped entry %h, expected %h", e, x); errors++; end
        // A dropped hit is not filed, so it leaves the slot sums and the hit count
        if (e.kind == ENTRY_HIT) begin
          int s;
          s = int'(dut.candidate[31:8]);
          slot_hits[s]--;
          slot_tot[s] -= e.payload[25:18];
          tally_hits--;
        end
      end
    end
    // A word that arrives while one waits and one is worked on is lost, and is the second expected
    if (dut.word_lost) begin
      tally_overflow++;
      if (!line_noisy && expected.size() > 1) begin
        if (expected[1].payload !== dut.word_data) begin
          $display("FAIL lost word %h, expected %h", dut.word_data, expected[1].payload); errors++;
        end
        expected.delete(1);
      end
    end
    if (bb_wr_en && !bb_full) begin
      lane_entry_t e;
      e = bb_wr_data;
      entries_seen++;
      if (e.kind == ENTRY_FLOOR) begin
        if (e.late) floors_late++;
        if (e.dead) floors_dead++;
        if (e.payload[7:0] != 0) begin $display("FAIL floor payload %h", e.payload); errors++; end
      end else if (line_noisy) begin
        // Words built from corrupted symbols, or from a lane still catching up, are not checked
      end else if (expected.size() == 0) begin
        $display("FAIL unexpected entry %h", e); errors++;
      end else begin
        lane_entry_t x;
        x = expected.pop_front();
        if (x !== e) begin $display("FAIL entry %h, expected %h", e, x); errors++; end
      end
    end
    if (sum_valid && sum_ready) begin
      int s;
      sums_seen++;
      s = int'(sum.slot);
      if (sum.lane != LANE) begin $display("FAIL summary lane %0d", sum.lane); errors++; end
      if (have_sum && sum.slot != last_sum_slot + 1) begin
        $display("FAIL summary slot %h after %h", sum.slot, last_sum_slot); errors++;
      end
      if (!line_noisy && sum.count != (slot_hits.exists(s) ? slot_hits[s] : 0) ||
          !line_noisy && sum.tot_sum != 20'(slot_tot.exists(s) ? slot_tot[s] : 0)) begin
        $display("FAIL summary of slot %h: count %0d tot %0d, expected %0d %0d at %0t", sum.slot, sum.count, sum.tot_sum,
                 slot_hits.exists(s) ? slot_hits[s] : 0, slot_tot.exists(s) ? slot_tot[s] : 0, $time); errors++;
      end
      if (sum.late) sums_late++;
      if (sum.dead) sums_dead++;
      last_sum_slot = sum.slot;
      have_sum = 1;
    end
    if (sync_valid && sync_ready) syncs_seen++;
  end

  // Traffic helpers, front-end time follows board time with a small lag
  function automatic logic [31:0] fe_time(input int lag);
    return board_time - 32'(lag);
  endfunction

  task automatic hit_at(input logic [31:0] t, input logic keep);
    fe_hit_t h;
    h.channel = 6'($urandom);
    h.tot     = 8'($urandom);
    h.fine    = 5'($urandom);
    h.coarse  = t[12:0];
    send_word(h);
    if (keep) begin
      expected.push_back('{kind: ENTRY_HIT, late: 1'b0, dead: 1'b0, payload: h});
      slot_hits[int'(t[31:8])] = (slot_hits.exists(int'(t[31:8])) ? slot_hits[int'(t[31:8])] : 0) + 1;
      slot_tot[int'(t[31:8])]  = (slot_tot.exists(int'(t[31:8])) ? slot_tot[int'(t[31:8])] : 0) + h.tot;
      tally_hits++;
    end
  endtask

  task automatic marker_at(input logic [31:0] t, input logic keep);
    tx_queue.push_back({1'b1, K28_1});
    send_word(t);
    if (keep) begin
      expected.push_back('{kind: ENTRY_MARKER, late: 1'b0, dead: 1'b0, payload: t});
      tally_markers++;
    end
  endtask

  task automatic wait_ticks(input int n);
    repeat (n) @(posedge sys40);
  endtask

  task automatic wait_queue;
    while (tx_queue.size() != 0) @(posedge word_clk);
    wait_ticks(4);
  endtask

  // Steady traffic for a number of ticks: hits at a random rate, a marker every 40 ticks
  logic [31:0] hits_from = 0;

  task automatic traffic(input int ticks, input int lag);
    logic [31:0] last;
    last = fe_time(lag);
    for (int n = 0; n < ticks; n++) begin
      logic [31:0] now;
      now = fe_time(lag);
      if (time_before(last, now)) last = now;
      if (n % 40 == 0) marker_at(last, 1);
      else if ($urandom_range(0, 7) == 0 && !time_before(last, hits_from)) hit_at(last, 1);
      wait_ticks(1);
    end
  endtask

  // Markers only until the lane has a watermark, then hits may start one slot later.
  // Until then the lane is dead and closes every slot that board time passes.
  task automatic sync_up(input int lag);
    logic [31:0] last;
    last = fe_time(lag);
    while (!synced) begin
      if (time_before(last, fe_time(lag))) last = fe_time(lag);
      marker_at(last, 1);
      wait_ticks(40);
    end
    hits_from = {slot_t'(board_time >> 8) + 24'd1, 8'h00};
  endtask

  task automatic read_counter(input lane_counter_t c, output logic [31:0] v);
    @(negedge core_clk);
    stat_req = 1;
    stat_req_index = c;
    stat_tag = stat_tag + 1'b1;
    @(negedge core_clk);
    stat_req = 0;
    while (!(stat_rsp && stat_rsp_tag == stat_tag)) @(negedge core_clk);
    v = stat_value;
  endtask

  task automatic check_counter(input lane_counter_t c, input int want, input string name);
    logic [31:0] v;
    repeat (40) @(posedge word_clk);
    read_counter(c, v);
    $display("counter %-10s %0d (expected %0d)", name, v, want);
    if (v != 32'(want)) errors++;
  endtask

  initial begin
    logic [31:0] t0, v;
    int          link_up_ns;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("lag=%d", lag)) lag = 6;
    stall_summaries = $test$plusargs("stall");
    full_buffer = $test$plusargs("full");
    void'($urandom(seed));
    phase_ps = $urandom_range(1, 2 * BIT_PS);
    $display("seed %0d, link phase %0d ps, front end %0d ticks behind", seed, phase_ps, lag);

    cfg = '0;
    cfg.lane_enable = '1;
    cfg.tolerance = DEF_TOLERANCE;
    cfg.cap = DEF_CAP;
    cfg.dead_timeout = DEF_DEAD;
    board_valid = 0;
    bb_full = 0;
    sum_ready = 1;
    sync_ready = 1;
    word_rst = 1;
    repeat (20) @(posedge word_clk);
    #1;
    word_rst = 0;

    // Link-up from idles
    fork
      begin wait (aligned); end
      begin #200us; end
    join_any
    disable fork;
    if (!aligned) $fatal(1, "FAIL no alignment within 200 us");
    link_up_ns = int'($time / 1000);
    $display("aligned at %0d ns, tap %0d", link_up_ns, dut.tap);

    // Markers before board time is set go to the power-up rule
    for (int i = 0; i < 3; i++) begin
      marker_at(fe_time(lag), 0);
      wait_ticks(40);
    end
    wait_queue();
    if (syncs_seen != 3) begin $display("FAIL %0d sync reports, expected 3", syncs_seen); errors++; end
    if (entries_seen != 0) begin $display("FAIL entries before board time"); errors++; end

    // Board time set, first slot is the current one
    @(posedge word_clk);
    #1;
    cfg.first_slot = slot_t'((board_time - 32'(lag) - 32'd16) >> 8);
    board_valid = 1;
    sync_up(lag);
    traffic(3000, lag);
    wait_queue();
    $display("normal traffic: %0d entries, %0d summaries", entries_seen, sums_seen);
    if (dead || !synced) begin $display("FAIL lane dead %0d synced %0d during traffic", dead, synced); errors++; end

    // A hit with coarse bit 11 flipped, and a marker with bit 31 flipped
    hit_at(fe_time(lag) ^ 32'h800, 0);
    tally_time_err++;
    marker_at(fe_time(lag) ^ 32'h8000_0000, 0);
    tally_time_err++;
    traffic(200, lag);
    wait_queue();

    // Silence past the cap, then one hit into a slot the cap has closed
    t0 = fe_time(lag);
    marker_at(t0, 1);
    wait_queue();
    wait_ticks(1200);
    if (sums_late == 0) begin $display("FAIL no late summary after the cap"); errors++; end
    if (floors_late == 0) begin $display("FAIL no late floor entry after the cap"); errors++; end
    hit_at(t0 + 32'd10, 0);
    tally_late++;
    traffic(200, lag);
    wait_queue();

    // Silence past the dead timeout
    wait_ticks(4400);
    if (!dead) begin $display("FAIL lane not dead after the timeout"); errors++; end
    if (floors_dead == 0) begin $display("FAIL no dead floor entry"); errors++; end
    marker_at(fe_time(0), 1);
    wait_queue();
    traffic(200, 0);
    wait_queue();
    if (dead) begin $display("FAIL lane still dead after a marker"); errors++; end

    // Counters
    check_counter(LANE_HITS, tally_hits, "hits");
    check_counter(LANE_MARKERS, tally_markers, "markers");
    check_counter(LANE_TIME_ERR, tally_time_err, "time err");
    check_counter(LANE_LATE_DROP, tally_late, "late drop");
    check_counter(LANE_OVERFLOW, tally_overflow, "overflow");
    check_counter(LANE_CODE_ERR, 0, "code err");
    check_counter(LANE_FRAME_ERR, 0, "frame err");
    check_counter(LANE_ALIGN_LOSS, 0, "align loss");
    read_counter(LANE_STATE, v);
    $display("state %h", v);
    if (v[31:29] != 3'b101) begin $display("FAIL state bits %b", v[31:29]); errors++; end

    // A burst of corrupted symbols loses alignment, and the lane comes back
    line_noisy = 1;
    corrupt_symbols = 100;
    fork
      begin wait (!aligned); end
      begin #20us; end
    join_any
    disable fork;
    if (aligned) begin $display("FAIL alignment kept through an error burst"); errors++; end
    fork
      begin wait (aligned); end
      begin #200us; end
    join_any
    disable fork;
    if (!aligned) begin $display("FAIL no realignment"); errors++; end
    check_counter(LANE_ALIGN_LOSS, 1, "align loss");
    read_counter(LANE_CODE_ERR, v);
    $display("code errors after the burst %0d", v);

    // Reset alone in mid-traffic, the counters read zero after it, and the lane links up and starts a new epoch from the first slot it is given
    fork
      traffic(200, lag);
      begin
        wait_ticks(100);
        @(posedge word_clk);
        #1;
        word_rst = 1;
        have_sum = 0;
        line_noisy = 1;
        tally_overflow = 0;
        repeat (5) @(posedge word_clk);
        #1;
        cfg.first_slot = slot_t'((board_time - 32'(lag) - 32'd16) >> 8);
        word_rst = 0;
        if (sum_valid || sync_valid || bb_wr_en) begin $display("FAIL output valid right after reset"); errors++; end
      end
    join
    check_counter(LANE_HITS, 0, "hits after reset");
    wait_queue();
    expected.delete();
    fork
      begin wait (aligned); end
      begin #200us; end
    join_any
    disable fork;
    if (!aligned) begin $display("FAIL no link-up after reset"); errors++; end
    tally_hits = 0;
    tally_markers = 0;
    have_sum = 0;
    line_noisy = 0;
    sync_up(lag);
    traffic(600, lag);
    wait_queue();
    if (!synced || dead) begin $display("FAIL lane not synced after reset"); errors++; end
    check_counter(LANE_HITS, tally_hits, "hits");
    check_counter(LANE_MARKERS, tally_markers, "markers");
    check_counter(LANE_OVERFLOW, tally_overflow, "overflow");

    if (expected.size() != 0) begin $display("FAIL %0d expected entries never written", expected.size()); errors++; end
    $display("entries %0d, summaries %0d (late %0d, dead %0d), floors late %0d dead %0d",
             entries_seen, sums_seen, sums_late, sums_dead, floors_late, floors_dead);
    if (errors == 0) $display("PASS tb_lane_rx");
    else $fatal(1, "FAIL tb_lane_rx, %0d errors", errors);
    $finish;
  end
endmodule
