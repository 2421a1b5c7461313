// Primitive path with four lanes: board-time load, completion, region sums, an absent
// side, a disabled lane, and the frames on the four pairs
`timescale 1ps / 1ps
module tb_prim_path;
  import daq_pkg::*;

  localparam int NUM_LANES = 4;
  localparam realtime EDGE_HALF = 3125.0;

  logic edge160 = 1'b0, word80 = 1'b0, sys40 = 1'b0, core80 = 1'b0;
  logic rst = 1'b1;

  always #(EDGE_HALF) edge160 = !edge160;
  always @(posedge edge160) word80 <= !word80;
  always @(posedge word80) sys40 <= !sys40;
  always #6250 core80 = !core80;

  // Board time
  logic        sync_valid;
  logic [4:0]  sync_lane;
  tick_t       sync_marker;
  logic [15:0] sync_tick;
  tick_t       free_ticks, offset, board;
  logic        board_valid, sync_wanted, gap_valid, resync_valid, epoch_start;
  slot_t       first_slot, gap_first;
  logic [15:0] epoch;

  board_time #(.NUM_LANES(NUM_LANES)) u_time (
    .clk(sys40), .rst, .sync_valid, .sync_lane, .sync_marker, .sync_tick,
    .continue_valid(1'b0), .continue_time('0), .tolerance(DEF_TOLERANCE), .expiry(DEF_EXPIRY),
    .window_ticks(DEF_RESYNC_WINDOW),
    .free_ticks, .offset, .board, .board_valid, .sync_wanted, .first_slot, .epoch,
    .gap_valid, .gap_first, .resync_valid, .epoch_start
  );

  // word80 copy of the free-running counter
  tick_t copy_free;
  /* verilator lint_off PINCONNECTEMPTY */
  time_bridge u_bridge (
    .src_clk(sys40), .src_rst(rst), .src_free(free_ticks), .src_offset(offset), .src_first_slot(first_slot),
    .src_valid(board_valid), .src_sync_wanted(sync_wanted), .src_epoch(epoch),
    .dst_clk(word80), .dst_rst(rst), .dst_free(copy_free), .dst_offset(), .dst_first_slot(),
    .dst_valid(), .dst_sync_wanted(), .dst_epoch(), .dst_board(), .dst_update()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Lanes, two per side
  logic [1:0]    sum_valid [2];
  logic [1:0]    sum_ready [2];
  slot_summary_t sum [2][2];
  logic [1:0]    lane_sync_valid [2];
  logic [1:0]    lane_sync_ready [2];
  tick_t         lane_marker [2][2];
  logic [15:0]   lane_tick [2][2];
  logic [4:0]    lane_numbers [2][2];

  logic          side_valid [2];
  logic          side_is_sync [2];
  slot_summary_t side_summary [2];
  logic [4:0]    side_sync_lane [2];
  tick_t         side_sync_marker [2];
  logic [15:0]   side_sync_tick [2];
  logic          side_ready [2];

  for (genvar side = 0; side < 2; side++) begin : g_side
    assign lane_numbers[side][0] = 5'(2 * side);
    assign lane_numbers[side][1] = 5'(2 * side + 1);
    summary_collector #(.LANES(2)) u_collector (
      .word80, .rst_word80(rst),
      .sum_valid(sum_valid[side]), .sum_ready(sum_ready[side]), .sum(sum[side]),
      .sync_valid(lane_sync_valid[side]), .sync_ready(lane_sync_ready[side]),
      .sync_marker(lane_marker[side]), .sync_tick(lane_tick[side]), .lane_number(lane_numbers[side]),
      .sys40, .rst_sys40(rst),
      .out_valid(side_valid[side]), .out_is_sync(side_is_sync[side]), .out_summary(side_summary[side]),
      .out_sync_lane(side_sync_lane[side]), .out_sync_marker(side_sync_marker[side]),
      .out_sync_tick(side_sync_tick[side]), .out_ready(side_ready[side])
    );
  end

  // Tracker
  logic                 absent_right = 1'b0;
  logic [MAX_LANES-1:0] lane_enable = MAX_LANES'(4'b1111);
  logic                 accept_valid, frame_ready, close_valid, close_resync, close_gap, close_epoch;
  slot_summary_t        accept_summary;
  slot_t                close_slot;
  logic [MAX_LANES-1:0] close_late, close_dead;
  logic [15:0]          close_tick;
  logic [31:0]          summaries_dropped_count, info_dropped_count;
  logic [MAX_LANES*3-1:0] region_map;
  logic [2:0]             accept_region;
  logic                 info_valid;
  slot_info_t           info;

  completion_tracker #(.NUM_LANES(NUM_LANES), .LEFT_LANES(MAX_LANES'(4'b0011))) u_tracker (
    .clk(sys40), .rst,
    .left_valid(side_valid[0]), .left_is_sync(side_is_sync[0]), .left_summary(side_summary[0]),
    .left_sync_lane(side_sync_lane[0]), .left_sync_marker(side_sync_marker[0]),
    .left_sync_tick(side_sync_tick[0]), .left_ready(side_ready[0]),
    .right_valid(side_valid[1]), .right_is_sync(side_is_sync[1]), .right_summary(side_summary[1]),
    .right_sync_lane(side_sync_lane[1]), .right_sync_marker(side_sync_marker[1]),
    .right_sync_tick(side_sync_tick[1]), .right_ready(side_ready[1]),
    .sync_valid, .sync_lane, .sync_marker, .sync_tick,
    .board, .free_ticks, .board_valid, .first_slot, .gap_valid, .gap_first, .resync_valid, .epoch_start, .sync_wanted,
    .lane_enable, .region_map, .absent_left(1'b0), .absent_right,
    .accept_valid, .accept_summary, .accept_region, .frame_ready,
    .close_valid, .close_slot, .close_late, .close_dead, .close_tick, .close_resync, .close_gap, .close_epoch,
    .core80, .rst_core80(rst), .info_valid, .info, .info_ready(1'b1),
    .counter_clear(1'b0), .summaries_dropped_count, .info_dropped_count
  );

  // Builders, lanes 0 and 1 in region 0, lane 2 in region 1, lane 3 in region 5
  logic [REGIONS-1:0]     result_valid, result_saturated;
  logic [15:0]            result_count [REGIONS];
  logic [19:0]            result_tot [REGIONS];

  always_comb begin
    region_map = '0;
    region_map[0 +: 3] = 3'd0;
    region_map[3 +: 3] = 3'd0;
    region_map[6 +: 3] = 3'd1;
    region_map[9 +: 3] = 3'd5;
  end

  for (genvar region = 0; region < REGIONS; region++) begin : g_region
    primitive_builder #(.REGION(region)) u_builder (
      .clk(sys40), .rst,
      .accept_valid, .accept_region, .accept_index(accept_summary.slot[2:0]),
      .accept_count(accept_summary.count), .accept_tot(accept_summary.tot_sum),
      .close_valid, .close_index(close_slot[2:0]),
      .result_valid(result_valid[region]), .result_count(result_count[region]),
      .result_tot(result_tot[region]), .result_saturated(result_saturated[region])
    );
  end

  // Frames and transmitters
  logic [PRIM_PAIRS-1:0] word_valid, pair_room;
  logic [63:0]           word_data;
  logic                  word_first;
  logic [PRIM_PAIRS-1:0] prim_pad, sent_toggle, delayed_toggle;
  logic [31:0]           frames_sent, frames_delayed;

  primitive_frame u_frame (
    .clk(sys40), .rst, .latency(DEF_LATENCY),
    .close_valid, .close_slot, .close_late, .close_dead, .close_tick, .close_resync, .close_gap, .close_epoch,
    .result_valid(result_valid[0]), .result_count, .result_tot, .result_saturated,
    .frame_ready, .word_valid, .word_first, .word_data, .pair_room
  );

  for (genvar pair = 0; pair < PRIM_PAIRS; pair++) begin : g_pair
    primitive_tx u_tx (
      .sys40, .rst_sys40(rst), .word_valid(word_valid[pair]), .word_first, .word_data, .room(pair_room[pair]),
      .word80, .edge160, .rst_word80(rst), .free_ticks(copy_free[15:0]),
      .prim_pad(prim_pad[pair]), .sent_toggle(sent_toggle[pair]), .delayed_toggle(delayed_toggle[pair])
    );
  end

  primitive_counts u_counts (
    .clk(sys40), .rst, .clear_counters(1'b0), .sent_toggle, .delayed_toggle, .frames_sent, .frames_delayed);

  int errors = 0;

  `include "pair_decoder.svh"

  // Lane drivers
  task automatic send_sync(input int lane, input tick_t marker);
    int side, index;
    side = lane / 2;
    index = lane % 2;
    @(posedge word80);
    lane_marker[side][index] <= marker;
    lane_tick[side][index]   <= copy_free[15:0];
    lane_sync_valid[side][index] <= 1'b1;
    do @(posedge word80); while (!lane_sync_ready[side][index]);
    lane_sync_valid[side][index] <= 1'b0;
  endtask

  task automatic send_summary(input int lane, input slot_t slot, input int count, input int tot,
                              input logic late, input logic dead);
    int side, index;
    side = lane / 2;
    index = lane % 2;
    @(posedge word80);
    sum[side][index] <= {5'(lane), slot, 16'(count), 20'(tot), late, dead, copy_free[15:0]};
    sum_valid[side][index] <= 1'b1;
    do @(posedge word80); while (!sum_ready[side][index]);
    sum_valid[side][index] <= 1'b0;
  endtask

  task automatic require(input logic condition, input string what);
    if (condition !== 1'b1) begin
      $display("ERROR at %0t ns: %s", $time / 1000, what);
      errors++;
    end
  endtask

  function automatic logic [383:0] expected_frame(input slot_t slot, input int counts [8], input int tots [8],
                                                  input logic [25:0] late, input logic [25:0] dead,
                                                  input logic [7:0] flags);
    logic [287:0] regions;
    for (int region = 0; region < 8; region++)
      regions[287 - 36 * region -: 36] = {16'(counts[region]), 20'(tots[region])};
    return {slot, regions, 6'd0, late, 6'd0, dead, flags};
  endfunction

  initial begin
    tick_t fe_time;
    slot_t slot;
    int    counts [8];
    int    tots [8];
    logic [383:0] want;
    int           positions [PRIM_PAIRS] = '{0, 0, 0, 0};
    int           sent [PRIM_PAIRS] = '{0, 0, 0, 0};

    for (int side = 0; side < 2; side++) begin
      sum_valid[side] = '0;
      lane_sync_valid[side] = '0;
    end
    repeat (20) @(posedge sys40);
    rst = 1'b0;
    repeat (50) @(posedge sys40);

    // Markers: lane 1 confirms a time 300 ticks ahead of lane 0, lane 2 sends one marker only
    fe_time = 32'h0012_3400 - free_ticks;
    send_sync(0, free_ticks + fe_time);
    send_sync(2, free_ticks + fe_time + 5000);
    send_sync(1, free_ticks + fe_time + 300);
    repeat (10) @(posedge sys40);
    send_sync(0, free_ticks + fe_time);
    send_sync(1, free_ticks + fe_time + 300);
    wait (board_valid);
    $display("board time loaded at %0t ns: offset %h, first slot %h", $time / 1000, offset, first_slot);
    require(board - (free_ticks + fe_time + 300) < 8 || (free_ticks + fe_time + 300) - board < 8,
            "board time is not the most advanced confirmed marker");
    require(epoch == 1, "power-up load did not start the first epoch");

    // Three slots with every lane, then one with the right side absent
    slot = first_slot;
    for (int step = 0; step < 3; step++) begin
      send_summary(0, slot + step, 10 + step, 100, 1'b0, 1'b0);
      send_summary(1, slot + step, 20, 200 + step, step == 1, 1'b0);
      send_summary(2, slot + step, 5, 50, 1'b0, step == 2);
      send_summary(3, slot + step, 7, 70, 1'b0, 1'b0);
    end
    repeat (400) @(posedge sys40);
    absent_right = 1'b1;
    repeat (10) @(posedge sys40);
    send_summary(0, slot + 3, 1, 2, 1'b0, 1'b0);
    send_summary(1, slot + 3, 3, 4, 1'b0, 1'b0);

    // Lane 3 disabled once slot 3 has completed. Slots 4 to 11 are open by then and keep
    // it, so each takes one hit from every lane, 100 ticks apart to keep frames on time.
    repeat (400) @(posedge sys40);
    absent_right = 1'b0;
    lane_enable = MAX_LANES'(4'b0111);
    repeat (10) @(posedge sys40);
    for (int step = 4; step < 12; step++) begin
      for (int lane = 0; lane < 4; lane++) send_summary(lane, slot + step, 1, 1, 1'b0, 1'b0);
      repeat (100) @(posedge sys40);
    end

    // From slot 12 lane 3 holds no slot, and its own dead summary is dropped
    send_summary(0, slot + 12, 2, 3, 1'b0, 1'b0);
    send_summary(1, slot + 12, 4, 5, 1'b0, 1'b0);
    send_summary(2, slot + 12, 6, 7, 1'b0, 1'b0);
    send_summary(3, slot + 13, 9, 90, 1'b0, 1'b1);
    send_summary(0, slot + 13, 1, 1, 1'b0, 1'b0);
    send_summary(1, slot + 13, 1, 1, 1'b0, 1'b0);
    send_summary(2, slot + 13, 1, 1, 1'b0, 1'b0);

    repeat (8000) @(posedge sys40);

    for (int step = 0; step < 14; step++) begin
      int pair;
      logic [25:0] late, dead;
      pair = int'((slot + step) % 4);
      sent[pair]++;
      for (int region = 0; region < 8; region++) begin
        counts[region] = 0;
        tots[region]   = 0;
      end
      late = '0;
      dead = '0;
      if (step < 3) begin
        counts[0] = 30 + step;
        tots[0]   = 300 + step;
        counts[1] = 5;
        tots[1]   = 50;
        counts[5] = 7;
        tots[5]   = 70;
        if (step == 1) late[1] = 1'b1;
        if (step == 2) dead[2] = 1'b1;
      end else if (step == 3) begin
        counts[0] = 4;
        tots[0]   = 6;
        dead[3:2] = 2'b11;
      end else if (step < 12) begin
        counts[0] = 2;
        tots[0]   = 2;
        counts[1] = 1;
        tots[1]   = 1;
        counts[5] = 1;
        tots[5]   = 1;
      end else if (step == 12) begin
        counts[0] = 6;
        tots[0]   = 8;
        counts[1] = 6;
        tots[1]   = 7;
      end else begin
        counts[0] = 2;
        tots[0]   = 2;
        counts[1] = 1;
        tots[1]   = 1;
      end
      // the first frame after power-up starts the epoch
      want = expected_frame(slot + step, counts, tots, late, dead, step == 0 ? 8'h08 : 8'h00);
      begin
        logic         found;
        logic [383:0] got;
        next_frame(pair, positions[pair], found, got);
        if (!found) begin
          $display("ERROR: no frame for slot %h on pair %0d", slot + step, pair);
          errors++;
        end else if (got !== want) begin
          $display("ERROR: slot %h frame\n  got  %h\n  want %h", slot + step, got, want);
          errors++;
        end else begin
          $display("slot %h on pair %0d matches", slot + step, pair);
        end
      end
    end
    require(summaries_dropped_count == 0 && info_dropped_count == 0, "summaries or slot information dropped");
    require(frames_sent == 32'(sent.sum()), $sformatf("%0d frames counted as sent", frames_sent));
    require(frames_delayed == 0, $sformatf("%0d frames delayed", frames_delayed));

    if (errors == 0) $display("PASS tb_prim_path");
    else             $display("FAIL tb_prim_path, %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL tb_prim_path, time-out");
    $finish;
  end
endmodule
