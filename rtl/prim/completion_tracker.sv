// Completion tracker in sys40.
// Up to eight slots are open at once, held at index slot mod 8, each with the lanes
// heard so far, the late and dead masks and the latest closing tick. The oldest slot
// closes when every enabled lane has sent its summary, with lanes of an absent side
// counted as dead and summaries of disabled lanes dropped unseen. Closed slots leave in
// slot order to the primitive builders and transmitters here and, as slot_info_t, to core80.
module completion_tracker
  import daq_pkg::*;
#(
  parameter int NUM_LANES = 24,
  parameter logic [MAX_LANES-1:0] LEFT_LANES = 26'h1000FFF,  // lanes 0 to 11 and 24
  parameter int INFO_DEPTH = 16
) (
  input  logic                 clk,            // sys40
  input  logic                 rst,

  // Collectors, left and right
  input  logic                 left_valid,
  input  logic                 left_is_sync,
  input  slot_summary_t        left_summary,
  input  logic [4:0]           left_sync_lane,
  input  tick_t                left_sync_marker,
  input  logic [15:0]          left_sync_tick,
  output logic                 left_ready,
  input  logic                 right_valid,
  input  logic                 right_is_sync,
  input  slot_summary_t        right_summary,
  input  logic [4:0]           right_sync_lane,
  input  tick_t                right_sync_marker,
  input  logic [15:0]          right_sync_tick,
  output logic                 right_ready,

  // Sync reports to board_time
  output logic                 sync_valid,
  output logic [4:0]           sync_lane,
  output tick_t                sync_marker,
  output logic [15:0]          sync_tick,

  // Board time
  input  tick_t                board,
  input  logic                 board_valid,
  input  slot_t                first_slot,
  input  logic                 gap_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_t                gap_first,      // the tracker moves on to first_slot
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 resync_valid,
  input  logic                 epoch_start,

  input  logic [MAX_LANES-1:0] lane_enable,
  input  logic                 absent_left,    // core80 levels
  input  logic                 absent_right,

  // Accepted summaries, for the builders, first marking the first one of its slot
  output logic                 accept_valid,
  output logic                 accept_first,
  output slot_summary_t        accept_summary,

  // Closed slot; a slot closes only while the frame packer has room for its frame.
  // While hold is high no summary is taken and no slot closes, so the close outputs stay.
  input  logic                 frame_ready,
  input  logic                 hold,
  output logic                 close_valid,
  output slot_t                close_slot,
  output logic [NUM_LANES-1:0] close_heard,
  output logic [MAX_LANES-1:0] close_late,
  output logic [MAX_LANES-1:0] close_dead,
  output logic [15:0]          close_tick,
  output logic                 close_resync,
  output logic                 close_gap,
  output logic                 close_epoch,

  // Slot information to core80
  input  logic                 core80,
  input  logic                 rst_core80,
  output logic                 info_valid,
  output slot_info_t           info,
  input  logic                 info_ready,

  output logic [15:0]          late_summaries,
  output logic [15:0]          early_summaries
);

  localparam logic [MAX_LANES-1:0] BUILD_LANES = MAX_LANES'((64'd1 << NUM_LANES) - 1);

  // Absent sides
  logic absent_left_sync, absent_right_sync;

  cdc_sync #(.RESET_VALUE(1'b1)) u_absent_left  (.clk(clk), .rst(rst), .d(absent_left),  .q(absent_left_sync));
  cdc_sync #(.RESET_VALUE(1'b1)) u_absent_right (.clk(clk), .rst(rst), .d(absent_right), .q(absent_right_sync));

  logic [MAX_LANES-1:0] excluded;
  assign excluded = ~lane_enable | ~BUILD_LANES
                  | (absent_left_sync  ? LEFT_LANES  : '0)
                  | (absent_right_sync ? ~LEFT_LANES : '0);

  // Input choice, alternating between the sides
  logic          prefer_right, closing, complete, info_full;
  logic          use_right, use_left;
  logic          item_valid, item_is_sync;
  slot_summary_t item_summary;

  assign use_right    = right_valid && (prefer_right || !left_valid);
  assign use_left     = left_valid && !use_right;
  assign item_valid   = (use_left || use_right) && !closing && !complete && !hold;
  assign item_is_sync = use_right ? right_is_sync : left_is_sync;
  assign item_summary = use_right ? right_summary : left_summary;
  assign left_ready   = use_left && !closing && !complete && !hold;
  assign right_ready  = use_right && !closing && !complete && !hold;

  always_ff @(posedge clk) begin
    if (rst)             prefer_right <= 1'b0;
    else if (item_valid) prefer_right <= use_left;
  end

  always_ff @(posedge clk) begin
    sync_valid  <= item_valid && item_is_sync;
    sync_lane   <= use_right ? right_sync_lane   : left_sync_lane;
    sync_marker <= use_right ? right_sync_marker : left_sync_marker;
    sync_tick   <= use_right ? right_sync_tick   : left_sync_tick;
  end

  // Slot table
  // The heard masks are read at the item and at the oldest slot in the same cycle, so
  // that LUT RAM is duplicated. The other fields are read at the oldest slot only while
  // it closes, when no item is taken, so they share one read port. Heard bits above
  // NUM_LANES are left out because those lanes always count as excluded.
  slot_t                next_slot;
  logic                 started;
  logic [7:0]           used;
  logic [NUM_LANES-1:0] heard     [8];
  logic [MAX_LANES-1:0] late_mask [8];
  logic [MAX_LANES-1:0] dead_mask [8];
  logic [15:0]          latest    [8];

  slot_t                distance;
  logic [2:0]           item_index, next_index, table_index;
  logic                 in_window, behind;
  logic                 item_enabled, summary_in;
  logic [MAX_LANES-1:0] lane_bit;
  logic [NUM_LANES-1:0] heard_bit, heard_item;
  logic [MAX_LANES-1:0] heard_next, late_read, dead_read;
  logic [15:0]          latest_read;
  logic                 tick_newer;

  assign distance    = item_summary.slot - next_slot;
  assign behind      = slot_before(item_summary.slot, next_slot);
  assign in_window   = !behind && distance < 24'd8;
  assign item_index  = item_summary.slot[2:0];
  assign next_index  = next_slot[2:0];
  assign table_index = complete ? next_index : item_index;
  assign lane_bit    = MAX_LANES'(1) << item_summary.lane;
  assign item_enabled = (lane_bit & lane_enable & BUILD_LANES) != '0;
  assign summary_in  = item_valid && !item_is_sync && started && item_enabled;
  assign heard_bit   = lane_bit[NUM_LANES-1:0];
  assign heard_item  = heard[item_index];
  assign heard_next  = MAX_LANES'(heard[next_index]);
  assign late_read   = late_mask[table_index];
  assign dead_read   = dead_mask[table_index];
  assign latest_read = latest[table_index];
  assign tick_newer  = $signed(16'(item_summary.close_tick - latest_read)) >= 0;

  // Completion of the oldest slot
  logic  empty_due;
  tick_t slot_end;

  assign slot_end  = {next_slot + 1'b1, 8'd0};
  assign empty_due = board_valid && !time_before(board, slot_end);
  assign complete  = started && !closing && !hold && !info_full && frame_ready
                  && (used[next_index] ? &(heard_next | excluded) : (&excluded && empty_due));

  // Flags of the next frame
  // A forward step moves the tracker on to the new first slot, as an epoch start does,
  // because the lanes start again there and send nothing for the slots in between.
  logic gap_pending, resync_pending, epoch_pending;
  logic restart;

  assign restart = (board_valid && !started) || epoch_start || gap_valid;

  always_ff @(posedge clk) begin
    closing     <= 1'b0;
    close_valid <= 1'b0;
    accept_valid <= 1'b0;

    if (rst) begin
      started         <= 1'b0;
      next_slot       <= '0;
      used            <= '0;
      gap_pending     <= 1'b0;
      resync_pending  <= 1'b0;
      epoch_pending   <= 1'b0;
      late_summaries  <= '0;
      early_summaries <= '0;
    end else begin
      if (restart) begin
        started   <= board_valid;
        next_slot <= first_slot;
        used      <= '0;
      end

      // add a summary
      if (summary_in) begin
        if (behind) begin
          late_summaries <= late_summaries + 1'b1;
        end else if (!in_window) begin
          early_summaries <= early_summaries + 1'b1;
        end else begin
          accept_valid   <= 1'b1;
          accept_first   <= !used[item_index];
          accept_summary <= item_summary;
          used[item_index]    <= 1'b1;
          if (!used[item_index]) begin
            heard[item_index]     <= heard_bit;
            late_mask[item_index] <= item_summary.late ? lane_bit : '0;
            dead_mask[item_index] <= item_summary.dead ? lane_bit : '0;
            latest[item_index]    <= item_summary.close_tick;
          end else begin
            heard[item_index]     <= heard_item | heard_bit;
            late_mask[item_index] <= late_read | (item_summary.late ? lane_bit : '0);
            dead_mask[item_index] <= dead_read | (item_summary.dead ? lane_bit : '0);
            if (tick_newer) latest[item_index] <= item_summary.close_tick;
          end
        end
      end

      // close the oldest slot
      if (complete && !restart) begin
        closing     <= 1'b1;
        close_valid <= 1'b1;
        close_slot  <= next_slot;
        // an enabled lane that was not heard is dead, so is one that said so
        close_heard <= used[next_index] ? heard_next[NUM_LANES-1:0] : '0;
        close_late  <= used[next_index] ? late_read : '0;
        close_dead  <= used[next_index] ? dead_read | (excluded & lane_enable & BUILD_LANES & ~heard_next)
                                        : excluded & lane_enable & BUILD_LANES;
        close_tick  <= used[next_index] ? latest_read : board[15:0];
        close_resync <= resync_pending;
        close_gap    <= gap_pending;
        close_epoch  <= epoch_pending;
        used[next_index] <= 1'b0;
        next_slot      <= next_slot + 1'b1;
        epoch_pending  <= 1'b0;
        resync_pending <= 1'b0;
        gap_pending    <= 1'b0;
      end

      // After a loss or a sys40 reset the tracker starts after the slots that were
      // open, so those got no frame either
      if (epoch_start) epoch_pending <= 1'b1;
      if (resync_valid) resync_pending <= 1'b1;
      if (gap_valid || resync_valid) gap_pending <= 1'b1;
    end
  end

  // Slot information to core80
  slot_info_t info_word;
  logic [$bits(slot_info_t)-1:0] info_read;

  assign info_word = {close_slot, close_late, close_dead, close_gap, close_resync};

  // FIFO levels are not needed
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH($bits(slot_info_t)), .DEPTH(INFO_DEPTH)) u_info (
    .wr_clk(clk), .wr_rst(rst), .wr_en(close_valid), .wr_data(info_word), .wr_full(info_full), .wr_level(),
    .rd_clk(core80), .rd_rst(rst_core80), .rd_valid(info_valid), .rd_data(info_read), .rd_ready(info_ready),
    .rd_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign info = info_read;

endmodule
