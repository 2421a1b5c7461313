`timescale 1ps/1ps
// lane_rx from the pad: link-up, words, acceptance, slot closure, errors and counters,
// against a reference model of the lane rules. Counters are read and cleared from a core
// clock through the side's counter bridge, with the lane in the last place of 13.
module tb_lane_rx;
  import daq_pkg::*;
  import tb_line_pkg::*;

  localparam int     LANE    = 24;
  localparam int     TICK_PS = 25000;
  localparam tick_t  OFFSET  = 32'h0BAD_0000;
  localparam int     LAG     = 30;      // front-end time behind board time, in ticks
  localparam int     TOL     = 80;
  localparam int     CAP     = 880;
  localparam int     DEAD    = 4000;

  // Clocks: word80 is edge160 divided by two and rises with it, as from CLKDIVF
  logic edge_clk = 0, word_clk = 0, word_rst = 1;
  always #3125 edge_clk = ~edge_clk;
  always @(posedge edge_clk) word_clk <= ~word_clk;

  // Board time, tick n starting at n x 25 ns, as this side's copy on word80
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

  logic          pad;
  logic          bb_wr_en, bb_full = 0;
  logic [35:0]   bb_wr_data;
  logic          sum_valid, sum_ready = 1;
  slot_summary_t sum;
  logic          sync_valid, sync_ready = 1;
  logic [31:0]   sync_marker;
  logic [15:0]   sync_tick;
  logic          aligned, dead, synced;

  // Counter bridge of the left side of a 26-lane board, where lane 24 is the thirteenth.
  // The core clock runs a little slower than the word clock.
  localparam int          SIDE_LANES = 13;
  localparam logic [31:0] SIDE_MASK  = 32'h0100_0FFF;

  logic       core_clk = 0, core_rst = 1;
  always #6260 core_clk = ~core_clk;

  logic        req_valid = 0, rsp_valid, clear = 0;
  logic [4:0]  req_lane = '0;
  logic [3:0]  req_index = '0;
  logic [1:0]  req_tag = '0, rsp_tag;
  logic [31:0] rsp_value;
  logic [3:0]  stat_index;
  logic [SIDE_LANES-1:0] stat_take;
  logic        stat_clear;
  logic [7:0]  stat_count, side_counts [SIDE_LANES];

  always_comb begin
    for (int p = 0; p < SIDE_LANES; p++) side_counts[p] = 8'd0;
    side_counts[SIDE_LANES - 1] = stat_count;
  end

  lane_stat_bridge #(.LANES(SIDE_LANES), .LANE_MASK(SIDE_MASK), .LANE_DELAY(1)) bridge (
    .core_clk(core_clk), .core_rst(core_rst), .req_valid(req_valid), .req_lane(req_lane),
    .req_index(req_index), .req_tag(req_tag), .req_busy(), .rsp_valid(rsp_valid), .rsp_value(rsp_value),
    .rsp_tag(rsp_tag), .clear(clear), .word_clk(word_clk), .word_rst(word_rst), .stat_index(stat_index),
    .stat_take(stat_take), .stat_clear(stat_clear), .stat_count(side_counts));

  tb_link_model link (.pad(pad));

  lane_rx #(.LANE(LANE), .STAT_ROUND(STAT_SLOTS * SIDE_LANES)) dut (
    .edge_clk(edge_clk), .word_clk(word_clk), .word_rst(word_rst), .pad(pad),
    .board_time(board_time), .free_tick(free_tick), .board_valid(board_valid), .cfg(cfg),
    .bb_wr_en(bb_wr_en), .bb_wr_data(bb_wr_data), .bb_full(bb_full), .bb_resetting(1'b0),
    .sum_valid(sum_valid), .sum_ready(sum_ready), .sum(sum),
    .sync_valid(sync_valid), .sync_ready(sync_ready), .sync_marker(sync_marker), .sync_tick(sync_tick),
    .stat_index(stat_index), .stat_take(stat_take[SIDE_LANES - 1]), .counter_clear(stat_clear),
    .stat_count(stat_count),
    .aligned(aligned), .dead(dead), .synced(synced));

  int errors = 0;
  bit break_one = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) $display("FAIL tb_lane_rx: %s (tick %0d)", text, tick_now());
    if (break_one) $fatal(1, "FAIL tb_lane_rx: stopped at the first error");
  endtask

  // Decoder used only to pick a corrupt value whose running disparity after it is
  // unambiguous, so one bad symbol gives exactly one code error
  logic [9:0] probe_code;
  logic       probe_rd_in, probe_k, probe_code_err, probe_disp_err, probe_rd_out;
  logic [7:0] probe_data;
  dec8b10b u_probe (.code(probe_code), .rd_in(probe_rd_in), .data(probe_data), .is_k(probe_k),
                    .code_error(probe_code_err), .disparity_error(probe_disp_err), .rd_out(probe_rd_out));

  function automatic bit short_runs(input logic [9:0] code);
    int run, first_run;
    run = 1;
    first_run = 0;
    for (int i = 1; i < 10; i++) begin
      run = (code[i] == code[i - 1]) ? run + 1 : 1;
      if (run == 1 && first_run == 0) first_run = i;
      if (run > 4) return 0;
    end
    return first_run <= 2 && run <= 2;
  endfunction

  task automatic pick_bad_code();
    for (int r = 0; r < 2; r++) begin
      bit found;
      found = 0;
      for (int c = 0; c < 1024 && !found; c++) begin
        if (!short_runs(10'(c)) || line_rd(10'(c), r[0]) !== r[0]) continue;
        probe_code = 10'(c);
        probe_rd_in = r[0];
        #1;
        if (probe_code_err && probe_rd_out === r[0]) begin
          link.bad_code[r] = 10'(c);
          found = 1;
        end
      end
      if (!found) $fatal(1, "FAIL tb_lane_rx: no usable invalid code value");
    end
  endtask

  // ---------------------------------------------------------------------------------------
  // Words sent, in order, for the reference model
  typedef enum int {WORD_HIT, WORD_MARKER, WORD_BROKEN, WORD_CODE_ERR, WORD_DISP_ERR, WORD_CONTROL} word_kind_t;

  word_kind_t word_kind [int];
  logic [31:0] word_value [int];
  int          words_sent = 0;
  int          words_done = 0;

  function automatic int new_word(word_kind_t kind, logic [31:0] value);
    word_kind[words_sent] = kind;
    word_value[words_sent] = value;
    return words_sent++;
  endfunction

  task automatic put_bytes(logic [31:0] value, int owner, int corrupt_at = -1, int corruption = 0);
    for (int i = 0; i < 4; i++) begin
      logic [7:0] b;
      b = value[31 - 8 * i -: 8];
      link.put({(i == corrupt_at) ? 2'(corruption) : 2'd0, 1'b0, b}, owner);
    end
  endtask

  task automatic send_marker(tick_t t);
    int id;
    id = new_word(WORD_MARKER, t);
    link.put({3'b001, K28_1}, id);
    put_bytes(t, id);
  endtask

  function automatic logic [31:0] hit_word(tick_t t, logic [7:0] tot);
    fe_hit_t h;
    h.channel = 6'($urandom);
    h.tot     = tot;
    h.fine    = 5'($urandom);
    h.coarse  = t[12:0];
    return h;
  endfunction

  task automatic send_hit(tick_t t, logic [7:0] tot = 8'($urandom));
    int id;
    id = new_word(WORD_HIT, hit_word(t, tot));
    put_bytes(word_value[id], id);
  endtask

  task automatic send_raw_hit(logic [31:0] value);
    int id;
    id = new_word(WORD_HIT, value);
    put_bytes(value, id);
  endtask

  // A hit with one symbol spoilt: a value of neither column (1) or the other column's code (2).
  // The first byte is spoilt, and for the second kind its two codes must differ.
  task automatic send_corrupt_hit(tick_t t, int corruption);
    int          id;
    logic [31:0] value;
    logic [10:0] minus, plus;
    do begin
      value = hit_word(t, 8'h11);
      minus = encode(value[31:24], 1'b0, 1'b0);
      plus  = encode(value[31:24], 1'b0, 1'b1);
    end while (corruption == 2 && minus[9:0] == plus[9:0]);
    id = new_word(corruption == 1 ? WORD_CODE_ERR : WORD_DISP_ERR, value);
    put_bytes(value, id, 0, corruption);
  endtask

  // Two data symbols, then an idle inside the group of four
  task automatic send_broken_hit(tick_t t);
    int id;
    logic [31:0] value;
    value = hit_word(t, 8'h22);
    id = new_word(WORD_BROKEN, value);
    link.put({3'b000, value[31:24]}, id);
    link.put({3'b000, value[23:16]}, id);
    link.put({3'b001, K28_5}, id);
  endtask

  task automatic send_control(logic [7:0] k);
    int id;
    id = new_word(WORD_CONTROL, k);
    link.put({3'b001, k}, id);
  endtask

  // ---------------------------------------------------------------------------------------
  // Reference model of the lane, run once per tick on the words the line has finished
  localparam int LATENCY_TICKS = 3;

  logic        w_set = 0, lane_dead = 1;
  tick_t       watermark, floor_time;
  slot_t       open_slot;
  longint      w_moved_tick;
  int          slot_count, slot_tot;

  logic [35:0] exp_entries [$];     // hit and marker entries, in order
  logic [35:0] exp_floors [$];
  longint      exp_floor_tick [$];
  slot_t       exp_sum_slot [$];
  int          exp_sum_count [$], exp_sum_tot [$];
  logic        exp_sum_late [$], exp_sum_dead [$];
  longint      exp_sum_tick [$];
  tick_t       exp_sync [$];
  longint      exp_sync_tick [$];

  int full_from = -1, full_to = -1, m_overflow = 0;
  int m_hits = 0, m_markers = 0, m_time = 0, m_late = 0, m_code = 0, m_disp = 0, m_frame = 0;

  function automatic tick_t start_of(slot_t s);
    return {s, 8'h00};
  endfunction

  function automatic bit in_window(tick_t t, tick_t lower, tick_t board);
    return !time_before(t, lower) && !time_before(board + tick_t'(TOL), t);
  endfunction

  task automatic close_slot(bit late, bit is_dead, longint at_tick);
    exp_sum_slot.push_back(open_slot);
    exp_sum_count.push_back(slot_count);
    exp_sum_tot.push_back(slot_tot);
    exp_sum_late.push_back(late);
    exp_sum_dead.push_back(is_dead);
    exp_sum_tick.push_back(at_tick);
    slot_count = 0;
    slot_tot = 0;
    open_slot = open_slot + 1;
    floor_time = start_of(open_slot);
    if (late || is_dead) begin
      exp_floors.push_back({ENTRY_FLOOR, late, is_dead, floor_time});
      exp_floor_tick.push_back(at_tick);
    end
  endtask

  task automatic close_normal(longint at_tick);
    while (w_set && !time_before(watermark, start_of(open_slot + 1))) close_slot(0, 0, at_tick);
  endtask

  task automatic model_word(int id, longint at_tick, bit was_aligned);
    tick_t board, t;
    board = tick_t'(at_tick) + OFFSET;
    if (!was_aligned) return;
    case (word_kind[id])
      WORD_CODE_ERR: m_code++;
      WORD_DISP_ERR: m_disp++;
      WORD_BROKEN, WORD_CONTROL: m_frame++;
      WORD_MARKER: begin
        t = word_value[id];
        if (!board_valid_at(at_tick)) begin
          exp_sync.push_back(t);
          exp_sync_tick.push_back(at_tick);
        end else if (in_window(t, w_set ? watermark : floor_time, board)) begin
          m_markers++;
          if (id >= full_from && id < full_to) m_overflow++;
          else begin
            exp_entries.push_back({ENTRY_MARKER, 2'b00, t});
          end
          watermark = t;
          w_set = 1;
          w_moved_tick = at_tick;
          lane_dead = 0;
          close_normal(at_tick);
        end else m_time++;
      end
      WORD_HIT: begin
        fe_hit_t h;
        h = word_value[id];
        if (!board_valid_at(at_tick) || !w_set) return;
        t = watermark + tick_t'((h.coarse - watermark[12:0]) & 13'h1FFF);
        if (!in_window(t, watermark, board)) m_time++;
        else if (time_before(t, floor_time)) m_late++;
        else begin
          if (t != watermark) w_moved_tick = at_tick;
          watermark = t;
          close_normal(at_tick);
          if (id >= full_from && id < full_to) m_overflow++;
          else begin
            m_hits++;
            exp_entries.push_back({ENTRY_HIT, 2'b00, word_value[id]});
            slot_count = slot_count < 65535 ? slot_count + 1 : 65535;
            slot_tot = slot_tot + h.tot < 20'hFFFFF ? slot_tot + h.tot : 20'hFFFFF;
          end
        end
      end
      default: ;
    endcase
  endtask

  longint board_valid_from = -1;
  function automatic bit board_valid_at(longint at_tick);
    return board_valid_from >= 0 && at_tick >= board_valid_from;
  endfunction

  // Alignment as the lane reported it when each word finished on the line
  bit word_aligned [int];
  always @(link.words_completed) word_aligned[link.last_done] = aligned;

  initial begin
    forever begin
      longint now;
      #(TICK_PS);
      now = tick_now();
      if (!capture_on) continue;
      while (words_done < words_sent && link.word_end_ps.exists(words_done) &&
             link.word_end_ps[words_done] / TICK_PS + LATENCY_TICKS <= now) begin
        model_word(words_done, link.word_end_ps[words_done] / TICK_PS,
                   word_aligned.exists(words_done) ? word_aligned[words_done] : 0);
        words_done++;
      end
      if (board_valid_at(now)) begin
        tick_t board;
        board = tick_t'(now) + OFFSET;
        if (!aligned_now || (w_set && now - w_moved_tick >= DEAD)) lane_dead = 1;
        while (lane_dead && !time_before(board, start_of(open_slot + 1))) close_slot(0, 1, now);
        while (!time_before(board, start_of(open_slot + 1) + tick_t'(CAP))) close_slot(1, 0, now);
      end
    end
  end

  logic aligned_now;
  always @(posedge word_clk) aligned_now <= aligned;

  // ---------------------------------------------------------------------------------------
  // What the lane did
  logic [35:0] got_entries [$];
  logic [35:0] got_floors [$];
  longint      got_floor_tick [$];
  slot_summary_t got_sums [$];
  tick_t       got_sync [$];
  logic [15:0] got_sync_tick [$];
  bit          sum_held = 0;
  slot_summary_t sum_last;

  bit capture_on = 1;

  // The reset is asserted between edges and the lane's registers clear at the next edge, so
  // the check starts one edge into the reset
  logic reset_seen = 0;

  always @(posedge word_clk) begin
    if (word_rst && reset_seen && (bb_wr_en || sum_valid || sync_valid)) fail("lane output while in reset");
    reset_seen = word_rst;
    if (!word_rst && capture_on) begin
      // a write offered to a full buffer is not an entry, whether or not wr_en is raised
      if (bb_wr_en && !bb_full) begin
        if (bb_wr_data[35:34] == ENTRY_FLOOR) begin
          got_floors.push_back(bb_wr_data);
          got_floor_tick.push_back(tick_now());
        end else got_entries.push_back(bb_wr_data);
      end
      if (sum_held && !(sum_valid && sum == sum_last)) fail("slot summary changed or dropped while sum_ready was low");
      if (sum_valid && sum_ready) got_sums.push_back(sum);
      sum_held = sum_valid && !sum_ready;
      sum_last = sum;
      if (sync_valid && sync_ready) begin
        got_sync.push_back(sync_marker);
        got_sync_tick.push_back(sync_tick);
      end
    end
  end

  // Summary back-pressure now and then
  always @(posedge word_clk) sum_ready <= ($urandom_range(0, 99) >= 10);

  // ---------------------------------------------------------------------------------------
  // Scenario helpers
  function automatic tick_t board_now();
    return tick_t'(tick_now()) + OFFSET;
  endfunction

  function automatic tick_t fe_now();
    return board_now() - tick_t'(LAG);
  endfunction

  task automatic wait_ticks(int n);
    #(longint'(n) * TICK_PS);
  endtask

  // Wait until board time is a given number of ticks into its slot
  task automatic wait_slot_phase(int phase);
    while (board_now() % 256 != phase) #(TICK_PS);
  endtask

  // Normal traffic: a hit now and then at the front end's time, a marker every 40 ticks
  // when no hit was sent, and nothing queued faster than the line
  task automatic traffic(int ticks, int hit_pct);
    int since_word;
    since_word = 0;
    for (int i = 0; i < ticks; i += 4) begin
      wait_ticks(4);
      since_word += 4;
      if (link.pending() > 12) continue;
      if ($urandom_range(0, 99) < hit_pct) begin
        send_hit(fe_now());
        since_word = 0;
      end else if (since_word >= 40) begin
        send_marker(fe_now());
        since_word = 0;
      end
    end
  endtask

  task automatic markers_only(int ticks);
    for (int i = 0; i < ticks; i += 40) begin
      wait_ticks(40);
      send_marker(fe_now());
    end
  endtask

  task automatic wait_drained();
    while (link.pending() > 0) #(TICK_PS);
    wait_ticks(20);
  endtask

  // Counter reads from the core clock. Every read carries the next tag, and only the
  // answer with that tag is taken.
  logic [31:0] counter;
  int          answer_cycles_max = 0;

  task automatic send_read(lane_counter_t index);
    @(negedge core_clk);
    req_valid = 1;
    req_lane  = 5'(LANE);
    req_index = index;
    req_tag   = req_tag + 1'b1;
    @(negedge core_clk);
    req_valid = 0;
  endtask

  task automatic wait_answer(logic [1:0] tag, output logic [31:0] value);
    int cycles;
    cycles = 0;
    while (!(rsp_valid && rsp_tag == tag)) begin
      @(posedge core_clk);
      #1;
      cycles++;
      if (cycles > 256) begin
        fail($sformatf("no answer with tag %0d within 256 core cycles", tag));
        value = 32'hDEAD_DEAD;
        return;
      end
    end
    value = rsp_value;
    if (cycles > answer_cycles_max) answer_cycles_max = cycles;
    @(posedge core_clk);
  endtask

  task automatic read(lane_counter_t index);
    send_read(index);
    wait_answer(req_tag, counter);
  endtask

  task automatic clear_counters();
    @(negedge core_clk);
    clear = 1;
    @(negedge core_clk);
    clear = 0;
  endtask

  // Markers that arrive before board time is set are reported, not accepted, so we leave them
  // out of MARKERS
  // The bit edges sit phase + 25 ps x tap after the sampling edges. A tap is clear of them
  // when they are at least 150 ps away (the IDDRX2F model's aperture is 200 ps). The chosen tap
  // must lie within 8 taps of the centre of a widest clear span, or of one at most 8 taps
  // narrower, because the scan steps over the taps and both ends of the delay line can cut a span.
  function automatic int edge_margin(int t);
    int offset;
    offset = (link.phase_ps + t * 25) % 3125;
    return offset < 3125 - offset ? offset : 3125 - offset;
  endfunction

  task automatic check_tap();
    int first [$], last [$], widest;
    bit near_centre;
    for (int t = 0; t < 128; t++)
      if (edge_margin(t) >= 150) begin
        if (t == 0 || edge_margin(t - 1) < 150) begin
          first.push_back(t);
          last.push_back(t);
        end else last[last.size() - 1] = t;
      end
    widest = 0;
    foreach (first[i]) if (last[i] - first[i] + 1 > widest) widest = last[i] - first[i] + 1;
    near_centre = 0;
    foreach (first[i])
      if (last[i] - first[i] + 1 >= widest - 8 && tap >= (first[i] + last[i]) / 2 - 8 &&
          tap <= (first[i] + last[i]) / 2 + 8) near_centre = 1;
    if (!near_centre || edge_margin(tap) < 300)
      fail($sformatf("tap %0d is off the centre of the widest clear span (phase %0d ps, bit edges %0d ps away)",
                     tap, link.phase_ps, edge_margin(tap)));
  endtask

  int base_code, base_disp, base_frame, base_align, base_markers, tap;
  int base_hits = 0, base_time = 0, base_late = 0, base_overflow = 0;
  tick_t edge_time;

  // Reset of the word clock domain, 40 word cycles from the tick given
  longint reset_at = -1;

  initial begin
    wait (reset_at >= 0);
    while (tick_now() < reset_at) #(TICK_PS);
    @(negedge word_clk) word_rst = 1;
    repeat (40) @(posedge word_clk);
    @(negedge word_clk) word_rst = 0;
  end

  // ---------------------------------------------------------------------------------------
  initial begin
    longint started, align_tick;
    break_one = $test$plusargs("break");
    cfg = '0;
    cfg.lane_enable = '1;
    cfg.tolerance = 16'(TOL);
    cfg.cap = 16'(CAP);
    cfg.dead_timeout = 16'(DEAD);
    pick_bad_code();

    repeat (20) @(posedge word_clk);
    word_rst = 0;
    core_rst = 0;

    // Link-up from idles: the tap scan must end in the middle of the eye
    started = tick_now();
    while (!aligned && tick_now() - started < 12000) #(TICK_PS);
    if (!aligned) $fatal(1, "FAIL tb_lane_rx: no alignment within 300 us");
    align_tick = tick_now();
    wait_ticks(20);
    read(LANE_STATE);
    tap = counter >> 16 & 8'hFF;
    check_tap();
    if (counter >> 31 != 1) fail("STATE does not show the lane aligned");
    read(LANE_CODE_ERR);
    base_code = counter;
    read(LANE_DISP_ERR);
    base_disp = counter;
    read(LANE_FRAME_ERR);
    base_frame = counter;
    read(LANE_ALIGN_LOSS);
    base_align = counter;

    // Markers before board time is set go to the sync port only
    for (int i = 0; i < 3; i++) begin
      wait_ticks(40);
      send_marker(fe_now());
    end
    wait_drained();

    // Board time set: the first slot follows, and the first marker lands in it
    cfg.first_slot = slot_t'(board_now() >> 8) + 1;
    open_slot = cfg.first_slot;
    floor_time = start_of(open_slot);
    read(LANE_MARKERS);
    base_markers = counter;
    board_valid_from = tick_now() + 1;
    @(posedge word_clk);
    board_valid = 1;
    while (time_before(fe_now(), floor_time + 2)) #(TICK_PS);
    send_marker(fe_now());

    // Ordinary traffic over several slots, then two slots of markers only (empty summaries)
    traffic(1500, 40);
    markers_only(520);
    traffic(600, 40);

    // Acceptance window, mid-slot
    wait_drained();
    wait_slot_phase(60);
    send_hit(board_now() + tick_t'(TOL - 30));                  // ahead, inside the tolerance
    send_hit(board_now() + tick_t'(TOL + 40));                  // beyond board + tolerance
    send_marker(fe_now() ^ 32'h8000_0000);                      // marker with bit 31 flipped
    wait_drained();
    send_raw_hit(hit_word(watermark - 5, 8'h33));               // running backwards
    send_raw_hit(hit_word(watermark + 3, 8'h44) ^ 32'h800);     // coarse bit 11 flipped
    wait_drained();
    while (time_before(fe_now(), watermark + 5)) #(TICK_PS);
    traffic(300, 40);

    // Exact edges that do not depend on board time: T = W is in and T = W - 1 is out, and a
    // slot closes when W reaches its end, not a tick before
    wait_drained();
    wait_slot_phase(100);
    send_marker(watermark);
    send_marker(watermark - 1);
    send_raw_hit(hit_word(watermark, 8'h55));
    wait_drained();
    edge_time = start_of(open_slot + 1);
    while (time_before(fe_now(), edge_time - 1)) #(TICK_PS);
    send_marker(edge_time - 1);
    send_hit(edge_time - 1, 8'h66);
    send_marker(edge_time);
    send_hit(edge_time, 8'h77);
    traffic(300, 40);

    // Silence shorter than the dead timeout: slots close by the cap, then a hit of a closed
    // slot is dropped as late, and the lane carries on
    wait_drained();
    wait_slot_phase(128);
    send_marker(fe_now());
    wait_ticks(1500);
    wait_slot_phase(200);
    send_hit(watermark + 10);
    // the floor itself is the first time still open
    send_hit(floor_time - 1);
    send_hit(floor_time);
    traffic(400, 40);

    // Dead lane after silence past the dead timeout. Dead floors follow board time, and a
    // marker revives the lane.
    wait_drained();
    wait_slot_phase(128);
    send_marker(fe_now());
    wait_ticks(4300);
    if (!dead) fail("lane not dead after 4300 ticks without progress");
    read(LANE_STATE);
    if ((counter >> 30 & 1) != 1) fail("STATE does not show the lane dead");
    wait_slot_phase(128);
    send_marker(fe_now());
    wait_drained();
    wait_ticks(10);
    if (dead) fail("lane still dead after an accepted marker");
    traffic(400, 40);

    // Code, disparity and frame errors, each costing exactly its own word
    wait_drained();
    wait_slot_phase(40);
    // idles between the spoilt words restart the framing, so each costs only itself
    send_corrupt_hit(fe_now(), 1);
    wait_drained();
    send_hit(fe_now());
    send_corrupt_hit(fe_now(), 2);
    wait_drained();
    send_hit(fe_now());
    send_broken_hit(fe_now());
    send_hit(fe_now());
    send_control(8'hF7);
    send_hit(fe_now());
    wait_drained();
    traffic(300, 40);

    // Burst buffer full: four hits and a marker are dropped and counted, and the hits are
    // left out of the slot's count, because they are never filed
    wait_drained();
    wait_slot_phase(40);
    @(negedge word_clk) bb_full = 1;
    wait_ticks(10);
    full_from = words_sent;
    for (int i = 0; i < 4; i++) send_hit(fe_now() + tick_t'(i));
    send_marker(fe_now() + 4);
    full_to = words_sent;
    wait_drained();
    @(negedge word_clk) bb_full = 0;
    traffic(300, 40);

    // Counters so far, exact
    wait_drained();
    wait_ticks(20);
    check_counters();

    // A clear in a quiet spell: a read sent right after it finds every counter at zero,
    // and from here the counters follow the model's events since the clear
    clear_counters();
    for (int c = 0; c < LANE_COUNTERS; c++) begin
      read(lane_counter_t'(c));
      if (counter != 0) fail($sformatf("counter %0d reads %0d right after a clear", c, counter));
    end
    base_hits = -m_hits;
    base_markers = -m_markers;
    base_time = -m_time;
    base_late = -m_late;
    base_overflow = -m_overflow;
    base_code = -m_code;
    base_disp = -m_disp;
    base_frame = -m_frame;
    base_align = 0;

    // Two reads in a row: the first answer carries the first tag and is not taken for
    // the second read
    check_tags();

    // Every counter at its full rate for many rounds of the counter store: frame errors on
    // every symbol, hits back to back, hits beyond the tolerance, and hits into a full
    // burst buffer
    full_rate_phases();
    wait_drained();
    wait_ticks(20);
    check_counters();

    // A clear in the middle of a stream of frame errors: the count afterwards holds the
    // errors whose symbols ended after the clear reached the lane, give or take the
    // decode latency (at most 150 ns, under five symbols)
    clear_in_stream();
    send_marker(fe_now());
    traffic(300, 40);
    wait_drained();
    wait_ticks(20);
    check_counters();

    // A burst of code errors loses alignment, and the lane is dead until it is aligned again
    // and a marker is in
    wait_slot_phase(128);
    for (int i = 0; i < 24; i++) link.put({2'd1, 1'b0, 8'h00}, -1);
    wait_drained();
    started = tick_now();
    wait_ticks(10);
    if (aligned) fail("still aligned after 24 code errors in a row");
    while (!aligned && tick_now() - started < 12000) #(TICK_PS);
    if (!aligned) $fatal(1, "FAIL tb_lane_rx: no realignment within 300 us");
    wait_ticks(20);
    if (!dead) fail("lane not dead right after realignment, before any marker");
    wait_slot_phase(128);
    read(LANE_ALIGN_LOSS);
    if (counter - base_align != 1) fail($sformatf("ALIGN_LOSS grew by %0d, want 1", counter - base_align));
    read(LANE_CODE_ERR);
    if (counter - base_code < m_code + 16)
      fail($sformatf("CODE_ERR grew by %0d over a burst of 24", counter - base_code - m_code));
    // errors seen while realigning are not predicted, so the counts start again from here
    base_code = counter - m_code;
    read(LANE_DISP_ERR);
    base_disp = counter - m_disp;
    read(LANE_FRAME_ERR);
    base_frame = counter - m_frame;
    send_marker(fe_now());
    traffic(800, 40);
    wait_drained();
    send_marker(fe_now());
    wait_drained();
    wait_ticks(20);

    check_counters();

    // Reset of the word clock domain in mid-traffic: nothing leaves the lane while it is held,
    // and it aligns again afterwards. What it does after the reset is not compared.
    capture_on = 0;
    reset_at = tick_now() + 100;
    traffic(400, 40);
    started = tick_now();
    while (!aligned && tick_now() - started < 12000) #(TICK_PS);
    if (!aligned) fail("no alignment within 300 us after a reset of the word clock domain");
    check_streams();
  end

  // Frame errors, one per symbol
  task automatic frame_errors(int symbols);
    for (int i = 0; i < symbols; i++) send_control(8'hF7);
  endtask

  // Hits at the full link rate, one every five ticks (four symbols), at their arrival time
  // or beyond the tolerance
  task automatic hit_burst(int hits, bit beyond);
    tick_t first;
    first = beyond ? board_now() + tick_t'(TOL + 200) : fe_now() + 2;
    for (int i = 0; i < hits; i++) send_hit(first + tick_t'(5 * i));
  endtask

  // Reads in the middle of a stream of frame errors, each between the errors whose symbols
  // ended before it was sent, less the decode latency, and those that ended before its answer
  task automatic reads_in_stream(int first, int last, int errors_before);
    for (int r = 0; r < 24; r++) begin
      longint sent_ps;
      int     lower, upper;
      wait_ticks(50 + 7 * r);
      sent_ps = $time;
      read(LANE_FRAME_ERR);
      lower = errors_before;
      upper = errors_before;
      for (int id = first; id < last; id++) begin
        if (link.word_end_ps.exists(id) && link.word_end_ps[id] < sent_ps - 150000) lower++;
        if (link.word_end_ps.exists(id)) upper++;
      end
      if (counter - base_frame < lower || counter - base_frame > upper)
        fail($sformatf("FRAME_ERR %0d in a stream, want %0d to %0d", counter - base_frame, lower, upper));
    end
  endtask

  task automatic full_rate_phases();
    int first;
    wait_drained();
    first = words_sent;
    frame_errors(1300);
    reads_in_stream(first, words_sent, m_frame);
    wait_drained();
    send_marker(fe_now());
    hit_burst(400, 0);
    wait_drained();
    // shorter than the cap, because W stands still while every hit is refused
    hit_burst(150, 1);
    wait_drained();
    send_marker(fe_now());
    wait_drained();
    @(negedge word_clk) bb_full = 1;
    wait_ticks(10);
    full_from = words_sent;
    hit_burst(300, 0);
    full_to = words_sent;
    wait_drained();
    @(negedge word_clk) bb_full = 0;
    send_marker(fe_now());
    traffic(200, 40);
  endtask

  // Ends of frame-error symbols on the line, by word number, and when the clear reached the lane
  longint clear_seen_ps = -1;
  always @(posedge word_clk) if (dut.counter_clear && clear_seen_ps < 0) clear_seen_ps = $time;

  task automatic clear_in_stream();
    int first, last, surely, possibly;
    wait_drained();
    first = words_sent;
    frame_errors(1300);
    last = words_sent;
    wait_ticks(800);
    clear_seen_ps = -1;
    clear_counters();
    wait_drained();
    wait_ticks(20);
    if (clear_seen_ps < 0) fail("the clear did not reach the lane");
    surely = 0;
    possibly = 0;
    for (int id = first; id < last; id++) begin
      if (link.word_end_ps[id] > clear_seen_ps) surely++;
      if (link.word_end_ps[id] > clear_seen_ps - 150000) possibly++;
    end
    read(LANE_FRAME_ERR);
    if (counter < surely || counter > possibly)
      fail($sformatf("FRAME_ERR %0d after a clear in a stream, want %0d to %0d", counter, surely, possibly));
    base_frame = counter - m_frame;
    base_hits = -m_hits;
    base_markers = -m_markers;
    base_time = -m_time;
    base_late = -m_late;
    base_overflow = -m_overflow;
    base_code = -m_code;
    base_disp = -m_disp;
    for (int c = 0; c < LANE_COUNTERS; c++) begin
      if (c == LANE_FRAME_ERR) continue;
      read(lane_counter_t'(c));
      if (counter != 0) fail($sformatf("counter %0d reads %0d after a clear with only frame errors", c, counter));
    end
  endtask

  // Answers seen, by tag
  int answers_by_tag [4] = '{0, 0, 0, 0};
  always @(posedge core_clk) if (rsp_valid) answers_by_tag[rsp_tag]++;

  task automatic check_tags();
    logic [1:0]  first_tag;
    logic [31:0] value;
    int          answered;
    send_read(LANE_HITS);
    first_tag = req_tag;
    answered = answers_by_tag[first_tag];
    send_read(LANE_MARKERS);
    wait_answer(req_tag, value);
    if (value - base_markers != m_markers)
      fail($sformatf("second of two reads: MARKERS %0d, want %0d", value - base_markers, m_markers));
    if (answers_by_tag[first_tag] != answered + 1) fail("the first of two reads got no answer with its own tag");
  endtask

  task automatic check_counters();
    logic [31:0] value;
    read(LANE_HITS);
    value = counter - base_hits;
    if (value != m_hits) fail($sformatf("HITS %0d, want %0d", value, m_hits));
    read(LANE_MARKERS);
    value = counter - base_markers;
    if (value != m_markers) fail($sformatf("MARKERS %0d, want %0d", value, m_markers));
    read(LANE_TIME_ERR);
    value = counter - base_time;
    if (value != m_time) fail($sformatf("TIME_ERR %0d, want %0d", value, m_time));
    read(LANE_LATE_DROP);
    value = counter - base_late;
    if (value != m_late) fail($sformatf("LATE_DROP %0d, want %0d", value, m_late));
    read(LANE_OVERFLOW);
    value = counter - base_overflow;
    if (value != m_overflow) fail($sformatf("OVERFLOW %0d, want %0d", value, m_overflow));
    read(LANE_CODE_ERR);
    value = counter - base_code;
    if (value != m_code) fail($sformatf("CODE_ERR grew by %0d, want %0d", value, m_code));
    read(LANE_DISP_ERR);
    value = counter - base_disp;
    if (value != m_disp) fail($sformatf("DISP_ERR grew by %0d, want %0d", value, m_disp));
    read(LANE_FRAME_ERR);
    value = counter - base_frame;
    if (value != m_frame) fail($sformatf("FRAME_ERR grew by %0d, want %0d", value, m_frame));
    read(LANE_STATE);
    value = counter;
    if (value[15:0] != watermark[23:8]) fail($sformatf("STATE watermark slot %h, want %h", value[15:0], watermark[23:8]));
    if (value[30] != 0 || value[31] != 1) fail($sformatf("STATE %h, want aligned and not dead", value));
  endtask

  // Streams against the model
  task automatic check_streams();
    int  mismatches, sums, hit_total;
    int  normal_lag_min = 1 << 20, normal_lag_max = -1, rule_lag_min = 1 << 20, rule_lag_max = -1;
    mismatches = 0;

    if (break_one && exp_entries.size() > 10) exp_entries[10] ^= 36'h1;
    if (got_entries.size() != exp_entries.size())
      fail($sformatf("%0d hit and marker entries offered, want %0d", got_entries.size(), exp_entries.size()));
    for (int i = 0; i < got_entries.size() && i < exp_entries.size(); i++)
      if (got_entries[i] !== exp_entries[i]) begin
        mismatches++;
        if (mismatches <= 5) fail($sformatf("entry %0d: %h, want %h", i, got_entries[i], exp_entries[i]));
      end

    if (got_floors.size() != exp_floors.size())
      fail($sformatf("%0d floor entries, want %0d", got_floors.size(), exp_floors.size()));
    for (int i = 0; i < got_floors.size() && i < exp_floors.size(); i++) begin
      // a floor is written when its rule fires: a cap floor at start + cap, a dead floor as board
      // time passes the slot start, or right away for every slot passed when the lane turns dead
      if (got_floors[i] !== exp_floors[i]) fail($sformatf("floor %0d: %h, want %h", i, got_floors[i], exp_floors[i]));
      else if (got_floor_tick[i] < exp_floor_tick[i] - 1 ||
               got_floor_tick[i] > exp_floor_tick[i] + (got_floors[i][32] ? 16 : 6))
        fail($sformatf("floor %h written at board time %h, the model says %h", got_floors[i][31:0],
                       got_floor_tick[i] + OFFSET, exp_floor_tick[i] + OFFSET));
    end

    // summaries: every slot from the first, in order, with exact sums and flags
    sums = got_sums.size() < exp_sum_slot.size() ? got_sums.size() : exp_sum_slot.size();
    if (exp_sum_slot.size() - got_sums.size() > 1 || got_sums.size() > exp_sum_slot.size())
      fail($sformatf("%0d slot summaries, want %0d", got_sums.size(), exp_sum_slot.size()));
    hit_total = 0;
    for (int i = 0; i < sums; i++) begin
      slot_summary_t s;
      logic [15:0] lag;
      s = got_sums[i];
      hit_total += s.count;
      lag = s.close_tick - 16'(exp_sum_tick[i]);
      if (s.lane != 5'(LANE) || s.slot != exp_sum_slot[i] || s.count != exp_sum_count[i] ||
          s.tot_sum != exp_sum_tot[i] || s.late != exp_sum_late[i] || s.dead != exp_sum_dead[i])
        fail($sformatf("summary %0d: lane %0d slot %h count %0d tot %0d late %b dead %b, want slot %h count %0d tot %0d late %b dead %b",
                       i, s.lane, s.slot, s.count, s.tot_sum, s.late, s.dead, exp_sum_slot[i], exp_sum_count[i],
                       exp_sum_tot[i], exp_sum_late[i], exp_sum_dead[i]));
      else begin
        // closing tick against the model: the decode latency of the closing word is fixed, and a
        // cap closure is stamped in the tick board time reaches start + cap (the copy may make it
        // one earlier). A dead closure may follow the model by the decode latency, because the
        // dead timer can start when W moves at decode, and the slots passed when the lane turns
        // dead close one after another, so we allow 16 ticks there.
        int signed_lag;
        signed_lag = int'($signed(lag));
        if (!s.late && !s.dead) begin
          if (signed_lag < normal_lag_min) normal_lag_min = signed_lag;
          if (signed_lag > normal_lag_max) normal_lag_max = signed_lag;
        end else begin
          if (signed_lag < rule_lag_min) rule_lag_min = signed_lag;
          if (signed_lag > rule_lag_max) rule_lag_max = signed_lag;
        end
        if ((!s.late && !s.dead && (signed_lag < 0 || signed_lag > 8)) ||
            (s.late && (signed_lag < -1 || signed_lag > 0)) || (s.dead && (signed_lag < -1 || signed_lag > 16)))
          fail($sformatf("summary of slot %h (late %b dead %b): closing tick %0d, the model says %0d", s.slot,
                         s.late, s.dead, s.close_tick, 16'(exp_sum_tick[i])));
      end
    end

    // sync reports before board time was set
    if (got_sync.size() != exp_sync.size()) fail($sformatf("%0d sync reports, want %0d", got_sync.size(), exp_sync.size()));
    for (int i = 0; i < got_sync.size() && i < exp_sync.size(); i++) begin
      logic [15:0] lag;
      lag = got_sync_tick[i] - 16'(exp_sync_tick[i]);
      if (got_sync[i] !== exp_sync[i] || lag > 16)
        fail($sformatf("sync report %0d: %h at tick %0d, want %h at tick %0d", i, got_sync[i], got_sync_tick[i],
                       exp_sync[i], 16'(exp_sync_tick[i])));
    end

    if (normal_lag_max - normal_lag_min > 1)
      fail($sformatf("closing-word latency varies from %0d to %0d ticks", normal_lag_min, normal_lag_max));
    if (errors == 0)
      $display("PASS tb_lane_rx: phase %0d ps, tap %0d, %0d entries, %0d floors, %0d summaries (%0d hits), %0d time errors, %0d late, %0d overflow, %0d frame errors, closing latency %0d to %0d ticks, counter answers within %0d core cycles",
               link.phase_ps, tap, got_entries.size(), got_floors.size(), got_sums.size(), hit_total, m_time,
               m_late, m_overflow, m_frame, normal_lag_min, normal_lag_max, answer_cycles_max);
    else $fatal(1, "FAIL tb_lane_rx: %0d errors", errors);
    $finish;
  endtask

  initial begin
    #(64'd2_000_000_000);
    $fatal(1, "FAIL tb_lane_rx: time-out");
  end
endmodule
