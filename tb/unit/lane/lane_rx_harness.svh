// One lane receiver behind the link model, with its burst buffer never full and never
// emptied by a reset, every sync report taken and its counter port read without clears:
// the pre-counts are taken in turn and added up in totals, as the side's counter store
// does. A pre-count taken at one edge is on stat_count after it.
// The bench declares edge_clk, word_clk, word_rst, board_time, free_tick, cfg, LANE,
// lane_board_valid (board time valid at the lane) and sum_ready before including it.
  logic          pad;
  logic          bb_wr_en;
  logic [35:0]   bb_wr_data;
  logic          sum_valid;
  slot_summary_t sum;
  logic          sync_valid;
  logic [31:0]   sync_marker;
  logic [15:0]   sync_tick;
  logic [3:0]    stat_index = '0;
  logic [7:0]    stat_count;
  logic          aligned, dead, synced;

  tb_link_model link (.pad(pad));

  lane_rx #(.LANE(LANE)) dut (
    .edge_clk(edge_clk), .word_clk(word_clk), .word_rst(word_rst), .pad(pad),
    .board_time(board_time), .free_tick(free_tick), .board_valid(lane_board_valid), .cfg(cfg),
    .bb_wr_en(bb_wr_en), .bb_wr_data(bb_wr_data), .bb_full(1'b0), .bb_resetting(1'b0),
    .sum_valid(sum_valid), .sum_ready(sum_ready), .sum(sum),
    .sync_valid(sync_valid), .sync_ready(1'b1), .sync_marker(sync_marker), .sync_tick(sync_tick),
    .stat_index(stat_index), .stat_take(1'b1), .counter_clear(1'b0), .stat_count(stat_count),
    .aligned(aligned), .dead(dead), .synced(synced));

  logic [31:0] totals [LANE_COUNTERS];
  logic [3:0]  taken_index = '0;
  logic        taken = 0;

  initial foreach (totals[i]) totals[i] = '0;

  always @(posedge word_clk) begin
    if (taken) totals[taken_index] <= totals[taken_index] + 32'(stat_count);
    taken       <= !word_rst;
    taken_index <= stat_index;
    stat_index  <= stat_index == 4'(LANE_COUNTERS - 1) ? 4'd0 : stat_index + 4'd1;
  end
