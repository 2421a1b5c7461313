// provins-daq board image.
// Lanes on the left and right edges feed their burst buffers, the slot merger
// files the merged hits into the SRAM through the page writer, and the request
// queue, extractors and network stack answer trigger requests. The primitive
// path runs beside them on the system clock.
module provins_top
  import daq_pkg::*;
  import reg_types_pkg::*;
#(
  parameter int NUM_LANES = 24,
  parameter logic [31:0] BUILD_STAMP = 32'd0
) (
  input  logic                 sys_clk_p,
  input  logic [NUM_LANES-1:0] lane_p,
  input  logic                 request_p,
  output logic [3:0]           prim_p,
  output logic                 busy_p,
  input  logic                 xtal_25m,

  output logic                 sram_clk,
  output logic [20:0]          sram_a,
  inout  wire  [35:0]          sram_dq,
  output logic                 sram_cen_n,
  output logic                 sram_ce_n,
  output logic                 sram_we_n,
  output logic                 sram_adv_ld,
  output logic                 sram_oe_n,
  output logic                 sram_bw_n,
  output logic                 sram_zz,
  output logic                 sram_mode,

  output logic                 rgmii_txc,
  output logic [3:0]           rgmii_txd,
  output logic                 rgmii_tx_ctl,
  input  logic                 rgmii_rxc,
  input  logic [3:0]           rgmii_rxd,
  input  logic                 rgmii_rx_ctl,
  output logic                 mdc,
  inout  wire                  mdio,
  output logic                 phy_reset_n,

  output logic                 flash_cs_n,
  output logic                 flash_mosi,
  output logic                 flash_wp_n,
  output logic                 flash_hold_n,
  input  logic                 flash_miso,
  input  logic                 board_reset_n,
  inout  wire                  i2c_scl,
  inout  wire                  i2c_sda,
  output logic [3:0]           led,
  input  logic [1:0]           board_id
);

  // Lane placement: lanes 0-11 and 24 sit on the left edge, 12-23 and 25 on the right
  function automatic logic on_left(input int lane);
    return lane < 12 || lane == 24;
  endfunction

  function automatic logic [31:0] side_mask(input logic left);
    logic [31:0] mask;
    mask = '0;
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (on_left(lane) == left) mask[lane] = 1'b1;
    return mask;
  endfunction

  localparam logic [31:0] LEFT_MASK  = side_mask(1'b1);
  localparam logic [31:0] RIGHT_MASK = side_mask(1'b0);
  localparam int LEFT_LANES  = $countones(LEFT_MASK);
  localparam int RIGHT_LANES = $countones(RIGHT_MASK);

  // Cycles between two takes of a lane's pre-count, set by the larger side
  localparam int STAT_ROUND = STAT_SLOTS * (LEFT_LANES > RIGHT_LANES ? LEFT_LANES : RIGHT_LANES);

  // Position of a lane among the lanes of its side
  function automatic int side_index(input int lane);
    int index;
    index = 0;
    for (int other = 0; other < lane; other++)
      if (on_left(other) == on_left(lane)) index++;
    return index;
  endfunction

  // Neighbouring lanes of a side share their copies of board time and the settings
  localparam int LEFT_PAIRS = (LEFT_LANES + 1) / 2;
  localparam int PAIRS      = LEFT_PAIRS + (RIGHT_LANES + 1) / 2;

  function automatic int pair_of(input int lane);
    return on_left(lane) ? side_index(lane) / 2 : LEFT_PAIRS + side_index(lane) / 2;
  endfunction

  // Lane of a side's position
  function automatic int side_lane(input logic left, input int index);
    int count;
    count = 0;
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (on_left(lane) == left) begin
        if (count == index) return lane;
        count++;
      end
    return 0;
  endfunction

  // Clocks and resets
  logic edge160_left, edge160_right, word80_left, word80_right, sys40, core80, sram100, sram100_rd;
  logic tx125;
  logic rst_sys40, rst_word80_left, rst_word80_right, rst_core80, rst_sram100, rst_sram100_rd;
  logic rst_tx125, rst_rx125, rst_word80_right_ctl;
  logic [6:0] domain_reset;
  logic drained_left, drained_right, absent_left, absent_right, bb_wr_rst_left, bb_wr_rst_right;
  logic sys40_present, pll_sys_locked, pll_xtal_locked, pll_eth_locked, sys40_loss;

  clock_reset #(.SRAM_RD_PHASE(248)) u_clock (
    .sys_clk_pad(sys_clk_p), .xtal_pad(xtal_25m), .rx125(rgmii_rxc), .board_reset_n(board_reset_n),
    .edge160_left(edge160_left), .edge160_right(edge160_right),
    .word80_left(word80_left), .word80_right(word80_right),
    .sys40(sys40), .core80(core80), .sram100(sram100), .sram100_rd(sram100_rd),
    .tx125(tx125),
    .rst_sys40(rst_sys40), .rst_word80_left(rst_word80_left), .rst_word80_right(rst_word80_right),
    .rst_core80(rst_core80), .rst_sram100(rst_sram100), .rst_sram100_rd(rst_sram100_rd),
    .rst_tx125(rst_tx125), .rst_rx125(rst_rx125), .rst_word80_right_ctl(rst_word80_right_ctl),
    .domain_reset(domain_reset), .drained_left(drained_left), .drained_right(drained_right),
    .absent_left(absent_left), .absent_right(absent_right),
    .bb_wr_rst_left(bb_wr_rst_left), .bb_wr_rst_right(bb_wr_rst_right),
    .sys40_present(sys40_present), .pll_sys_locked(pll_sys_locked),
    .pll_xtal_locked(pll_xtal_locked), .pll_eth_locked(pll_eth_locked), .sys40_loss(sys40_loss));

  // core80 reset copies
  // The large core80 units take their reset through a register each, which the
  // placer puts beside the unit, because the one reset net reached across the die
  // within a core80 cycle. All copies are one cycle late, so the units they feed
  // leave reset together. The copies power up asserted, so that no unit sees a
  // core80 edge outside reset before its first reset. The page table's next-table
  // flag has no reset and depends on this.
  /* verilator lint_off PROCASSINIT */
  logic       rst_core_merge = 1'b1, rst_core_store = 1'b1, rst_core_sram = 1'b1;
  logic       rst_core_net = 1'b1;
  logic [3:0] rst_core_extract = '1;
  /* verilator lint_on PROCASSINIT */

  (* keep *) always_ff @(posedge core80) begin
    rst_core_merge   <= rst_core80;
    rst_core_store   <= rst_core80;
    rst_core_sram    <= rst_core80;
    rst_core_net     <= rst_core80;
    rst_core_extract <= {4{rst_core80}};
  end

  // The network stack's transmit side sits at the far edge from the clock
  // block, so it takes the tx125 reset through a register of its own as well
  logic rst_tx125_net;

  (* keep *) always_ff @(posedge tx125) rst_tx125_net <= rst_tx125;

  // Settings from the register block (core80)
  reg_settings_t settings;
  logic          clear_counters;

  // Status read chain: register block, network, SRAM, page table, queue, merger, board words
  status_link_t status_request, status_net, status_sram, status_table, status_queue, status_merge;
  status_link_t status_answer;

  // Counter clear
  // Every counting unit zeroes its own counters on the register block's clear
  // pulse. The core80 units take it through a register each, like their resets,
  // and the other domains through a toggle. The toggles take the control reset,
  // because a toggle cleared by a core80 reset would reach the other domains as
  // one more clear, and their counters keep their values over that reset.
  logic clear_merge, clear_store, clear_sram;
  logic clear_sys40, clear_word80_right;

  (* keep *) always_ff @(posedge core80) begin
    clear_merge <= clear_counters;
    clear_store <= clear_counters;
    clear_sram  <= clear_counters;
  end

  cdc_pulse u_clear_sys40 (
    .src_clk(core80), .src_rst(!pll_xtal_locked), .src_pulse(clear_counters),
    .dst_clk(sys40), .dst_rst(rst_sys40), .dst_pulse(clear_sys40));
  cdc_pulse u_clear_right (
    .src_clk(core80), .src_rst(!pll_xtal_locked), .src_pulse(clear_counters),
    .dst_clk(word80_right), .dst_rst(rst_word80_right), .dst_pulse(clear_word80_right));

  // Board time in sys40 and its copies
  logic        sync_valid;
  logic [4:0]  sync_lane;
  tick_t       sync_marker;
  logic [15:0] sync_tick;
  logic        continue_valid;
  tick_t       continue_time;
  tick_t       sys_free, sys_offset, sys_board;
  logic        sys_board_valid, sys_sync_wanted;
  slot_t       sys_first_slot;
  logic [15:0] sys_epoch;
  logic        sys_gap_valid, sys_resync_valid, sys_epoch_start;
  slot_t       sys_gap_first;
  logic [15:0] sys_tolerance, sys_latency;
  logic [31:0] sys_expiry;
  logic [MAX_LANES*3-1:0] sys_region_map;
  logic [MAX_LANES-1:0]   sys_lane_enable;

  settings_bridge #(.WIDTH(16 + 16 + 32 + MAX_LANES * 3 + MAX_LANES),
                    .RESET_VALUE({DEF_TOLERANCE, DEF_LATENCY, DEF_EXPIRY, {MAX_LANES*3{1'b0}},
                                  {MAX_LANES{1'b0}}})) u_sys_settings (
    .src_clk(core80), .src_rst(rst_core80),
    .src_value({settings.tolerance, settings.latency, settings.expiry, settings.region_map, settings.lane_enable}),
    .dst_clk(sys40), .dst_rst(rst_sys40),
    .dst_value({sys_tolerance, sys_latency, sys_expiry, sys_region_map, sys_lane_enable}));

  board_time #(.NUM_LANES(NUM_LANES)) u_board_time (
    .clk(sys40), .rst(rst_sys40),
    .sync_valid(sync_valid), .sync_lane(sync_lane), .sync_marker(sync_marker), .sync_tick(sync_tick),
    .continue_valid(continue_valid), .continue_time(continue_time),
    .tolerance(sys_tolerance), .expiry(sys_expiry), .window_ticks(DEF_RESYNC_WINDOW),
    .free_ticks(sys_free), .offset(sys_offset), .board(sys_board), .board_valid(sys_board_valid),
    .sync_wanted(sys_sync_wanted), .first_slot(sys_first_slot), .epoch(sys_epoch),
    .gap_valid(sys_gap_valid), .gap_first(sys_gap_first), .resync_valid(sys_resync_valid),
    .epoch_start(sys_epoch_start));

  // word80 copies, one per side
  tick_t       side_free [2], side_board [2];
  slot_t       side_first_slot [2];
  logic        side_valid [2], side_sync_wanted [2], side_lanes_valid [2];
  logic        word80_side [2], rst_word80_side [2], edge160_side [2];
  lane_cfg_t   side_cfg [2];

  assign word80_side     = '{word80_right, word80_left};
  assign rst_word80_side = '{rst_word80_right, rst_word80_left};
  assign edge160_side    = '{edge160_right, edge160_left};

  for (genvar side = 0; side < 2; side++) begin : g_side
    tick_t       offset_unused, board_unused;
    logic [15:0] epoch_unused;
    logic        update_unused;
    logic [MAX_LANES-1:0] lane_enable;
    logic [15:0] tolerance, cap, dead_timeout;

    time_bridge u_time (
      .src_clk(sys40), .src_rst(rst_sys40), .src_free(sys_free), .src_offset(sys_offset),
      .src_first_slot(sys_first_slot), .src_valid(sys_board_valid), .src_sync_wanted(sys_sync_wanted),
      .src_epoch(sys_epoch),
      .dst_clk(word80_side[side]), .dst_rst(rst_word80_side[side]),
      .dst_free(side_free[side]), .dst_offset(offset_unused), .dst_first_slot(side_first_slot[side]),
      .dst_valid(side_valid[side]), .dst_sync_wanted(side_sync_wanted[side]), .dst_epoch(epoch_unused),
      .dst_board(side_board[side]), .dst_update(update_unused));

    settings_bridge #(.WIDTH(MAX_LANES + 48),
                      .RESET_VALUE({{MAX_LANES{1'b0}}, DEF_TOLERANCE, DEF_CAP, DEF_DEAD})) u_settings (
      .src_clk(core80), .src_rst(rst_core80),
      .src_value({settings.lane_enable, settings.tolerance, settings.cap, settings.dead_timeout}),
      .dst_clk(word80_side[side]), .dst_rst(rst_word80_side[side]),
      .dst_value({lane_enable, tolerance, cap, dead_timeout}));

    // Lane start
    slot_t start_slot;

    lane_start u_start (
      .clk(word80_side[side]), .rst(rst_word80_side[side]), .board_valid(side_valid[side]),
      .sync_wanted(side_sync_wanted[side]), .board_time(side_board[side]), .first_slot(side_first_slot[side]),
      .released(side_lanes_valid[side]), .start_slot(start_slot));

    always_comb begin
      side_cfg[side]              = '0;
      side_cfg[side].lane_enable  = lane_enable;
      side_cfg[side].tolerance    = tolerance;
      side_cfg[side].cap          = cap;
      side_cfg[side].dead_timeout = dead_timeout;
      side_cfg[side].time_offset  = '0;
      side_cfg[side].first_slot   = start_slot;
    end
  end

  // core80 copy of board time
  tick_t       core_copy_board, core_board;
  logic        core_copy_valid, core_copy_update, core_board_valid, core_holdover;
  logic [15:0] core_copy_epoch;
  slot_t       core_first_slot;
  logic        core_gap_valid, core_stepped, core_new_epoch, core_refusing;
  slot_t       core_gap_first, core_gap_last;

  begin : g_core_time
    tick_t free_unused, offset_unused;
    logic  sync_unused;

    time_bridge u_time (
      .src_clk(sys40), .src_rst(rst_sys40), .src_free(sys_free), .src_offset(sys_offset),
      .src_first_slot(sys_first_slot), .src_valid(sys_board_valid), .src_sync_wanted(sys_sync_wanted),
      .src_epoch(sys_epoch),
      .dst_clk(core80), .dst_rst(rst_core80),
      .dst_free(free_unused), .dst_offset(offset_unused), .dst_first_slot(core_first_slot),
      .dst_valid(core_copy_valid), .dst_sync_wanted(sync_unused), .dst_epoch(core_copy_epoch),
      .dst_board(core_copy_board), .dst_update(core_copy_update));
  end

  core_time u_core_time (
    .clk(core80), .rst(rst_core80), .sys40_present(sys40_present),
    .copy_board(core_copy_board), .copy_valid(core_copy_valid), .copy_epoch(core_copy_epoch),
    .copy_update(core_copy_update), .refuse_time(settings.refuse_time),
    .board(core_board), .board_valid(core_board_valid), .holdover(core_holdover),
    .gap_valid(core_gap_valid), .gap_first(core_gap_first), .gap_last(core_gap_last), .stepped(core_stepped),
    .new_epoch(core_new_epoch), .refusing(core_refusing),
    .sys40(sys40), .rst_sys40(rst_sys40), .continue_valid(continue_valid), .continue_time(continue_time));

  // Lanes and burst buffers
  logic [NUM_LANES-1:0]       lane_sum_valid, lane_sum_ready, lane_sync_valid, lane_sync_ready;
  slot_summary_t              lane_sum [NUM_LANES];
  tick_t                      lane_sync_marker [NUM_LANES];
  logic [15:0]                lane_sync_tick [NUM_LANES];
  logic [7:0]                 lane_stat_count [NUM_LANES];
  logic [3:0]                 stat_index_side [2];
  logic [NUM_LANES-1:0]       stat_take_side [2];
  logic                       stat_clear_side [2];
  logic [NUM_LANES-1:0]       lane_aligned, lane_dead, lane_synced;
  logic [NUM_LANES-1:0]       bb_valid, bb_ready;
  logic [NUM_LANES-1:0][35:0] bb_data;
  logic [10:0]                bb_level [NUM_LANES];

  // Burst buffers in reset, seen in word80. One stage more than the buffer's own
  // synchronizer, so that the lanes never see a buffer out of reset before it is.
  logic bb_resetting [2];

  reset_sync #(.STAGES(4)) u_bb_down_right (
    .clk(word80_right), .arst(bb_wr_rst_right || rst_core80), .rst(bb_resetting[0]));
  reset_sync #(.STAGES(4)) u_bb_down_left (
    .clk(word80_left), .arst(bb_wr_rst_left || rst_core80), .rst(bb_resetting[1]));

  // Copies of a lane pair
  // Board time and the settings reach the lanes one cycle later than the side's
  // bridge has them. The free-running tick is not delayed, so the tick stamps of
  // words and summaries, and with them the primitive latency, do not move. The
  // keep stops synthesis from merging the copies of different pairs.
  typedef struct packed {
    tick_t       board_time;
    logic        board_valid;
    logic [15:0] tolerance;
    logic [15:0] cap;
    logic [15:0] dead_timeout;
    slot_t       first_slot;
    logic [3:0]  stat_index;
    logic        stat_clear;
  } pair_copy_t;

  pair_copy_t copy_left [LEFT_PAIRS], copy_right [PAIRS - LEFT_PAIRS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    localparam int SIDE = pair < LEFT_PAIRS ? 1 : 0;

    pair_copy_t copy;

    (* keep *) always_ff @(posedge word80_side[SIDE]) begin
      copy.board_time   <= side_board[SIDE];
      copy.board_valid  <= side_lanes_valid[SIDE];
      copy.tolerance    <= side_cfg[SIDE].tolerance;
      copy.cap          <= side_cfg[SIDE].cap;
      copy.dead_timeout <= side_cfg[SIDE].dead_timeout;
      copy.first_slot   <= side_cfg[SIDE].first_slot;
      copy.stat_index   <= stat_index_side[SIDE];
      copy.stat_clear   <= stat_clear_side[SIDE];
    end

    if (SIDE == 1) begin : g_left
      assign copy_left[pair] = copy;
    end else begin : g_right
      assign copy_right[pair - LEFT_PAIRS] = copy;
    end
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    localparam int SIDE = on_left(lane) ? 1 : 0;
    logic        wr_en, full;
    logic [35:0] wr_data;
    logic [10:0] wr_level_unused;

    // Local copies
    // Each lane takes its counter take through its own register, the counter index
    // and clear through its pair's, and registers its pre-count on the way back, so
    // that no net spans a whole die edge. The keep stops synthesis from merging the
    // copies. The two extra cycles are part of the counter store's LANE_DELAY. The
    // lane copies the side reset itself, apart from its input DDR cell.
    localparam int PAIR = pair_of(lane);

    pair_copy_t  copy;
    logic        stat_take;
    logic [7:0]  stat_count, stat_count_held;
    logic        enabled;
    lane_cfg_t   cfg;

    (* keep *) always_ff @(posedge word80_side[SIDE]) begin
      stat_take       <= stat_take_side[SIDE][side_index(lane)];
      stat_count_held <= stat_count;
    end

    // The status bits reach their synchronizers through copies, so the lane's own
    // dead flag is not pulled away from the closing logic that reads it
    logic aligned, dead, aligned_held, dead_held;

    (* keep *) always_ff @(posedge word80_side[SIDE]) begin
      aligned_held <= aligned;
      dead_held    <= dead;
    end

    assign lane_aligned[lane] = aligned_held;
    assign lane_dead[lane]    = dead_held;

    if (SIDE == 1) begin : g_left
      assign copy = copy_left[PAIR];
    end else begin : g_right
      assign copy = copy_right[PAIR - LEFT_PAIRS];
    end

    // The enable bit is the lane's own, the rest comes from the pair
    (* keep *) always_ff @(posedge word80_side[SIDE]) enabled <= side_cfg[SIDE].lane_enable[lane];

    always_comb begin
      cfg                   = '0;
      cfg.lane_enable[lane] = enabled;
      cfg.tolerance         = copy.tolerance;
      cfg.cap               = copy.cap;
      cfg.dead_timeout      = copy.dead_timeout;
      cfg.first_slot        = copy.first_slot;
    end

    assign lane_stat_count[lane] = stat_count_held;

    lane_rx #(.LANE(lane), .STAT_ROUND(STAT_ROUND)) u_rx (
      .edge_clk(edge160_side[SIDE]), .word_clk(word80_side[SIDE]), .word_rst(rst_word80_side[SIDE]),
      .pad(lane_p[lane]),
      .board_time(copy.board_time), .free_tick(side_free[SIDE][15:0]), .board_valid(copy.board_valid),
      .cfg(cfg),
      .bb_wr_en(wr_en), .bb_wr_data(wr_data), .bb_full(full), .bb_resetting(bb_resetting[SIDE]),
      .sum_valid(lane_sum_valid[lane]), .sum_ready(lane_sum_ready[lane]), .sum(lane_sum[lane]),
      .sync_valid(lane_sync_valid[lane]), .sync_ready(lane_sync_ready[lane]),
      .sync_marker(lane_sync_marker[lane]), .sync_tick(lane_sync_tick[lane]),
      .stat_index(copy.stat_index), .stat_take(stat_take), .counter_clear(copy.stat_clear),
      .stat_count(stat_count),
      .aligned(aligned), .dead(dead), .synced(lane_synced[lane]));

    async_fifo #(.WIDTH(36), .DEPTH(BURST_DEPTH)) u_burst (
      .wr_clk(word80_side[SIDE]), .wr_rst(SIDE == 1 ? bb_wr_rst_left : bb_wr_rst_right),
      .wr_en(wr_en), .wr_data(wr_data), .wr_full(full), .wr_level(wr_level_unused),
      .rd_clk(core80), .rd_rst(rst_core80),
      .rd_valid(bb_valid[lane]), .rd_data(bb_data[lane]), .rd_ready(bb_ready[lane]), .rd_level(bb_level[lane]));
  end

  // Highest burst-buffer level seen
  // One lane is looked at per cycle, which keeps a 24-way compare off one core80
  // cycle; a level lasting fewer cycles than there are lanes can be missed. Each side
  // keeps its own maximum, so no selection spans the die.
  logic [10:0] burst_max_level;
  logic [10:0] burst_max_side [2];
  logic [4:0]  burst_lane;

  always_ff @(posedge core80) begin
    if (rst_core80 || clear_counters) burst_lane <= '0;
    else                              burst_lane <= (burst_lane == 5'(NUM_LANES - 1)) ? '0 : burst_lane + 1'b1;
  end

  for (genvar side = 0; side < 2; side++) begin : g_burst_max
    logic [10:0] level [NUM_LANES];
    logic [10:0] seen;

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_level
      assign level[lane] = (on_left(lane) == side[0]) ? bb_level[lane] : '0;
    end

    always_ff @(posedge core80) begin
      seen <= level[burst_lane];
      if (rst_core80 || clear_counters)     burst_max_side[side] <= '0;
      else if (seen > burst_max_side[side]) burst_max_side[side] <= seen;
    end
  end

  always_ff @(posedge core80) begin
    burst_max_level <= (burst_max_side[1] > burst_max_side[0]) ? burst_max_side[1] : burst_max_side[0];
  end

  // Slot merger
  logic [NUM_LANES-1:0] lane_absent, lane_drained;
  logic       merge_valid, merge_ready, merge_is_end;
  tick_t      merge_ticks;
  sram_word_t merge_word;
  slot_t      merge_closed_slot;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_absent
    assign lane_absent[lane] = on_left(lane) ? absent_left : absent_right;
  end
  assign drained_left  = &(lane_drained | ~LEFT_MASK[NUM_LANES-1:0]);
  assign drained_right = &(lane_drained | ~RIGHT_MASK[NUM_LANES-1:0]);

  // The merger samples first_slot while epoch_valid is low and registers board time once more
  // before comparing it, so epoch_valid rises two cycles after core_time's board is valid. Any
  // earlier, the merger's stand-in takes the board's reset value of zero, which is more than
  // 2^31 ticks ahead of half of all start times, and then never moves again.
  // At power-up, at a new epoch and at a forward step the merger starts at the epoch's first
  // slot even when core80 board time has already reached it, because sys40 can decide in a
  // slot's last ticks and the copy arrives a few ticks later. After a core80 reset in mid-epoch
  // it starts at the first slot after board time instead, where the new store begins. Such a
  // reset is told apart because the first copy it takes already has a time, while at power-up
  // copies without one come first.
  // Once started the merger stays valid while the sys40 copy is lost to a sys40 reset or a
  // clock loss, because a restart would throw the stand-in time back to the copy's reset value.
  // A new epoch drops it for a few cycles, which restarts the merger, its output FIFO and the
  // page writer. A forward step restarts the subtrees at the new first slot, while the root
  // closes the slots in between, so the first slot is taken again at a step.
  logic  merge_epoch_valid, merge_time_seen, merge_restart, merge_jump, merge_from_epoch;
  logic  merge_in_first;
  slot_t merge_first_slot;

  assign merge_in_first = (merge_from_epoch || core_stepped) && core_board[31:8] == core_first_slot;

  always_ff @(posedge core80) begin
    if (rst_core_merge) merge_from_epoch <= 1'b0;
    else if (core_new_epoch || (core_copy_update && !core_copy_valid)) merge_from_epoch <= 1'b1;

    if (rst_core_merge || core_new_epoch) begin
      merge_time_seen   <= 1'b0;
      merge_epoch_valid <= 1'b0;
    end else begin
      merge_time_seen   <= core_copy_valid && core_board_valid;
      merge_epoch_valid <= merge_epoch_valid || (merge_time_seen && core_copy_valid && core_board_valid);
    end
    merge_restart <= core_new_epoch;
    merge_jump    <= core_stepped;
    if (!merge_epoch_valid || core_stepped)
      merge_first_slot <= slot_before(core_board[31:8], core_first_slot) || merge_in_first
                          ? core_first_slot : core_board[31:8] + 1'b1;
  end

  merge_tree #(.LANES(NUM_LANES)) u_merge (
    .clk(core80), .rst(rst_core_merge), .restart(merge_restart), .jump(merge_jump),
    .epoch_valid(merge_epoch_valid), .first_slot(merge_first_slot), .board_time(core_board),
    .in_valid(bb_valid), .in_ready(bb_ready), .in_data(bb_data), .absent(lane_absent),
    .out_valid(merge_valid), .out_ready(merge_ready), .out_is_end(merge_is_end),
    .out_ticks(merge_ticks), .out_word(merge_word),
    .closed_slot(merge_closed_slot), .leaf_drops(), .subtree_max_level(),
    .clear_counters(clear_merge), .drained(lane_drained),
    .status_in(status_queue), .status_out(status_merge));

  // Merger to page writer
  // A short FIFO registers the writer's ready, which otherwise runs from the page
  // table through the writer into the merger's pop logic in one core80 cycle.
  logic       writer_valid, writer_ready, writer_is_end, merge_full;
  tick_t      writer_ticks;
  sram_word_t writer_word;

  assign merge_ready = !merge_full;

  sync_fifo #(.WIDTH(1 + $bits(tick_t) + $bits(sram_word_t)), .DEPTH(4)) u_merge_fifo (
    .clk(core80), .rst(rst_core_merge || !merge_epoch_valid),
    .wr_en(merge_valid), .wr_data({merge_is_end, merge_ticks, merge_word}), .full(merge_full),
    .rd_valid(writer_valid), .rd_data({writer_is_end, writer_ticks, writer_word}), .rd_ready(writer_ready),
    .level());

  // Page writer
  logic        alloc_req, alloc_grant;
  logic [12:0] alloc_page;
  logic        slot_wr_valid, slot_wr_ready;
  slot_t       slot_wr_slot;
  logic [20:0] slot_wr_addr;
  logic        sram_wr_valid, sram_wr_ready;
  logic [20:0] sram_wr_addr;
  logic [35:0] sram_wr_data;
  logic        closed_valid;
  slot_t       closed_slot;
  logic [31:0] closed_count, write_count;

  page_writer u_writer (
    .clk(core80), .rst(rst_core_merge), .restart(!merge_epoch_valid),
    .in_valid(writer_valid), .in_ready(writer_ready), .in_is_end(writer_is_end),
    .in_ticks(writer_ticks), .in_word(writer_word),
    .alloc_req(alloc_req), .alloc_grant(alloc_grant), .alloc_page(alloc_page),
    .slot_wr_valid(slot_wr_valid), .slot_wr_ready(slot_wr_ready), .slot_wr_slot(slot_wr_slot),
    .slot_wr_addr(slot_wr_addr),
    .sram_wr_valid(sram_wr_valid), .sram_wr_ready(sram_wr_ready), .sram_wr_addr(sram_wr_addr),
    .sram_wr_data(sram_wr_data),
    .closed_valid(closed_valid), .closed_slot(closed_slot), .closed_count(closed_count),
    .write_count(write_count), .stall_cycles());

  // SRAM controller
  logic [3:0]       ext_rd_valid, ext_rd_ready, ext_rsp_valid;
  logic [3:0][20:0] ext_rd_addr;
  logic [3:0][35:0] ext_rsp_data;
  logic [31:0]      retired_count;

  sram_ctrl u_sram (
    .core_clk(core80), .core_rst(rst_core_sram), .sram_clk(sram100), .sram_rst(rst_sram100),
    .sram_rd_clk(sram100_rd),
    .wr_valid(sram_wr_valid), .wr_ready(sram_wr_ready), .wr_addr(sram_wr_addr), .wr_data(sram_wr_data),
    .retired_count(retired_count),
    .rd_valid(ext_rd_valid), .rd_ready(ext_rd_ready), .rd_addr(ext_rd_addr),
    .rsp_valid(ext_rsp_valid), .rsp_data(ext_rsp_data),
    .words_written(), .words_read(), .busy_cycles(), .cycles(), .clear_counters(clear_sram),
    .status_in(status_net), .status_out(status_sram),
    .sram_clk_out(sram_clk), .sram_a(sram_a), .sram_dq(sram_dq), .sram_cen_n(sram_cen_n),
    .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv_ld(sram_adv_ld), .sram_oe_n(sram_oe_n),
    .sram_bw_n(sram_bw_n), .sram_zz(sram_zz), .sram_mode(sram_mode));

  // Slot information from the completion tracker, with the slots it never reports filled in
  logic       tracker_info_valid, tracker_info_ready, info_valid, info_ready;
  slot_info_t tracker_info, info;

  slot_info_fill #(.NUM_LANES(NUM_LANES)) u_info_fill (
    .clk(core80), .rst(rst_core_store), .flush(core_new_epoch), .lane_enable(settings.lane_enable),
    .gap_valid(core_gap_valid), .gap_first(core_gap_first), .gap_last(core_gap_last),
    .in_valid(tracker_info_valid), .in_ready(tracker_info_ready), .in_info(tracker_info),
    .out_valid(info_valid), .out_ready(info_ready), .out_info(info));

  // Page table
  logic [3:0]       slot_rd_valid, slot_rd_ready, slot_rsp_valid, slot_rsp_gap, slot_rsp_error;
  slot_t [3:0]      slot_rd_slot;
  logic [3:0][20:0] slot_rsp_start, slot_rsp_end;
  logic [3:0][25:0] slot_rsp_mask;
  logic [3:0]       next_rd_valid, next_rd_ready, next_rsp_valid, next_rsp_error;
  logic [3:0][12:0] next_rd_page, next_rsp_page;
  logic             adm_valid, adm_ready, adm_done, store_open;
  request_t         adm_request;
  answer_t          adm_status;
  slot_t            adm_first, adm_last;
  logic             rel_valid, rel_ready;
  slot_t            rel_first, rel_last;
  logic             readable_valid, pool_low, pool_busy, pool_critical, writer_overrun, ecc_inject_done;
  slot_t            readable_slot, reclaim_slot;

  // Settings copies
  // The page table and the queue each take the settings they compare against
  // through a register of their own, placed next to them, so no settings net
  // runs from the register block into their decision logic in one cycle. A
  // register write reaches them one cycle later, which nothing depends on.
  logic [31:0] table_retention, table_expiry, queue_expiry;
  logic [15:0] table_tolerance, queue_tolerance;
  logic [12:0] table_low_mark, table_busy_mark, table_critical_mark;
  logic [11:0] queue_busy_level;
  logic        queue_accept;

  (* keep *) always_ff @(posedge core80) begin
    table_retention     <= settings.retention;
    table_expiry        <= settings.expiry;
    table_low_mark      <= settings.pool_low_mark;
    table_busy_mark     <= settings.pool_busy_mark;
    table_critical_mark <= settings.pool_critical_mark;
    table_tolerance     <= settings.tolerance;
  end

  (* keep *) always_ff @(posedge core80) begin
    queue_expiry     <= settings.expiry;
    queue_tolerance  <= settings.tolerance;
    queue_busy_level <= settings.busy_queue_level;
    queue_accept     <= settings.accept_requests && core_board_valid;
  end

  page_table u_page_table (
    .clk(core80), .rst(rst_core_store), .flush(core_new_epoch), .board_time(core_board),
    .retention(table_retention), .expiry(table_expiry), .low_mark(table_low_mark),
    .busy_mark(table_busy_mark), .critical_mark(table_critical_mark),
    .tolerance(table_tolerance), .refuse(core_refusing),
    .alloc_req(alloc_req), .alloc_grant(alloc_grant), .alloc_page(alloc_page),
    .slot_wr_valid(slot_wr_valid), .slot_wr_ready(slot_wr_ready), .slot_wr_slot(slot_wr_slot),
    .slot_wr_addr(slot_wr_addr),
    .closed_valid(closed_valid), .closed_slot(closed_slot), .closed_count(closed_count),
    .retired_count(retired_count),
    .info_valid(info_valid), .info_ready(info_ready), .info(info),
    .slot_rd_valid(slot_rd_valid), .slot_rd_ready(slot_rd_ready), .slot_rd_slot(slot_rd_slot),
    .slot_rsp_valid(slot_rsp_valid), .slot_rsp_start(slot_rsp_start), .slot_rsp_end(slot_rsp_end),
    .slot_rsp_mask(slot_rsp_mask), .slot_rsp_gap(slot_rsp_gap), .slot_rsp_error(slot_rsp_error),
    .next_rd_valid(next_rd_valid), .next_rd_ready(next_rd_ready), .next_rd_page(next_rd_page),
    .next_rsp_valid(next_rsp_valid), .next_rsp_page(next_rsp_page), .next_rsp_error(next_rsp_error),
    .adm_valid(adm_valid), .adm_ready(adm_ready), .adm_open(store_open), .adm_request(adm_request),
    .adm_done(adm_done), .adm_status(adm_status), .adm_first(adm_first), .adm_last(adm_last),
    .rel_valid(rel_valid), .rel_ready(rel_ready), .rel_first(rel_first), .rel_last(rel_last),
    .readable_valid(readable_valid), .readable_slot(readable_slot), .reclaim_slot(reclaim_slot),
    .closed_slot_out(), .free_pages(),
    .pool_low(pool_low), .pool_busy(pool_busy), .pool_critical(pool_critical),
    .early_frees(), .ecc_corrected(), .ecc_uncorrectable(), .writer_stalls(), .clear_counters(clear_store),
    .status_in(status_sram), .status_out(status_table), .writer_overrun(writer_overrun),
    .ecc_inject(settings.ecc_inject), .ecc_inject_done(ecc_inject_done));

  // Request receiver and queue
  logic     request_pulse, request_aligned, request_fifo_valid, request_fifo_ready, request_full;
  request_t request_word, request_fifo_word;
  logic        request_link_error;
  logic [6:0]  request_wr_level, request_rd_level;

  request_rx u_request_rx (
    .edge_clk(edge160_right), .word_clk(word80_right), .word_rst(rst_word80_right), .pad(request_p),
    .req_valid(request_pulse), .req(request_word), .aligned(request_aligned),
    .code_errors(), .frame_errors(), .link_error(request_link_error));

  // Request link errors
  // The count lives in word80 right but keeps its value over a reset of that side,
  // so it takes the control reset, and so does the receiving end of its own clear
  // toggle. The side's shared toggle would add a clear as the side leaves reset.
  logic [31:0] link_errors, link_errors_core;
  logic        clear_link_count;

  cdc_pulse u_clear_link_count (
    .src_clk(core80), .src_rst(!pll_xtal_locked), .src_pulse(clear_counters),
    .dst_clk(word80_right), .dst_rst(rst_word80_right_ctl), .dst_pulse(clear_link_count));

  always_ff @(posedge word80_right) begin
    if (rst_word80_right_ctl || clear_link_count) link_errors <= '0;
    else if (request_link_error)            link_errors <= link_errors + 1'b1;
  end

  settings_bridge #(.WIDTH(32)) u_link_errors (
    .src_clk(word80_right), .src_rst(rst_word80_right_ctl), .src_value(link_errors),
    .dst_clk(core80), .dst_rst(rst_core80), .dst_value(link_errors_core));

  // The FIFO holds what the trigger processor sends in the 10 us it may take to see busy,
  // which includes the wait for the store to start
  async_fifo #(.WIDTH($bits(request_t)), .DEPTH(64), .KEEP_ON_WRITE_RESET(1'b1)) u_request_fifo (
    .wr_clk(word80_right), .wr_rst(rst_word80_right), .wr_en(request_pulse), .wr_data(request_word),
    .wr_full(request_full), .wr_level(request_wr_level),
    .rd_clk(core80), .rd_rst(rst_core80), .rd_valid(request_fifo_valid), .rd_data(request_fifo_word),
    .rd_ready(request_fifo_ready), .rd_level(request_rd_level));

  // Requests refused by the full FIFO
  // The toggle and its synchronizer take no reset, so no reset on either side can
  // fake a drop. Requests are at least 27 cycles apart, far more than the sync needs.
  /* verilator lint_off PROCASSINIT */
  logic request_drop_toggle = 1'b0;
  logic request_drop_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic request_drop_sync, request_dropped;

  always_ff @(posedge word80_right) begin
    if (request_pulse && request_wr_level[6]) request_drop_toggle <= !request_drop_toggle;
  end

  cdc_sync u_request_drop (.clk(core80), .rst(1'b0), .d(request_drop_toggle), .q(request_drop_sync));

  always_ff @(posedge core80) request_drop_seen <= request_drop_sync;
  assign request_dropped = request_drop_sync != request_drop_seen && !rst_core_store;

  logic [3:0] disp_valid, disp_ready, done_valid, abort;
  request_t   disp_request;
  answer_t    disp_status;
  slot_t      disp_first, disp_last;
  slot_t [3:0] done_first, done_last;
  logic        queue_busy;

  request_queue u_queue (
    .clk(core80), .rst(rst_core_store), .flush(core_new_epoch), .board_time(core_board), .expiry(queue_expiry),
    .tolerance(queue_tolerance), .busy_level(queue_busy_level),
    .accept(queue_accept),
    .in_valid(request_fifo_valid), .in_ready(request_fifo_ready), .in_request(request_fifo_word),
    .in_dropped(request_dropped),
    .adm_valid(adm_valid), .adm_ready(adm_ready), .adm_request(adm_request),
    .adm_done(adm_done), .adm_status(adm_status), .adm_first(adm_first), .adm_last(adm_last),
    .rel_valid(rel_valid), .rel_ready(rel_ready), .rel_first(rel_first), .rel_last(rel_last),
    .readable_valid(readable_valid), .readable_slot(readable_slot), .reclaim_slot(reclaim_slot),
    .pool_busy(pool_busy), .pool_critical(pool_critical),
    .disp_valid(disp_valid), .disp_ready(disp_ready), .disp_request(disp_request),
    .disp_status(disp_status), .disp_first(disp_first), .disp_last(disp_last),
    .done_valid(done_valid), .done_first(done_first), .done_last(done_last), .abort(abort),
    .level(), .busy(queue_busy),
    .requests_received(), .requests_admitted(), .requests_expired(), .requests_invalid(),
    .requests_dropped(), .early_expiries(), .clear_counters(clear_store),
    .status_in(status_table), .status_out(status_queue));

  // Window extractors
  logic [3:0]       dg_valid, dg_ready, dg_first, dg_last;
  logic [3:0][31:0] dg_data;
  logic [3:0][8:0]  dg_words;

  for (genvar index = 0; index < EXTRACTORS; index++) begin : g_extract
    window_extractor #(.INDEX(index)) u_extract (
      .clk(core80), .rst(rst_core_extract[index]),
      .req_valid(disp_valid[index]), .req_ready(disp_ready[index]), .req(disp_request),
      .req_status(disp_status), .req_first(disp_first), .req_last(disp_last),
      .done_valid(done_valid[index]), .done_first(done_first[index]), .done_last(done_last[index]),
      .abort(abort[index]),
      .slot_rd_valid(slot_rd_valid[index]), .slot_rd_ready(slot_rd_ready[index]),
      .slot_rd_slot(slot_rd_slot[index]),
      .slot_rsp_valid(slot_rsp_valid[index]), .slot_rsp_start(slot_rsp_start[index]),
      .slot_rsp_end(slot_rsp_end[index]), .slot_rsp_mask(slot_rsp_mask[index]),
      .slot_rsp_gap(slot_rsp_gap[index]), .slot_rsp_error(slot_rsp_error[index]),
      .next_rd_valid(next_rd_valid[index]), .next_rd_ready(next_rd_ready[index]),
      .next_rd_page(next_rd_page[index]),
      .next_rsp_valid(next_rsp_valid[index]), .next_rsp_page(next_rsp_page[index]),
      .next_rsp_error(next_rsp_error[index]),
      .sram_rd_valid(ext_rd_valid[index]), .sram_rd_ready(ext_rd_ready[index]),
      .sram_rd_addr(ext_rd_addr[index]),
      .sram_rsp_valid(ext_rsp_valid[index]), .sram_rsp_data(ext_rsp_data[index]),
      .dg_valid(dg_valid[index]), .dg_ready(dg_ready[index]), .dg_data(dg_data[index]),
      .dg_first(dg_first[index]), .dg_last(dg_last[index]), .dg_words(dg_words[index]));
  end

  // Network and registers
  logic        reg_req_valid, reg_req_write, reg_req_ready, reg_rsp_valid;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic [1:0]  reg_rsp_error;

  net_top u_net (
    .core_clk(core80), .core_rst(rst_core_net), .tx_clk(tx125), .tx_rst(rst_tx125_net),
    .rx_clk(rgmii_rxc), .rx_rst(rst_rx125), .eth_locked(pll_eth_locked), .clear_counters(clear_counters),
    .dg_valid(dg_valid), .dg_ready(dg_ready), .dg_data(dg_data), .dg_first(dg_first), .dg_last(dg_last),
    .dg_words(dg_words),
    .reg_req_valid(reg_req_valid), .reg_req_write(reg_req_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_req_ready(reg_req_ready), .reg_rsp_valid(reg_rsp_valid),
    .reg_rdata(reg_rdata), .reg_rsp_error(reg_rsp_error),
    .mac(settings.mac), .ip(settings.ip), .event_port(settings.event_port), .reg_port(settings.reg_port),
    .credits(), .datagrams_sent(), .events_sent(), .rx_bad_frames(), .register_requests(),
    .tx_lost_datagrams(), .status_in(status_request), .status_out(status_net),
    .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_rxc(rgmii_rxc),
    .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl), .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n));

  // Lane counters through one bridge per side
  logic        stat_req_valid, stat_rsp_valid;
  logic [4:0]  stat_req_lane;
  logic [3:0]  stat_req_index;
  logic [31:0] stat_rsp_value;
  logic [3:0]  stat_req_tag, stat_rsp_tag;
  logic        stat_rsp_valid_side [2];
  logic [31:0] stat_rsp_value_side [2];
  logic [1:0]  stat_rsp_tag_side [2];

  for (genvar side = 0; side < 2; side++) begin : g_stat
    localparam int LANES = side ? LEFT_LANES : RIGHT_LANES;
    logic [7:0]       counts [LANES];
    logic [LANES-1:0] take;
    logic             busy_unused;

    for (genvar index = 0; index < LANES; index++) begin : g_count
      assign counts[index] = lane_stat_count[side_lane(side[0], index)];
    end

    assign stat_take_side[side] = NUM_LANES'(take);

    // Two cycles of lane copies and one in the lane
    lane_stat_bridge #(.LANES(LANES), .LANE_MASK(side ? LEFT_MASK : RIGHT_MASK), .LANE_DELAY(3)) u_bridge (
      .core_clk(core80), .core_rst(rst_core80),
      .req_valid(stat_req_valid), .req_lane(stat_req_lane), .req_index(stat_req_index),
      .req_tag(stat_req_tag[1:0]), .req_busy(busy_unused),
      .rsp_valid(stat_rsp_valid_side[side]), .rsp_value(stat_rsp_value_side[side]),
      .rsp_tag(stat_rsp_tag_side[side]), .clear(clear_counters),
      .word_clk(word80_side[side]), .word_rst(rst_word80_side[side]),
      .stat_index(stat_index_side[side]), .stat_take(take), .stat_clear(stat_clear_side[side]),
      .stat_count(counts));
  end

  // Both bridges answer every request and the lane's own side holds the value. The
  // bridges echo the low two bits of the read's tag and the register block compares
  // all four, taking the high two from the read it is waiting for.
  logic       stat_lane_left;
  logic [1:0] stat_tag_high;

  always_ff @(posedge core80) begin
    if (stat_req_valid) begin
      stat_lane_left <= LEFT_MASK[stat_req_lane];
      stat_tag_high  <= stat_req_tag[3:2];
    end
  end

  assign stat_rsp_valid = stat_lane_left ? stat_rsp_valid_side[1] : stat_rsp_valid_side[0];
  assign stat_rsp_value = stat_lane_left ? stat_rsp_value_side[1] : stat_rsp_value_side[0];
  assign stat_rsp_tag   = {stat_tag_high, stat_lane_left ? stat_rsp_tag_side[1] : stat_rsp_tag_side[0]};

  // Board words of the status chain
  logic [31:0] summaries_dropped_core;
  logic [31:0] primitives_sent_core, clock_losses, frames_delayed_core;
  logic [NUM_LANES-1:0] aligned_core, dead_core;

  cdc_sync #(.WIDTH(NUM_LANES)) u_aligned_sync (.clk(core80), .rst(rst_core80), .d(lane_aligned), .q(aligned_core));
  cdc_sync #(.WIDTH(NUM_LANES)) u_dead_sync (.clk(core80), .rst(rst_core80), .d(lane_dead), .q(dead_core));

  // The toggle monitor and the PLL lock each report the same loss, in either order and
  // some cycles apart, so a loss counts once until the clock is present and locked again
  logic in_loss;

  always_ff @(posedge core80) begin
    if (rst_core80) begin
      clock_losses <= '0;
      in_loss      <= 1'b0;
    end else begin
      if (sys40_loss)                            in_loss <= 1'b1;
      else if (sys40_present && pll_sys_locked) in_loss <= 1'b0;
      if (clear_counters)                clock_losses <= '0;
      else if (sys40_loss && !in_loss)   clock_losses <= clock_losses + 1'b1;
    end
  end

  // Epochs are counted here, because a sys40 restarted after a loss counts from zero again
  logic [31:0] epoch_count;
  logic        board_seen;

  always_ff @(posedge core80) begin
    if (rst_core80) begin
      epoch_count <= '0;
      board_seen  <= 1'b0;
    end else begin
      board_seen <= core_board_valid;
      if ((core_board_valid && !board_seen) || core_new_epoch) epoch_count <= epoch_count + 1'b1;
    end
  end

  logic busy, clock_loss_seen;
  assign busy = queue_busy || pool_busy || !core_board_valid || core_holdover || !store_open;

  status_bits_t status_bits;

  always_comb begin
    status_bits.sys_present = sys40_present;
    status_bits.time_set    = core_board_valid;
    status_bits.busy        = busy;
    status_bits.sys_locked  = pll_sys_locked;
    status_bits.xtal_locked = pll_xtal_locked;
    status_bits.eth_locked  = pll_eth_locked;
    status_bits.refusing    = core_refusing || !settings.accept_requests || !core_board_valid;
  end

  status_slice #(.WORDS(11),
                 .ADDRESSES({ADDR_STATUS, ADDR_BOARD_TIME, ADDR_EPOCH, ADDR_CLOCK_LOSSES, ADDR_LANES_ALIGNED,
                             ADDR_LANES_DEAD, ADDR_PRIMITIVES_SENT, ADDR_REQUEST_LINK_ERRORS,
                             ADDR_BURST_MAX_LEVEL, ADDR_SUMMARIES_DROPPED, ADDR_PRIMITIVES_DELAYED})) u_status (
    .clk(core80), .rst(rst_core80),
    .values({32'(status_bits), core_board, epoch_count, clock_losses, 32'(aligned_core),
             32'(dead_core), primitives_sent_core, link_errors_core, 32'(burst_max_level),
             summaries_dropped_core, frames_delayed_core}),
    .chain_in(status_merge), .chain_out(status_answer));

  logic        house_req_valid, house_req_write, house_rsp_valid;
  logic [15:0] house_addr;
  logic [31:0] house_wdata, house_rdata;
  logic [1:0]  house_rsp_error;

  registers #(.LANES(NUM_LANES), .BUILD_STAMP(BUILD_STAMP)) u_registers (
    .clk(core80), .rst(rst_core80),
    .req_valid(reg_req_valid), .req_write(reg_req_write), .addr(reg_addr), .wdata(reg_wdata),
    .req_ready(reg_req_ready), .rsp_valid(reg_rsp_valid), .rdata(reg_rdata), .rsp_error(reg_rsp_error),
    .settings(settings), .clock_loss(sys40_loss), .clock_loss_seen(clock_loss_seen),
    .status_request(status_request),
    .status_answer(status_answer), .ecc_inject_done(ecc_inject_done), .board_id(board_id),
    .clear_counters(clear_counters), .domain_reset(domain_reset),
    .stat_req_valid(stat_req_valid), .stat_req_lane(stat_req_lane), .stat_req_index(stat_req_index),
    .stat_req_tag(stat_req_tag), .stat_rsp_valid(stat_rsp_valid), .stat_rsp_value(stat_rsp_value),
    .stat_rsp_tag(stat_rsp_tag),
    .house_req_valid(house_req_valid), .house_req_write(house_req_write), .house_addr(house_addr),
    .house_wdata(house_wdata), .house_rsp_valid(house_rsp_valid), .house_rdata(house_rdata),
    .house_rsp_error(house_rsp_error));

  // Primitive path
  logic          left_valid, left_is_sync, left_ready, right_valid, right_is_sync, right_ready;
  slot_summary_t left_summary, right_summary;
  logic [4:0]    left_sync_lane, right_sync_lane;
  tick_t         left_sync_marker, right_sync_marker;
  logic [15:0]   left_sync_tick, right_sync_tick;

  for (genvar side = 0; side < 2; side++) begin : g_collect
    localparam int LANES = side ? LEFT_LANES : RIGHT_LANES;
    logic [LANES-1:0] sum_valid, sum_ready, sync_valid_in, sync_ready_out;
    slot_summary_t    sums [LANES];
    tick_t            markers [LANES];
    logic [15:0]      ticks [LANES];
    logic [4:0]       numbers [LANES];
    logic             out_valid, out_is_sync, out_ready;
    slot_summary_t    out_summary;
    logic [4:0]       out_sync_lane;
    tick_t            out_sync_marker;
    logic [15:0]      out_sync_tick;

    for (genvar index = 0; index < LANES; index++) begin : g_port
      localparam int LANE = side_lane(side[0], index);
      assign sum_valid[index]      = lane_sum_valid[LANE];
      assign lane_sum_ready[LANE]  = sum_ready[index];
      assign sums[index]           = lane_sum[LANE];
      assign sync_valid_in[index]  = lane_sync_valid[LANE];
      assign lane_sync_ready[LANE] = sync_ready_out[index];
      assign markers[index]        = lane_sync_marker[LANE];
      assign ticks[index]          = lane_sync_tick[LANE];
      assign numbers[index]        = 5'(LANE);
    end

    summary_collector #(.LANES(LANES)) u_collector (
      .word80(word80_side[side]), .rst_word80(rst_word80_side[side]),
      .sum_valid(sum_valid), .sum_ready(sum_ready), .sum(sums),
      .sync_valid(sync_valid_in), .sync_ready(sync_ready_out), .sync_marker(markers), .sync_tick(ticks),
      .lane_number(numbers),
      .sys40(sys40), .rst_sys40(rst_sys40),
      .out_valid(out_valid), .out_is_sync(out_is_sync), .out_summary(out_summary),
      .out_sync_lane(out_sync_lane), .out_sync_marker(out_sync_marker), .out_sync_tick(out_sync_tick),
      .out_ready(out_ready));

    if (side) begin : g_left
      assign left_valid       = out_valid;
      assign left_is_sync     = out_is_sync;
      assign left_summary     = out_summary;
      assign left_sync_lane   = out_sync_lane;
      assign left_sync_marker = out_sync_marker;
      assign left_sync_tick   = out_sync_tick;
      assign out_ready        = left_ready;
    end else begin : g_right
      assign right_valid       = out_valid;
      assign right_is_sync     = out_is_sync;
      assign right_summary     = out_summary;
      assign right_sync_lane   = out_sync_lane;
      assign right_sync_marker = out_sync_marker;
      assign right_sync_tick   = out_sync_tick;
      assign out_ready         = right_ready;
    end
  end

  logic          accept_valid, frame_ready, close_valid, close_resync, close_gap, close_epoch;
  slot_summary_t accept_summary;
  logic [2:0]    accept_region;
  slot_t         close_slot;
  logic [MAX_LANES-1:0] close_late, close_dead;
  logic [15:0]   close_tick;
  logic [31:0]   summaries_dropped_count, info_dropped_count;

  completion_tracker #(.NUM_LANES(NUM_LANES), .LEFT_LANES(LEFT_MASK[MAX_LANES-1:0])) u_tracker (
    .clk(sys40), .rst(rst_sys40),
    .left_valid(left_valid), .left_is_sync(left_is_sync), .left_summary(left_summary),
    .left_sync_lane(left_sync_lane), .left_sync_marker(left_sync_marker), .left_sync_tick(left_sync_tick),
    .left_ready(left_ready),
    .right_valid(right_valid), .right_is_sync(right_is_sync), .right_summary(right_summary),
    .right_sync_lane(right_sync_lane), .right_sync_marker(right_sync_marker),
    .right_sync_tick(right_sync_tick), .right_ready(right_ready),
    .sync_valid(sync_valid), .sync_lane(sync_lane), .sync_marker(sync_marker), .sync_tick(sync_tick),
    .board(sys_board), .free_ticks(sys_free), .board_valid(sys_board_valid), .first_slot(sys_first_slot),
    .gap_valid(sys_gap_valid), .gap_first(sys_gap_first), .resync_valid(sys_resync_valid),
    .epoch_start(sys_epoch_start), .sync_wanted(sys_sync_wanted),
    .lane_enable(sys_lane_enable), .region_map(sys_region_map),
    .absent_left(absent_left), .absent_right(absent_right),
    .accept_valid(accept_valid), .accept_summary(accept_summary), .accept_region(accept_region),
    .frame_ready(frame_ready),
    .close_valid(close_valid), .close_slot(close_slot), .close_late(close_late), .close_dead(close_dead),
    .close_tick(close_tick), .close_resync(close_resync), .close_gap(close_gap), .close_epoch(close_epoch),
    .core80(core80), .rst_core80(rst_core80), .info_valid(tracker_info_valid), .info(tracker_info),
    .info_ready(tracker_info_ready),
    .counter_clear(clear_sys40), .summaries_dropped_count(summaries_dropped_count),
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

  primitive_frame u_frame (
    .clk(sys40), .rst(rst_sys40), .latency(sys_latency),
    .close_valid(close_valid), .close_slot(close_slot), .close_late(close_late), .close_dead(close_dead),
    .close_tick(close_tick), .close_resync(close_resync), .close_gap(close_gap), .close_epoch(close_epoch),
    .result_valid(result_valid[0]), .result_count(result_count), .result_tot(result_tot),
    .result_saturated(result_saturated),
    .frame_ready(frame_ready), .word_valid(frame_word_valid), .word_first(frame_word_first),
    .word_data(frame_word), .pair_room(pair_room));

  for (genvar pair = 0; pair < PRIM_PAIRS; pair++) begin : g_prim_tx
    localparam int SIDE = pair < 2 ? 1 : 0;
    primitive_tx u_tx (
      .sys40(sys40), .rst_sys40(rst_sys40), .word_valid(frame_word_valid[pair]), .word_first(frame_word_first),
      .word_data(frame_word), .room(pair_room[pair]),
      .word80(word80_side[SIDE]), .edge160(edge160_side[SIDE]), .rst_word80(rst_word80_side[SIDE]),
      .free_ticks(side_free[SIDE][15:0]), .prim_pad(prim_p[pair]),
      .sent_toggle(sent_toggle[pair]), .delayed_toggle(delayed_toggle[pair]));
  end

  // Sent and delayed frames, counted in core80
  primitive_counts u_prim_counts (
    .clk(core80), .rst(rst_core80), .clear_counters(clear_counters),
    .sent_toggle(sent_toggle), .delayed_toggle(delayed_toggle),
    .frames_sent(primitives_sent_core), .frames_delayed(frames_delayed_core));

  // Summaries dropped while sys40 was in reset

  settings_bridge #(.WIDTH(32)) u_summaries_dropped (
    .src_clk(sys40), .src_rst(rst_sys40), .src_value(summaries_dropped_count),
    .dst_clk(core80), .dst_rst(rst_core80), .dst_value(summaries_dropped_core));

  // Busy pair, driven from core80 so that it holds through a system clock loss
  always_ff @(posedge core80) busy_p <= busy;

  // Housekeeping
  assign led = {clock_loss_seen, |dead_core, busy, core_board_valid};

  // Flash and I2C registers, split at 0xD80
  logic        i2c_area, flash_rsp_valid, i2c_rsp_valid;
  logic [31:0] flash_rdata, i2c_rdata;
  logic [1:0]  flash_rsp_error, i2c_rsp_error;
  logic        flash_clock, i2c_scl_low, i2c_sda_low;

  assign i2c_area        = house_addr[8] && house_addr[7];
  assign house_rsp_valid = flash_rsp_valid || i2c_rsp_valid;
  assign house_rdata     = flash_rsp_valid ? flash_rdata : i2c_rdata;
  assign house_rsp_error = flash_rsp_valid ? flash_rsp_error : i2c_rsp_error;

  flash_spi u_flash (
    .clk(core80), .rst(rst_core80),
    .req_valid(house_req_valid && !i2c_area), .req_write(house_req_write), .req_word(house_addr[8:2]),
    .req_wdata(house_wdata), .rsp_valid(flash_rsp_valid), .rsp_rdata(flash_rdata), .rsp_error(flash_rsp_error),
    .spi_clock(flash_clock), .spi_cs_n(flash_cs_n), .spi_mosi(flash_mosi), .spi_miso(flash_miso));

  // The flash clock leaves on the configuration clock pin, which user logic reaches only through USRMCLK
  USRMCLK u_mclk (.USRMCLKI(flash_clock), .USRMCLKTS(1'b0));

  assign flash_wp_n   = 1'b1;
  assign flash_hold_n = 1'b1;

  i2c_master u_i2c (
    .clk(core80), .rst(rst_core80),
    .req_valid(house_req_valid && i2c_area), .req_write(house_req_write), .req_word(house_addr[6:2]),
    .req_wdata(house_wdata), .rsp_valid(i2c_rsp_valid), .rsp_rdata(i2c_rdata), .rsp_error(i2c_rsp_error),
    .scl_low(i2c_scl_low), .sda_low(i2c_sda_low), .scl_pin(i2c_scl), .sda_pin(i2c_sda));

  assign i2c_scl = i2c_scl_low ? 1'b0 : 1'bz;
  assign i2c_sda = i2c_sda_low ? 1'b0 : 1'bz;
endmodule
