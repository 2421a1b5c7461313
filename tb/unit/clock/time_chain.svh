// Board time from the sync reports of two lanes to the core80 copy, as provins_top wires
// board_time, time_bridge and core_time, with the checks of the clock benches. The bench
// declares sys40, core80, rst_sys40, rst_core80, sys40_present, front_end_now() and BENCH
// before including it.
  // sys40 side
  logic        sync_valid = 1'b0;
  logic [4:0]  sync_lane = '0;
  tick_t       sync_marker = '0;
  logic [15:0] sync_tick = '0;
  logic        continue_valid;
  tick_t       continue_time;
  tick_t       sys_free, sys_offset, sys_board;
  logic        sys_valid, sys_sync_wanted, sys_gap_valid, sys_resync_valid, sys_epoch_start;
  slot_t       sys_first_slot, sys_gap_first;
  logic [15:0] sys_epoch;

  board_time #(.NUM_LANES(24)) u_board_time (
    .clk(sys40), .rst(rst_sys40),
    .sync_valid(sync_valid), .sync_lane(sync_lane), .sync_marker(sync_marker), .sync_tick(sync_tick),
    .continue_valid(continue_valid), .continue_time(continue_time),
    .tolerance(DEF_TOLERANCE), .expiry(DEF_EXPIRY), .window_ticks(DEF_RESYNC_WINDOW),
    .free_ticks(sys_free), .offset(sys_offset), .board(sys_board), .board_valid(sys_valid),
    .sync_wanted(sys_sync_wanted), .first_slot(sys_first_slot), .epoch(sys_epoch),
    .gap_valid(sys_gap_valid), .gap_first(sys_gap_first), .resync_valid(sys_resync_valid),
    .epoch_start(sys_epoch_start));

  // core80 copy, as provins_top wires it
  tick_t       copy_free, copy_offset, copy_board;
  slot_t       copy_first_slot;
  logic        copy_valid, copy_sync_wanted, copy_update;
  logic [15:0] copy_epoch;

  time_bridge u_bridge (
    .src_clk(sys40), .src_rst(rst_sys40), .src_free(sys_free), .src_offset(sys_offset),
    .src_first_slot(sys_first_slot), .src_valid(sys_valid), .src_sync_wanted(sys_sync_wanted),
    .src_epoch(sys_epoch),
    .dst_clk(core80), .dst_rst(rst_core80),
    .dst_free(copy_free), .dst_offset(copy_offset), .dst_first_slot(copy_first_slot),
    .dst_valid(copy_valid), .dst_sync_wanted(copy_sync_wanted), .dst_epoch(copy_epoch),
    .dst_board(copy_board), .dst_update(copy_update));

  tick_t core_board;
  logic  core_valid, holdover, gap_valid, stepped, new_epoch, refusing;
  slot_t gap_first, gap_last;

  core_time u_core_time (
    .clk(core80), .rst(rst_core80), .sys40_present(sys40_present),
    .copy_board(copy_board), .copy_valid(copy_valid), .copy_epoch(copy_epoch), .copy_update(copy_update),
    .refuse_time(DEF_REFUSE),
    .board(core_board), .board_valid(core_valid), .holdover(holdover),
    .gap_valid(gap_valid), .gap_first(gap_first), .gap_last(gap_last), .stepped(stepped),
    .new_epoch(new_epoch), .refusing(refusing),
    .sys40(sys40), .rst_sys40(rst_sys40), .continue_valid(continue_valid), .continue_time(continue_time));

  // Checking
  int  checks = 0, errors = 0;
  bit  broken = 0;

  function automatic void check(input bit ok, input string text);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 30) $display("FAIL %s: %s at %0t ps", BENCH, text, $time);
    end
  endfunction

  // Two lanes send markers while sync reports are wanted, lane 1 with 30 ticks of delay
  // and lane 2 with 100
  task automatic lane_reports(input int count);
    for (int index = 0; index < count; index++) begin
      for (int lane = 1; lane <= 2; lane++) begin
        @(negedge sys40);
        if (sys_sync_wanted && !rst_sys40) begin
          sync_valid  <= 1'b1;
          sync_lane   <= 5'(lane);
          sync_marker <= front_end_now() - (lane == 1 ? 32'd30 : 32'd100);
          sync_tick   <= sys_free[15:0];
        end
        @(negedge sys40);
        sync_valid <= 1'b0;
      end
      repeat (36) @(negedge sys40);
    end
  endtask
