`timescale 1ps/1ps
// Primitive path from lane summaries to the four output pairs
module tb_prim_path;
  import daq_pkg::*;
  import tb_line_pkg::*;

  localparam int    LANES      = 24;
  localparam tick_t FRONT_END  = 32'h0051_2C00;   // front-end time minus free-running tick
  localparam int    DISABLED   = 23;              // LANE_ENABLE leaves this lane out until the change
  localparam int    SWITCHED   = 20;              // and this one after it
  localparam int    SYMBOL_PS  = 31250;

  // Clocks from one PLL. Each word80 rises with edge160, as CLKDIVF makes it. The left
  // one rises with sys40 (divider phase 0) and the right one an edge160 cycle earlier
  // (divider phase 1).
  logic edge160 = 1'b0, word80 = 1'b0, word80_right = 1'b0, sys40 = 1'b0, core80 = 1'b0;
  initial begin
    #3125;
    edge160 = 1'b1;
    forever #3125 edge160 = ~edge160;
  end
  initial begin
    #9375;
    forever #6250 word80 = ~word80;
  end
  initial begin
    #3125;
    forever #6250 word80_right = ~word80_right;
  end
  initial begin
    #3125;
    forever #12500 sys40 = ~sys40;
  end
  initial begin
    #5000;
    forever #6249 core80 = ~core80;
  end

  logic rst_sys40 = 1'b1, rst_word80 = 1'b1, rst_core80 = 1'b1;

  // Settings
  int          latency = 100;
  logic [15:0] latency_setting;
  logic [MAX_LANES*3-1:0] region_map;
  logic [MAX_LANES-1:0]   lane_enable;
  logic        absent_left = 1'b0, absent_right = 1'b0;

  // A side that comes back counts as absent up to the second slot after board time at
  // its return
  bit          left_returning = 1'b0;
  slot_t       left_return;

  assign latency_setting = 16'(latency);

  function automatic logic [MAX_LANES*3-1:0] default_map();
    logic [MAX_LANES*3-1:0] map;
    for (int lane = 0; lane < 24; lane++) map[lane*3 +: 3] = 3'(lane / 3);
    map[24*3 +: 3] = 3'd3;
    map[25*3 +: 3] = 3'd7;
    return map;
  endfunction

  initial begin
    region_map  = default_map();
    lane_enable = '0;
    for (int lane = 0; lane < LANES; lane++) lane_enable[lane] = (lane != DISABLED);
  end

  // Board time and its word80 copy
  tick_t       sys_free, sys_offset, sys_board;
  logic        sys_valid, sys_sync_wanted, gap_valid, resync_valid, epoch_start;
  slot_t       sys_first_slot, gap_first;
  logic [15:0] sys_epoch;
  logic        sync_valid;
  logic [4:0]  sync_lane;
  tick_t       sync_marker;
  logic [15:0] sync_tick;

  board_time #(.NUM_LANES(LANES)) u_board_time (
    .clk(sys40), .rst(rst_sys40),
    .sync_valid(sync_valid), .sync_lane(sync_lane), .sync_marker(sync_marker), .sync_tick(sync_tick),
    .continue_valid(1'b0), .continue_time('0),
    .tolerance(DEF_TOLERANCE), .expiry(DEF_EXPIRY), .window_ticks(DEF_RESYNC_WINDOW),
    .free_ticks(sys_free), .offset(sys_offset), .board(sys_board), .board_valid(sys_valid),
    .sync_wanted(sys_sync_wanted), .first_slot(sys_first_slot), .epoch(sys_epoch),
    .gap_valid(gap_valid), .gap_first(gap_first), .resync_valid(resync_valid), .epoch_start(epoch_start));

  tick_t       word_free, word_board, word_offset_unused;
  slot_t       word_first_slot;
  logic        word_valid, word_sync_wanted, word_update_unused;
  logic [15:0] word_epoch_unused;

  time_bridge u_bridge (
    .src_clk(sys40), .src_rst(rst_sys40), .src_free(sys_free), .src_offset(sys_offset),
    .src_first_slot(sys_first_slot), .src_valid(sys_valid), .src_sync_wanted(sys_sync_wanted),
    .src_epoch(sys_epoch),
    .dst_clk(word80), .dst_rst(rst_word80),
    .dst_free(word_free), .dst_offset(word_offset_unused), .dst_first_slot(word_first_slot),
    .dst_valid(word_valid), .dst_sync_wanted(word_sync_wanted), .dst_epoch(word_epoch_unused),
    .dst_board(word_board), .dst_update(word_update_unused));

  tick_t       right_free;

  /* verilator lint_off PINCONNECTEMPTY */
  time_bridge u_bridge_right (
    .src_clk(sys40), .src_rst(rst_sys40), .src_free(sys_free), .src_offset(sys_offset),
    .src_first_slot(sys_first_slot), .src_valid(sys_valid), .src_sync_wanted(sys_sync_wanted),
    .src_epoch(sys_epoch),
    .dst_clk(word80_right), .dst_rst(rst_word80),
    .dst_free(right_free), .dst_offset(), .dst_first_slot(), .dst_valid(), .dst_sync_wanted(), .dst_epoch(),
    .dst_board(), .dst_update());
  /* verilator lint_on PINCONNECTEMPTY */

  // Word80 clock and free-running tick copy of a lane's side
  function automatic tick_t free_of(input int lane);
    return lane < 12 ? word_free : right_free;
  endfunction

  // Lane ports, left side first
  logic [LANES-1:0] sum_valid = '0, sum_ready, lane_sync_valid = '0, lane_sync_ready;
  slot_summary_t    sum [LANES];
  tick_t            lane_sync_marker [LANES];
  logic [15:0]      lane_sync_tick [LANES];

  logic          side_valid [2], side_is_sync [2], side_ready [2];
  slot_summary_t side_summary [2];
  logic [4:0]    side_sync_lane [2];
  tick_t         side_sync_marker [2];
  logic [15:0]   side_sync_tick [2];

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [11:0]   valid_in, ready_out, sync_in, sync_out;
    slot_summary_t sums [12];
    tick_t         markers [12];
    logic [15:0]   ticks [12];
    logic [4:0]    numbers [12];

    for (genvar index = 0; index < 12; index++) begin : g_port
      assign valid_in[index] = sum_valid[side * 12 + index];
      assign sum_ready[side * 12 + index] = ready_out[index];
      assign sums[index] = sum[side * 12 + index];
      assign sync_in[index] = lane_sync_valid[side * 12 + index];
      assign lane_sync_ready[side * 12 + index] = sync_out[index];
      assign markers[index] = lane_sync_marker[side * 12 + index];
      assign ticks[index] = lane_sync_tick[side * 12 + index];
      assign numbers[index] = 5'(side * 12 + index);
    end

    summary_collector #(.LANES(12)) u_collector (
      .word80(side == 0 ? word80 : word80_right), .rst_word80(rst_word80),
      .sum_valid(valid_in), .sum_ready(ready_out), .sum(sums),
      .sync_valid(sync_in), .sync_ready(sync_out), .sync_marker(markers), .sync_tick(ticks),
      .lane_number(numbers),
      .sys40(sys40), .rst_sys40(rst_sys40),
      .out_valid(side_valid[side]), .out_is_sync(side_is_sync[side]), .out_summary(side_summary[side]),
      .out_sync_lane(side_sync_lane[side]), .out_sync_marker(side_sync_marker[side]),
      .out_sync_tick(side_sync_tick[side]), .out_ready(side_ready[side]));
  end

  // Tracker, builders, frame packer and transmitters as the top level wires them
  logic          accept_valid, frame_ready, close_valid, close_resync, close_gap, close_epoch;
  slot_summary_t accept_summary;
  logic [2:0]    accept_region;
  slot_t         close_slot;
  logic [MAX_LANES-1:0] close_late, close_dead;
  logic [15:0]   close_tick;
  logic          info_valid;
  slot_info_t    info;
  logic          counter_clear = 1'b0;
  logic [31:0]   summaries_dropped_count, info_dropped_count;

  completion_tracker #(.NUM_LANES(LANES), .LEFT_LANES(26'h1000FFF)) u_tracker (
    .clk(sys40), .rst(rst_sys40),
    .left_valid(side_valid[0]), .left_is_sync(side_is_sync[0]), .left_summary(side_summary[0]),
    .left_sync_lane(side_sync_lane[0]), .left_sync_marker(side_sync_marker[0]),
    .left_sync_tick(side_sync_tick[0]), .left_ready(side_ready[0]),
    .right_valid(side_valid[1]), .right_is_sync(side_is_sync[1]), .right_summary(side_summary[1]),
    .right_sync_lane(side_sync_lane[1]), .right_sync_marker(side_sync_marker[1]),
    .right_sync_tick(side_sync_tick[1]), .right_ready(side_ready[1]),
    .sync_valid(sync_valid), .sync_lane(sync_lane), .sync_marker(sync_marker), .sync_tick(sync_tick),
    .board(sys_board), .free_ticks(sys_free), .board_valid(sys_valid), .first_slot(sys_first_slot),
    .gap_valid(gap_valid), .gap_first(gap_first), .resync_valid(resync_valid), .epoch_start(epoch_start),
    .sync_wanted(sys_sync_wanted), .lane_enable(lane_enable), .region_map(region_map), .absent_left(absent_left), .absent_right(absent_right),
    .accept_valid(accept_valid), .accept_summary(accept_summary), .accept_region(accept_region),
    .frame_ready(frame_ready),
    .close_valid(close_valid), .close_slot(close_slot), .close_late(close_late), .close_dead(close_dead),
    .close_tick(close_tick), .close_resync(close_resync), .close_gap(close_gap), .close_epoch(close_epoch),
    .core80(core80), .rst_core80(rst_core80), .info_valid(info_valid), .info(info), .info_ready(1'b1),
    .counter_clear(counter_clear), .summaries_dropped_count(summaries_dropped_count),
    .info_dropped_count(info_dropped_count));

  logic [REGIONS-1:0] result_valid, result_saturated;
  logic [15:0]        result_count [REGIONS];
  logic [19:0]        result_tot [REGIONS];

  for (genvar region = 0; region < REGIONS; region++) begin : g_region
    primitive_builder #(.REGION(region)) u_builder (
      .clk(sys40), .rst(rst_sys40),
      .accept_valid(accept_valid), .accept_region(accept_region),
      .accept_index(accept_summary.slot[2:0]), .accept_count(accept_summary.count),
      .accept_tot(accept_summary.tot_sum),
      .close_valid(close_valid), .close_index(close_slot[2:0]),
      .result_valid(result_valid[region]), .result_count(result_count[region]),
      .result_tot(result_tot[region]), .result_saturated(result_saturated[region]));
  end

  logic [PRIM_PAIRS-1:0] frame_word_valid, pair_room, sent_toggle, delayed_toggle;
  logic [63:0]           frame_word;
  logic                  frame_word_first;
  logic [31:0]           frames_sent, frames_delayed;

  primitive_frame u_frame (
    .clk(sys40), .rst(rst_sys40), .latency(latency_setting),
    .close_valid(close_valid), .close_slot(close_slot), .close_late(close_late), .close_dead(close_dead),
    .close_tick(close_tick), .close_resync(close_resync), .close_gap(close_gap), .close_epoch(close_epoch),
    .result_valid(result_valid[0]), .result_count(result_count), .result_tot(result_tot),
    .result_saturated(result_saturated),
    .frame_ready(frame_ready), .word_valid(frame_word_valid), .word_first(frame_word_first),
    .word_data(frame_word), .pair_room(pair_room));

  logic [PRIM_PAIRS-1:0] prim_pad;

  for (genvar pair = 0; pair < PRIM_PAIRS; pair++) begin : g_pair
    primitive_tx u_tx (
      .sys40(sys40), .rst_sys40(rst_sys40), .word_valid(frame_word_valid[pair]), .word_first(frame_word_first),
      .word_data(frame_word), .room(pair_room[pair]),
      .word80(pair < 2 ? word80 : word80_right), .edge160(edge160), .rst_word80(rst_word80),
      .free_ticks(pair < 2 ? word_free[15:0] : right_free[15:0]), .prim_pad(prim_pad[pair]),
      .sent_toggle(sent_toggle[pair]), .delayed_toggle(delayed_toggle[pair]));
  end

  primitive_counts u_counts (
    .clk(core80), .rst(rst_core80), .clear_counters(1'b0),
    .sent_toggle(sent_toggle), .delayed_toggle(delayed_toggle),
    .frames_sent(frames_sent), .frames_delayed(frames_delayed));

  // Checking
  int    checks = 0, errors = 0;
  bit    broken = 0;
  string break_mode = "";

  function automatic void check(input bit ok, input string text);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 40) $display("FAIL tb_prim_path: %s (at %0t ps)", text, $time);
    end
  endfunction

  // CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection
  function automatic logic [15:0] crc16(input byte unsigned data [], input int count);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= {data[i], 8'h00};
      for (int b = 0; b < 8; b++) crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    end
    return crc;
  endfunction

  // Sys40 edge time of every free-running tick, by its low 16 bits
  longint tick_time [int];
  always @(posedge sys40) begin
    #1;
    tick_time[int'(sys_free[15:0])] = $time - 1;
  end

  // Expected slots
  typedef struct {
    bit          used;
    int          lanes_expected;
    logic [MAX_LANES-1:0] taken;     // lanes whose summary the collector took
    bit          closed;
    logic [15:0] count [LANES];
    logic [19:0] tot [LANES];
    logic [MAX_LANES-1:0] received;  // lanes that reported the slot
    logic [MAX_LANES-1:0] reported_late;
    logic [MAX_LANES-1:0] reported_dead;
    logic [15:0] tick [LANES];
    bit          absent_left;
    bit          absent_right;
    logic [MAX_LANES-1:0] counted;   // derived in settled(): lanes whose summary enters the sums
    logic [MAX_LANES-1:0] late;
    logic [MAX_LANES-1:0] dead;
    logic [15:0] latest_tick;
    logic [MAX_LANES*3-1:0] map;
    logic [7:0]  flags_must;           // flag bits that must be set
    logic [7:0]  flags_care;           // flag bits that are checked
    bit          may_delay;
    int          frames;
    bit          delayed;
    longint      offset_ps;
  } expected_t;

  expected_t expected [slot_t];
  slot_t     first_slot;
  int        frames_checked = 0, infos_checked = 0;
  longint    earliest_ps = 64'sd1000000, latest_ps = -64'sd1000000;
  slot_t     next_info;

  // Lane queues in word80, kept as rings because Verilator loses entries of a queue
  // array that two processes share
  slot_summary_t sum_ring [LANES][64];
  int            sum_head [LANES], sum_tail [LANES];
  tick_t         sync_ring_marker [LANES][8];
  logic [15:0]   sync_ring_tick [LANES][8];
  int            sync_head [LANES], sync_tail [LANES];

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      sum_head[lane] = 0;
      sum_tail[lane] = 0;
      sync_head[lane] = 0;
      sync_tail[lane] = 0;
    end

  // Handshakes are judged on values sampled at the falling edge, before the rising edge
  // that takes them, to stay clear of the order of events at the rising edge. Each side's
  // lanes run on that side's word80.
  logic [LANES-1:0] sum_taken = '0, sync_taken = '0;

  for (genvar side = 0; side < 2; side++) begin : g_lane_side
    wire clock = side == 0 ? word80 : word80_right;

    always @(negedge clock) begin
      for (int lane = side * 12; lane < side * 12 + 12; lane++) begin
        sum_taken[lane]  <= sum_valid[lane] & sum_ready[lane];
        sync_taken[lane] <= lane_sync_valid[lane] & lane_sync_ready[lane];
      end
    end

    always @(posedge clock) begin
      for (int lane = side * 12; lane < side * 12 + 12; lane++) begin
        if (sum_taken[lane]) begin
          slot_t slot;
          slot = sum_ring[lane][sum_head[lane] % 64].slot;
          sum_head[lane]++;
          if (expected.exists(slot)) expected[slot].taken[lane] = 1'b1;
        end
        if (sync_taken[lane]) sync_head[lane]++;
        sum_valid[lane] <= sum_tail[lane] != sum_head[lane];
        sum[lane] <= sum_ring[lane][sum_head[lane] % 64];
        lane_sync_valid[lane] <= sync_tail[lane] != sync_head[lane];
        lane_sync_marker[lane] <= sync_ring_marker[lane][sync_head[lane] % 8];
        lane_sync_tick[lane] <= sync_ring_tick[lane][sync_head[lane] % 8];
      end
    end
  end

  // A lane closes a slot now, stamped with its word80 copy of the free-running tick
  task automatic close_lane(input int lane, input slot_t slot, input logic [15:0] count, input logic [19:0] tot,
                            input bit late, input bit dead);
    @(negedge word80);
    file_summary(lane, slot, count, tot, late, dead);
  endtask

  function automatic void file_summary(input int lane, input slot_t slot, input logic [15:0] count,
                                       input logic [19:0] tot, input bit late, input bit dead);
    slot_summary_t item;
    item.lane       = 5'(lane);
    item.slot       = slot;
    item.count      = count;
    item.tot_sum    = tot;
    item.late       = late;
    item.dead       = dead;
    item.close_tick = 16'(free_of(lane));
    sum_ring[lane][sum_tail[lane] % 64] = item;
    sum_tail[lane]++;
    if (expected.exists(slot)) begin
      expected_t entry;
      entry = expected[slot];
      entry.count[lane] = count;
      entry.tot[lane] = tot;
      entry.received[lane] = 1'b1;
      entry.reported_late[lane] = late;
      entry.reported_dead[lane] = dead;
      entry.tick[lane] = item.close_tick;
      expected[slot] = entry;
    end
  endfunction

  // A summary that must be dropped, kept out of the expected slots
  task automatic stray_summary(input int lane, input slot_t slot);
    slot_summary_t item;
    @(negedge word80);
    item = '0;
    item.lane       = 5'(lane);
    item.slot       = slot;
    item.count      = 16'd999;
    item.tot_sum    = 20'd99999;
    item.close_tick = word_free[15:0];
    sum_ring[lane][sum_tail[lane] % 64] = item;
    sum_tail[lane]++;
  endtask

  // Settings of each slot, copied when the tracker opens it: slots F to F+7 when board
  // time is loaded, and slot S+8 when it completes slot S
  logic [MAX_LANES*3-1:0] map_of [slot_t];
  logic [MAX_LANES-1:0]   enable_of [slot_t];
  bit                     loaded = 1'b0;
  int                     drops_expected = 0;

  always @(posedge sys40) begin
    if (!rst_sys40 && sys_valid && !loaded) begin
      loaded = 1'b1;
      for (int i = 0; i < 8; i++) begin
        map_of[sys_first_slot + 24'(i)] = region_map;
        enable_of[sys_first_slot + 24'(i)] = lane_enable;
      end
    end
    if (!rst_sys40 && close_valid) begin
      map_of[close_slot + 24'd8] = region_map;
      enable_of[close_slot + 24'd8] = lane_enable;
    end
  end

  function automatic bit enabled_in(input slot_t slot, input int lane);
    if (!enable_of.exists(slot)) begin
      check(0, $sformatf("slot %h is used before the tracker opened it", slot));
      return 1'b0;
    end
    return enable_of[slot][lane];
  endfunction

  // What the frame and the slot information of a slot must carry, from the lanes'
  // reports and the slot's own settings
  function automatic expected_t settled(input slot_t slot);
    expected_t entry;
    bit        tick_seen;
    logic [MAX_LANES-1:0] enable, absent;
    entry = expected[slot];
    enable = enable_of.exists(slot) ? enable_of[slot] : '0;
    absent = (entry.absent_left ? 26'h0000FFF : '0) | (entry.absent_right ? 26'h0FFF000 : '0);
    entry.map = map_of.exists(slot) ? map_of[slot] : '0;
    entry.counted = entry.received & enable & ~absent;
    entry.late = entry.reported_late & entry.counted;
    entry.dead = (entry.reported_dead & entry.counted) | (enable & absent);
    entry.lanes_expected = $countones(enable & ~absent & ((MAX_LANES'(1) << LANES) - 1));
    tick_seen = 1'b0;
    entry.latest_tick = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (entry.counted[lane] && (!tick_seen || $signed(entry.tick[lane] - entry.latest_tick) > 0)) begin
        entry.latest_tick = entry.tick[lane];
        tick_seen = 1'b1;
      end
    return entry;
  endfunction

  task automatic open_slot(input slot_t slot, input logic [7:0] must, input logic [7:0] care);
    expected_t entry;
    entry.used = 1'b1;
    entry.lanes_expected = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      entry.count[lane] = '0;
      entry.tot[lane] = '0;
      entry.tick[lane] = '0;
    end
    entry.taken = '0;
    entry.closed = 1'b0;
    entry.received = '0;
    entry.reported_late = '0;
    entry.reported_dead = '0;
    entry.absent_left = absent_left || (left_returning && slot_before(slot, left_return));
    entry.absent_right = absent_right;
    entry.counted = '0;
    entry.late = '0;
    entry.dead = '0;
    entry.latest_tick = '0;
    entry.map = '0;
    entry.flags_must = must;
    entry.flags_care = care;
    entry.may_delay = 1'b0;
    entry.frames = 0;
    entry.delayed = 1'b0;
    entry.offset_ps = 0;
    expected[slot] = entry;
  endtask

  function automatic void frame_bytes_of(input slot_t slot, output byte unsigned data [50]);
    expected_t entry;
    logic [287:0] records;
    logic [31:0]  late_mask, dead_mask;
    logic [7:0]   flags;
    bit           saturated;
    byte unsigned bytes [];
    entry = settled(slot);
    saturated = 1'b0;
    records = '0;
    for (int region = 0; region < REGIONS; region++) begin
      int count, tot;
      count = 0;
      tot = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (entry.counted[lane] && entry.map[lane*3 +: 3] == 3'(region)) begin
          count += int'(entry.count[lane]);
          tot   += int'(entry.tot[lane]);
        end
      if (count > 65535) begin count = 65535; saturated = 1'b1; end
      if (tot > 20'hFFFFF) begin tot = 20'hFFFFF; saturated = 1'b1; end
      records[287 - region * 36 -: 36] = {16'(count), 20'(tot)};
    end
    late_mask = 32'(entry.late);
    dead_mask = 32'(entry.dead);
    flags = entry.flags_must | (saturated ? 8'h04 : 8'h00);
    data[0] = slot[23:16];
    data[1] = slot[15:8];
    data[2] = slot[7:0];
    for (int i = 0; i < 36; i++) data[3 + i] = records[287 - i * 8 -: 8];
    for (int i = 0; i < 4; i++) begin
      data[39 + i] = late_mask[31 - i * 8 -: 8];
      data[43 + i] = dead_mask[31 - i * 8 -: 8];
    end
    data[47] = flags;
    bytes = new[48];
    for (int i = 0; i < 48; i++) bytes[i] = data[i];
    {data[48], data[49]} = crc16(bytes, 48);
  endfunction

  // Completion: the tracker closes a slot only after every enabled lane's summary
  always @(posedge sys40) begin
    if (!rst_sys40 && close_valid) begin
      if (expected.exists(close_slot)) begin
        expected_t entry;
        logic [MAX_LANES-1:0] wanted;
        entry = settled(close_slot);
        wanted = enable_of[close_slot] & ~(entry.absent_left ? 26'h0000FFF : '0)
               & ~(entry.absent_right ? 26'h0FFF000 : '0) & ((MAX_LANES'(1) << LANES) - 1);
        check((entry.taken & wanted) == wanted,
              $sformatf("slot %h closed before the summaries of lanes %h", close_slot, wanted & ~entry.taken));
        check(!expected[close_slot].closed, $sformatf("slot %h closed twice", close_slot));
        expected[close_slot].closed = 1'b1;
      end else check(0, $sformatf("slot %h closed, no lane closed it", close_slot));
    end
  end

  // Slot information in core80, in slot order
  always @(posedge core80) begin
    if (!rst_core80 && info_valid) begin
      if (expected.exists(info.slot)) begin
        expected_t entry;
        check(info.slot == next_info, $sformatf("slot information for %h, expected %h", info.slot, next_info));
        entry = settled(info.slot);
        check(info.late_mask == entry.late,
              $sformatf("slot %h information late mask %h, expected %h", info.slot, info.late_mask, entry.late));
        check(info.dead_mask == entry.dead,
              $sformatf("slot %h information dead mask %h, expected %h", info.slot, info.dead_mask, entry.dead));
        check(!info.gap, $sformatf("slot %h information has the gap flag", info.slot));
        infos_checked++;
        next_info = info.slot + 24'd1;
      end
    end
  end

  // Pair receivers: sample each bit in its middle, find the comma, decode and check
  // disparity, and collect frames
  logic [10:0] decode_table [1024];
  bit          decode_known [1024];

  initial begin
    for (int rd = 0; rd < 2; rd++) begin
      for (int value = 0; value < 256; value++) begin
        logic [10:0] code;
        code = encode(8'(value), 1'b0, rd[0]);
        decode_table[code[9:0]] = {1'b0, 2'b00, 8'(value)};
        decode_known[code[9:0]] = 1'b1;
      end
      foreach (K_CODES[i]) begin
        logic [10:0] code;
        code = encode(K_CODES[i], 1'b1, rd[0]);
        decode_table[code[9:0]] = {1'b1, 2'b00, K_CODES[i]};
        decode_known[code[9:0]] = 1'b1;
      end
    end
  end

  typedef struct {
    int           pair;
    longint       start_ps;
    byte unsigned data [50];
    int           length;
  } frame_t;

  frame_t received [$];
  int     idle_symbols [PRIM_PAIRS];

  for (genvar pair = 0; pair < PRIM_PAIRS; pair++) begin : g_receiver
    logic [9:0] window = '0;
    longint     bit_start [10];
    bit         locked = 1'b0;
    int         bit_count = 0;
    logic       rd = 1'b0;
    bit         in_frame = 1'b0;
    bit         after_frame = 1'b0;
    frame_t     frame;

    initial begin
      #(3125 + 1562);
      forever begin
        for (int i = 0; i < 9; i++) bit_start[i] = bit_start[i + 1];
        bit_start[9] = $time - 1562;
        window = {prim_pad[pair], window[9:1]};
        if (!locked) begin
          if (window == 10'b0101111100 || window == 10'b1010000011) begin
            locked = 1'b1;
            bit_count = 0;
            rd = (window == 10'b0101111100);
          end
        end else begin
          bit_count++;
          if (bit_count == 10) begin
            bit_count = 0;
            receive_symbol(window, bit_start[0]);
          end
        end
        #3125;
      end
    end

    task automatic receive_symbol(input logic [9:0] code, input longint start_ps);
      logic [10:0] symbol, recoded;
      bit          is_k;
      logic [7:0]  value;
      if (rst_word80) return;
      if (!decode_known[code]) begin
        check(0, $sformatf("pair %0d code error %b", pair, code));
        return;
      end
      symbol = decode_table[code];
      is_k = symbol[10];
      value = symbol[7:0];
      recoded = encode(value, is_k, rd);
      check(recoded[9:0] == code, $sformatf("pair %0d disparity error on %s%h", pair, is_k ? "K " : "", value));
      rd = recoded[10];
      if (!in_frame) begin
        if (is_k && value == K27_7) begin
          check(after_frame || idle_symbols[pair] > 0, $sformatf("pair %0d frame without idles before it", pair));
          in_frame = 1'b1;
          frame.pair = pair;
          frame.start_ps = start_ps;
          frame.length = 0;
        end else begin
          check(is_k && value == K28_5, $sformatf("pair %0d sends %s%h between frames", pair, is_k ? "K " : "D ", value));
          idle_symbols[pair]++;
          after_frame = 1'b0;
        end
      end else if (is_k) begin
        check(value == K29_7, $sformatf("pair %0d control %h inside a frame", pair, value));
        check(frame.length == 50, $sformatf("pair %0d frame of %0d data symbols", pair, frame.length));
        in_frame = 1'b0;
        after_frame = 1'b1;
        idle_symbols[pair] = 0;
        received.push_back(frame);
      end else begin
        if (frame.length < 50) frame.data[frame.length] = value;
        frame.length++;
      end
    endtask
  end

  // Frame checker. The end of each pair's last frame is kept, because a frame still on the
  // line at the next one's due tick holds that one back.
  int     delayed_seen = 0, delayed_behind = 0;
  longint pair_end_ps [PRIM_PAIRS];
  bit     pair_on_time [PRIM_PAIRS];
  slot_t  burst_first;
  bit     copy_sent = 1'b0;

  initial
    for (int pair = 0; pair < PRIM_PAIRS; pair++) begin
      pair_end_ps[pair] = -1;
      pair_on_time[pair] = 1'b1;
    end

  always @(posedge sys40) begin
    while (received.size() > 0) begin
      frame_t       frame;
      slot_t        slot;
      byte unsigned want [50];
      longint       due_ps, offset_ps, end_ps;
      int           due_tick, mismatches;
      bit           delayed, busy;
      string        note;
      frame = received.pop_front();
      slot = {frame.data[0], frame.data[1], frame.data[2]};
      if (!expected.exists(slot)) begin
        check(0, $sformatf("frame for slot %h, which was never closed", slot));
        continue;
      end
      check(expected[slot].frames == 0, $sformatf("slot %h sent again", slot));
      expected[slot].frames++;
      if (expected[slot].frames > 1) continue;

      // +break=twice hands the checker the first frame of the burst a second time
      if (break_mode == "twice" && slot == burst_first && !copy_sent) begin
        copy_sent = 1'b1;
        received.push_back(frame);
      end

      check(frame.pair == int'(slot[1:0]), $sformatf("slot %h sent on pair %0d", slot, frame.pair));
      frame_bytes_of(slot, want);
      mismatches = 0;
      for (int i = 0; i < 47; i++)
        if (frame.data[i] != want[i]) begin
          mismatches++;
          check(0, $sformatf("slot %h byte %0d is %h, expected %h", slot, i, frame.data[i], want[i]));
        end
      check((frame.data[47] & expected[slot].flags_care) == (want[47] & expected[slot].flags_care),
            $sformatf("slot %h flags %h, expected %h in bits %h", slot, frame.data[47], want[47], expected[slot].flags_care));

      // The CRC must cover the bytes as sent, and match ours when everything else did
      begin
        byte unsigned bytes [];
        bytes = new[48];
        for (int i = 0; i < 48; i++) bytes[i] = frame.data[i];
        check({frame.data[48], frame.data[49]} == crc16(bytes, 48) ^ 16'(broken && frames_checked == 3),
              $sformatf("slot %h CRC %h does not cover its bytes", slot, {frame.data[48], frame.data[49]}));
      end
      if (mismatches == 0 && expected[slot].flags_care == 8'hFF)
        check({frame.data[48], frame.data[49]} == {want[48], want[49]},
              $sformatf("slot %h CRC %h, expected %h", slot, {frame.data[48], frame.data[49]}, {want[48], want[49]}));

      // +break=flag reads every delayed flag as clear
      delayed = frame.data[47][4] && break_mode != "flag";
      end_ps = frame.start_ps + 52 * SYMBOL_PS;

      // Start: first symbol boundary at or after the scheduled instant, which lies 6.25 ns
      // before the sys40 edge of tick latest stamp + D at divider phase 0 and 12.5 ns before
      // it at phase 1, or right after the previous frame of the pair when that one is still
      // on the line
      due_tick = int'(16'(settled(slot).latest_tick + 16'(latency)));
      if (tick_time.exists(due_tick)) begin
        due_ps = tick_time[due_tick] - (frame.pair < 2 ? 6250 : 12500);
        busy = pair_end_ps[frame.pair] > due_ps;
        if (expected[slot].may_delay && break_mode == "late") frame.start_ps += SYMBOL_PS;
        if (expected[slot].may_delay && break_mode == "early") frame.start_ps -= 2 * SYMBOL_PS;
        offset_ps = frame.start_ps - due_ps;
        note = busy ? ", behind the previous frame" : "";
        if (delayed) note = {note, ", delayed"};
        $display("tb_prim_path: slot %h on pair %0d starts %0d ps after its scheduled instant%s", slot, frame.pair, offset_ps, note);
        if (delayed && expected[slot].may_delay) begin
          check(offset_ps >= 0, $sformatf("delayed slot %h starts %0d ps before its scheduled instant", slot, -offset_ps));
        end else begin
          if (offset_ps < earliest_ps) earliest_ps = offset_ps;
          if (offset_ps > latest_ps) latest_ps = offset_ps;
          check(offset_ps >= 0 && offset_ps < SYMBOL_PS,
                $sformatf("slot %h starts %0d ps after its scheduled instant, outside one symbol", slot, offset_ps));
        end
        if (busy) begin
          check(frame.start_ps == pair_end_ps[frame.pair],
                $sformatf("slot %h starts %0d ps after the previous frame of pair %0d ended", slot,
                          frame.start_ps - pair_end_ps[frame.pair], frame.pair));
          if (delayed && pair_on_time[frame.pair])
            check(offset_ps <= 2 * SYMBOL_PS, $sformatf("slot %h is %0d ps late behind an on-time frame", slot, offset_ps));
          if (delayed) delayed_behind++;
        end
        expected[slot].offset_ps = offset_ps;
      end else check(0, $sformatf("slot %h due tick %0d never seen", slot, due_tick));

      if (delayed) delayed_seen++;
      expected[slot].delayed = delayed;
      pair_end_ps[frame.pair] = end_ps;
      pair_on_time[frame.pair] = !delayed;
      frames_checked++;
    end
  end

  // Every frame of a group exactly once, and the delayed count up to date
  task automatic check_group(input slot_t slot, input int count);
    repeat (20) @(posedge sys40);
    for (int i = 0; i < count; i++)
      check(expected[slot + 24'(i)].frames == 1,
            $sformatf("slot %h arrived %0d times", slot + 24'(i), expected[slot + 24'(i)].frames));
    check(frames_delayed == 32'(delayed_seen),
          $sformatf("%0d frames counted as delayed, %0d carried the flag", frames_delayed, delayed_seen));
  endtask

  // Summaries of every enabled lane for one slot, in random order, with random hits
  task automatic close_all(input slot_t slot, input int skip_lane, input int hold_lane);
    int order [$];
    int disabled [$];
    for (int lane = 0; lane < LANES; lane++)
      if (lane != skip_lane && lane != hold_lane && !(absent_left && lane < 12) && !(absent_right && lane >= 12))
        if (enabled_in(slot, lane)) order.push_back(lane);
        else disabled.push_back(lane);
    order.shuffle();
    // Lanes disabled for the slot go first, so they are seen before the slot completes
    order = {disabled, order};
    foreach (order[i]) begin
      int count;
      count = $urandom_range(0, 300);
      if (!enabled_in(slot, order[i])) close_lane(order[i], slot, 16'(count + 1), 20'(count * 7), 1'b0, 1'b1);
      else close_lane(order[i], slot, 16'(count), 20'(count * $urandom_range(0, 255)), 1'b0, 1'b0);
      if ($urandom_range(0, 3) == 0) repeat ($urandom_range(1, 6)) @(negedge word80);
    end
  endtask

  task automatic wait_board(input tick_t target);
    while (time_before(word_board, target)) @(posedge word80);
  endtask

  function automatic tick_t start_of(input slot_t slot);
    return {slot, 8'd0};
  endfunction

  // Holding back one lane: no close and no frame while its summary is missing
  task automatic hold_then_close(input slot_t slot, input int lane);
    int frames_before;
    frames_before = frames_checked + received.size();
    repeat (120) @(negedge word80);
    check(!expected[slot].closed, $sformatf("slot %h closed while lane %0d had not closed it", slot, lane));
    check(frames_checked + received.size() == frames_before, $sformatf("frame sent while slot %h was open", slot));
    close_lane(lane, slot, 16'd17, 20'd1700, 1'b0, 1'b0);
  endtask

  // Slots S to S+3 close together. One lane holds all four until the cap closes S, then
  // catches up on the other three in the next word80 cycles. Every lane then closes S+4 as
  // early as a watermark allows, the tolerance ahead of board time, which puts its closing
  // tick 64 ticks after that of S, less than a frame.
  task automatic close_burst(input slot_t slot, input int lane, output int delayed);
    for (int i = 0; i <= 4; i++) begin
      open_slot(slot + 24'(i), 8'h00, 8'hEF);
      expected[slot + 24'(i)].may_delay = 1'b1;
    end

    // Other lanes on time
    for (int i = 0; i < 4; i++) begin
      wait_board(start_of(slot + 24'(i + 1)) + 32'd3);
      close_all(slot + 24'(i), -1, lane);
    end

    // Held lane: cap, then catch-up
    wait_board(start_of(slot + 1) + DEF_CAP);
    close_lane(lane, slot, 16'd60, 20'd6000, 1'b1, 1'b0);
    for (int i = 1; i < 4; i++) close_lane(lane, slot + 24'(i), 16'(60 + i), 20'(6000 + 100 * i), 1'b0, 1'b0);

    // Slot S+4 from every enabled lane in one word80 cycle. A disabled lane can only close
    // it by the dead rule, after its end.
    wait_board(start_of(slot + 5) - 32'(DEF_TOLERANCE));
    @(negedge word80);
    for (int other = 0; other < LANES; other++)
      if (enabled_in(slot + 4, other)) begin
        int count;
        count = $urandom_range(0, 300);
        file_summary(other, slot + 4, 16'(count), 20'(count * $urandom_range(0, 255)), 1'b0, 1'b0);
      end
    // That summary comes after S+4 has completed, so it is dropped, and counted when the
    // lane is enabled by then
    wait_board(start_of(slot + 5) + 32'd3);
    while (!expected[slot + 4].closed) @(negedge word80);
    for (int other = 0; other < LANES; other++)
      if (!enabled_in(slot + 4, other)) begin
        close_lane(other, slot + 4, 16'd5, 20'd500, 1'b0, 1'b1);
        if (lane_enable[other]) drops_expected++;
      end

    wait_board(start_of(slot + 5) + 32'd200);
    check_group(slot, 5);
    delayed = 0;
    for (int i = 0; i < 4; i++) delayed += int'(expected[slot + 24'(i)].delayed);
    $display("tb_prim_path: slots %h to %h closed together, %0d of 4 frames delayed", slot, slot + 24'd3, delayed);
  endtask

  initial begin
    int    waited, delayed_first, delayed_second;
    slot_t slot;
    if (!$value$plusargs("break=%s", break_mode) && $test$plusargs("break")) break_mode = "crc";
    broken = break_mode == "crc";
    if ($value$plusargs("latency=%d", latency)) ;
    begin
      byte unsigned text [] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
      check(crc16(text, 9) == 16'h29B1, "CRC-16 reference fails its check value");
    end

    repeat (4) @(posedge sys40);
    rst_sys40 <= 1'b0;
    rst_core80 <= 1'b0;
    rst_word80 <= 1'b0;
    repeat (40) @(posedge sys40);

    // Power-up: two lanes send markers until board time is set
    waited = 0;
    while (!sys_valid && waited < 100) begin
      for (int lane = 0; lane < LANES; lane += 12)
        if (word_sync_wanted) begin
          @(negedge word80);
          sync_ring_marker[lane][sync_tail[lane] % 8] = free_of(lane) + FRONT_END - tick_t'(lane);
          sync_ring_tick[lane][sync_tail[lane] % 8] = 16'(free_of(lane));
          sync_tail[lane]++;
        end
      repeat (80) @(negedge word80);
      waited++;
    end
    check(sys_valid, "board time never set");
    wait_board(start_of(word_first_slot) - 32'd100);
    first_slot = word_first_slot;
    next_info = first_slot;
    $display("tb_prim_path: board time set, first slot %h, latency %0d ticks", first_slot, latency);

    // Slot F, every lane in random order, the last one held back. First frame of the epoch.
    slot = first_slot;
    open_slot(slot, 8'h08, 8'hFE);
    wait_board(start_of(slot + 1) + 32'd3);
    close_all(slot, -1, 7);
    hold_then_close(slot, 7);

    // Slot F+1, ordinary
    slot = first_slot + 1;
    open_slot(slot, 8'h00, 8'hFF);
    wait_board(start_of(slot + 1) + 32'd3);
    close_all(slot, -1, 16);
    hold_then_close(slot, 16);

    // Slots F+2 to F+4: lane 5 is late for F+2 and closes it by the cap, then catches up
    for (int i = 2; i <= 4; i++) open_slot(first_slot + 24'(i), 8'h00, 8'hFF);
    wait_board(start_of(first_slot + 3) + 32'd3);
    close_all(first_slot + 2, 5, -1);
    wait_board(start_of(first_slot + 4) + 32'd3);
    close_all(first_slot + 3, 5, -1);
    wait_board(start_of(first_slot + 5) + 32'd3);
    close_all(first_slot + 4, 5, -1);
    check(!expected[first_slot + 2].closed, "slot F+2 closed before its late lane");
    wait_board(start_of(first_slot + 3) + DEF_CAP);
    close_lane(5, first_slot + 2, 16'd40, 20'd4000, 1'b1, 1'b0);
    close_lane(5, first_slot + 3, 16'd41, 20'd4100, 1'b0, 1'b0);
    close_lane(5, first_slot + 4, 16'd42, 20'd4200, 1'b0, 1'b0);

    // Slot F+5: lane 9 is dead
    slot = first_slot + 5;
    open_slot(slot, 8'h00, 8'hFF);
    wait_board(start_of(slot + 1) + 32'd3);
    close_lane(9, slot, 16'd0, 20'd0, 1'b0, 1'b1);
    close_all(slot, 9, -1);

    // A summary for a completed slot and one beyond the eight in flight are dropped and
    // counted, and the clear empties the count
    while (!expected[first_slot + 5].closed) @(negedge word80);
    stray_summary(0, first_slot + 1);
    stray_summary(1, first_slot + 40);
    repeat (100) @(negedge word80);
    check(summaries_dropped_count == 32'd2, $sformatf("%0d summaries counted as dropped, expected 2",
                                                      summaries_dropped_count));
    @(negedge sys40);
    counter_clear = 1'b1;
    @(negedge sys40);
    counter_clear = 1'b0;
    @(negedge sys40);
    check(summaries_dropped_count == 32'd0, "dropped summaries not cleared");

    // New region map and LANE_ENABLE once F+5 has completed. F+6 to F+13 are open by then
    // and keep the old settings, so F+14, opened when F+6 completes, is the first with the
    // new ones. Lane 20 is disabled and lane 23 enabled.
    @(negedge sys40);
    for (int lane = 0; lane < MAX_LANES; lane++) region_map[lane*3 +: 3] = 3'((lane * 5 + 2) % 8);
    lane_enable[SWITCHED] = 1'b0;
    lane_enable[DISABLED] = 1'b1;

    // Slot F+6, all its summaries after the change
    slot = first_slot + 6;
    open_slot(slot, 8'h00, 8'hFF);
    wait_board(start_of(slot + 1) + 32'd3);
    close_all(slot, -1, -1);
    while (!expected[slot].closed) @(negedge word80);
    repeat (2) @(negedge sys40);
    check(map_of[first_slot + 13] == default_map() && enable_of[first_slot + 13][SWITCHED]
          && !enable_of[first_slot + 13][DISABLED], "slot F+13 was not opened with the old settings");
    check(map_of[first_slot + 14] == region_map && !enable_of[first_slot + 14][SWITCHED]
          && enable_of[first_slot + 14][DISABLED], "slot F+14 was not opened with the new settings");

    // Slot F+7 on the old map, with region 1 saturated in count and ToT
    slot = first_slot + 7;
    open_slot(slot, 8'h04, 8'hFF);
    wait_board(start_of(slot + 1) + 32'd3);
    close_lane(3, slot, 16'd40000, 20'hFFFFF, 1'b0, 1'b0);
    close_lane(4, slot, 16'd30000, 20'hFFFFF, 1'b0, 1'b0);
    close_all(slot, 3, 4);

    // Slot F+8: the left side is absent and its lanes count as dead
    repeat (400) @(negedge word80);
    @(negedge core80);
    absent_left = 1'b1;
    slot = first_slot + 8;
    open_slot(slot, 8'h00, 8'h00);
    wait_board(start_of(slot + 1) + 32'd3);
    close_all(slot, -1, -1);

    // Left side back once F+8 is out
    while (!expected[first_slot + 8].closed) @(negedge word80);
    repeat (40) @(negedge word80);
    @(negedge core80);
    absent_left = 1'b0;
    left_returning = 1'b1;
    left_return = slot_t'(word_board >> 8) + 24'd2;
    repeat (40) @(negedge word80);

    // Slots F+9 to F+13 in a burst held by lane 13
    burst_first = first_slot + 9;
    close_burst(first_slot + 9, 13, delayed_first);

    // Slot F+14 on the new settings while core80 is held in reset. Lane 20 sends nothing and
    // must not be waited for. The frame must leave, and the slot information is dropped.
    slot = first_slot + 14;
    open_slot(slot, 8'h00, 8'hFF);
    @(negedge core80);
    rst_core80 = 1'b1;
    wait_board(start_of(slot + 1) + 32'd3);
    close_all(slot, -1, SWITCHED);
    waited = 0;
    while (expected[slot].frames == 0 && waited < 1000) begin
      @(negedge word80);
      waited++;
    end
    check(expected[slot].frames == 1, "no frame while core80 is in reset");
    check(info_dropped_count == 32'd1, $sformatf("%0d slot information words dropped, expected 1",
                                                 info_dropped_count));
    @(negedge core80);
    rst_core80 = 1'b0;
    next_info = slot + 24'd1;
    $display("tb_prim_path: slot %h completed and sent while core80 was in reset", slot);

    // Slots F+15 to F+19 in a burst held by lane 2. Ticks and symbols line up every five
    // ticks, and in one phase of the five the frame of S+4 starts on time right after that
    // of S. Six slots on, the phase has moved by one, so at most one burst can miss the case.
    close_burst(first_slot + 15, 2, delayed_second);

    check_group(first_slot, 20);
    check(frames_checked == 20, $sformatf("%0d frames received, expected 20", frames_checked));
    check(frames_sent == 32'(frames_checked), $sformatf("%0d frames counted as sent, %0d received", frames_sent, frames_checked));
    check(delayed_behind > 0, "no frame was delayed behind the previous frame of its pair");
    $display("tb_prim_path: on-time frames start %0d to %0d ps after their scheduled instants", earliest_ps, latest_ps);
    check(latest_ps - earliest_ps < SYMBOL_PS, "frame starts spread over more than one symbol");
    check(infos_checked >= 18, $sformatf("%0d slot information words, expected at least 18", infos_checked));
    check(summaries_dropped_count == 32'(drops_expected),
          $sformatf("%0d summaries dropped after the clear, expected %0d", summaries_dropped_count, drops_expected));
    if (errors == 0)
      $display("PASS tb_prim_path: %0d checks, %0d frames, latency %0d ticks, %0d delayed (%0d and %0d of four closing together)",
               checks, frames_checked, latency, frames_delayed, delayed_first, delayed_second);
    else $fatal(1, "FAIL tb_prim_path: %0d of %0d checks failed", errors, checks);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL tb_prim_path: time-out");
  end
endmodule
