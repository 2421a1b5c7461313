// Primitive path wired as in provins_top, every port at the top, for area and timing runs alone
module prim_path_top
  import daq_pkg::*;
#(
  parameter int NUM_LANES = 24
) (
  input  logic word80_left, word80_right, edge160_left, edge160_right, sys40, core80,
  input  logic rst_word80_left, rst_word80_right, rst_sys40, rst_core80,

  input  logic [NUM_LANES-1:0] lane_sum_valid,
  output logic [NUM_LANES-1:0] lane_sum_ready,
  input  slot_summary_t        lane_sum [NUM_LANES],
  input  logic [NUM_LANES-1:0] lane_sync_valid,
  output logic [NUM_LANES-1:0] lane_sync_ready,
  input  tick_t                lane_sync_marker [NUM_LANES],
  input  logic [15:0]          lane_sync_tick [NUM_LANES],

  output logic        sync_valid,
  output logic [4:0]  sync_lane,
  output tick_t       sync_marker,
  output logic [15:0] sync_tick,
  input  tick_t       sys_board,
  input  tick_t       sys_free,
  input  logic        sys_board_valid,
  input  slot_t       sys_first_slot,
  input  logic        sys_gap_valid,
  input  slot_t       sys_gap_first,
  input  logic        sys_resync_valid,
  input  logic        sys_epoch_start,
  input  logic        sys_sync_wanted,
  input  logic [MAX_LANES-1:0] sys_lane_enable,
  input  logic [MAX_LANES*3-1:0] sys_region_map,
  input  logic [15:0] sys_latency,
  input  logic        absent_left, absent_right,
  input  logic [15:0] free_left, free_right,

  output logic        info_valid,
  output slot_info_t  info,
  input  logic        info_ready,
  input  logic        counter_clear,
  output logic [31:0] summaries_dropped_count, info_dropped_count,
  output logic [3:0]  prim_p,
  output logic [31:0] frames_sent,
  output logic [31:0] frames_delayed
);
  localparam logic [25:0] LEFT_MASK = 26'h1000FFF;
  localparam int SIDE_LANES = 12;

  logic word80_side [2], edge160_side [2], rst_word80_side [2];
  logic [15:0] side_free [2];
  assign word80_side  = '{word80_right, word80_left};
  assign edge160_side = '{edge160_right, edge160_left};
  assign rst_word80_side = '{rst_word80_right, rst_word80_left};
  assign side_free    = '{free_right, free_left};

  logic          left_valid, left_is_sync, left_ready, right_valid, right_is_sync, right_ready;
  slot_summary_t left_summary, right_summary;
  logic [4:0]    left_sync_lane, right_sync_lane;
  tick_t         left_sync_marker, right_sync_marker;
  logic [15:0]   left_sync_tick, right_sync_tick;

  for (genvar side = 0; side < 2; side++) begin : g_collect
    localparam int LANES = SIDE_LANES;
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
      localparam int LANE = side ? index : 12 + index;
      assign sum_valid[index]      = lane_sum_valid[LANE];
      assign lane_sum_ready[LANE]  = sum_ready[index];
      assign sums[index]           = {5'(LANE), lane_sum[LANE][77:0]};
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

  completion_tracker #(.NUM_LANES(NUM_LANES), .LEFT_LANES(LEFT_MASK)) u_tracker (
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
    .core80(core80), .rst_core80(rst_core80), .info_valid(info_valid), .info(info), .info_ready(info_ready),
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
      .free_ticks(side_free[SIDE]), .prim_pad(prim_p[pair]),
      .sent_toggle(sent_toggle[pair]), .delayed_toggle(delayed_toggle[pair]));
  end

  primitive_counts u_prim_counts (
    .clk(core80), .rst(rst_core80), .clear_counters(counter_clear),
    .sent_toggle(sent_toggle), .delayed_toggle(delayed_toggle),
    .frames_sent(frames_sent), .frames_delayed(frames_delayed));
endmodule
