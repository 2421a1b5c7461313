// Completion tracker in sys40.
// Up to eight slots are in flight at index slot mod 8, each with the lanes heard, the late
// and dead masks, the latest closing tick, and its own copy of LANE_ENABLE and the region
// map, taken when the slot opens. The oldest slot closes once every lane enabled for it has
// reported, with lanes of an absent or returning side counted as dead. Closed slots leave in
// order to the builders and the frame packer, and as slot_info_t to core80, where information
// that core80 cannot take is dropped and counted so that primitives never wait for core80.
module completion_tracker
  import daq_pkg::*;
#(
  parameter int NUM_LANES = 24,
  parameter logic [MAX_LANES-1:0] LEFT_LANES = 26'h1000FFF,  // lanes 0 to 11 and 24
  // The page table takes no information while it clears its tables (8192 core80
  // cycles, 102.4 us), and up to 17 slots can close in that time
  parameter int INFO_DEPTH = 32
) (
  input  logic                   clk,            // sys40
  input  logic                   rst,

  // Collectors, left and right
  input  logic                   left_valid,
  input  logic                   left_is_sync,
  input  slot_summary_t          left_summary,
  input  logic [4:0]             left_sync_lane,
  input  tick_t                  left_sync_marker,
  input  logic [15:0]            left_sync_tick,
  output logic                   left_ready,
  input  logic                   right_valid,
  input  logic                   right_is_sync,
  input  slot_summary_t          right_summary,
  input  logic [4:0]             right_sync_lane,
  input  tick_t                  right_sync_marker,
  input  logic [15:0]            right_sync_tick,
  output logic                   right_ready,

  // Sync reports to board_time
  output logic                   sync_valid,
  output logic [4:0]             sync_lane,
  output tick_t                  sync_marker,
  output logic [15:0]            sync_tick,

  // Board time
  input  tick_t                  board,
  input  tick_t                  free_ticks,
  input  logic                   board_valid,
  input  slot_t                  first_slot,
  input  logic                   gap_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_t                  gap_first,      // the tracker moves on to first_slot
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   resync_valid,
  input  logic                   epoch_start,
  input  logic                   sync_wanted,    // board time collects markers to check itself

  // Live settings, copied per slot
  input  logic [MAX_LANES-1:0]   lane_enable,
  input  logic [MAX_LANES*3-1:0] region_map,
  input  logic                   absent_left,    // core80 levels
  input  logic                   absent_right,

  // Accepted summaries with the region of their lane, for the builders
  output logic                   accept_valid,
  output slot_summary_t          accept_summary,
  output logic [2:0]             accept_region,

  // Closed slot; a slot closes only while the frame packer has room for its frame
  input  logic                   frame_ready,
  output logic                   close_valid,
  output slot_t                  close_slot,
  output logic [MAX_LANES-1:0]   close_late,
  output logic [MAX_LANES-1:0]   close_dead,
  output logic [15:0]            close_tick,
  output logic                   close_resync,
  output logic                   close_gap,
  output logic                   close_epoch,

  // Slot information to core80
  input  logic                   core80,
  input  logic                   rst_core80,
  output logic                   info_valid,
  output slot_info_t             info,
  input  logic                   info_ready,

  // Counters
  input  logic                   counter_clear,
  output logic [31:0]            summaries_dropped_count,
  output logic [31:0]            info_dropped_count
);

  localparam logic [NUM_LANES-1:0] LEFT = LEFT_LANES[NUM_LANES-1:0];

  // Absent sides
  logic absent_left_sync, absent_right_sync;

  cdc_sync #(.RESET_VALUE(1'b1)) u_absent_left  (.clk(clk), .rst(rst), .d(absent_left),  .q(absent_left_sync));
  cdc_sync #(.RESET_VALUE(1'b1)) u_absent_right (.clk(clk), .rst(rst), .d(absent_right), .q(absent_right_sync));

  // Return of a side
  // A side's lanes start again at the slot board time is in when the side comes back,
  // or at the one after it. Slots before the second slot after board time at the
  // return therefore do not wait for the side's lanes, which count as absent in them,
  // and the lanes' summaries of those slots are ignored. The return ends once its
  // own slot has completed, so a summary still on its way is never taken for a late one.
  logic  absent_left_seen, absent_right_seen;
  logic  returning_left, returning_right;
  slot_t return_left, return_right;
  logic  started;

  always_ff @(posedge clk) begin
    absent_left_seen  <= absent_left_sync;
    absent_right_seen <= absent_right_sync;
  end

  logic [NUM_LANES-1:0] absent_lanes;
  assign absent_lanes = (absent_left_sync ? LEFT : '0) | (absent_right_sync ? ~LEFT : '0);

  // Input choice, alternating between the sides
  logic          prefer_right, closing, complete, starting, filling;
  logic          use_right, use_left, pause;
  logic          item_valid, item_is_sync;
  slot_summary_t item_summary;

  // No item is taken while the slot copies are filled after a load, an epoch start or a
  // resynchronization. A forward step or a resynchronization moves the tracker on to the
  // new first slot as an epoch start does, because the lanes start again there and send
  // nothing for the slots in between.
  assign starting     = (board_valid && !started) || epoch_start || gap_valid;
  assign pause        = closing || complete || starting || filling;
  assign use_right    = right_valid && (prefer_right || !left_valid);
  assign use_left     = left_valid && !use_right;
  assign item_valid   = (use_left || use_right) && !pause;
  assign item_is_sync = use_right ? right_is_sync : left_is_sync;
  assign item_summary = use_right ? right_summary : left_summary;
  assign left_ready   = use_left && !pause;
  assign right_ready  = use_right && !pause;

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
  // it closes, when no item is taken, so they share one read port.
  slot_t                next_slot;
  logic [7:0]           used;
  logic [NUM_LANES-1:0] heard     [8];
  logic [MAX_LANES-1:0] late_mask [8];
  logic [MAX_LANES-1:0] dead_mask [8];
  logic [15:0]          latest    [8];

  slot_t                distance;
  logic [2:0]           item_index, next_index, table_index;
  logic                 in_window, behind;
  logic                 summary_taken, item_enabled, summary_in, summary_dropped;
  logic [MAX_LANES-1:0] lane_bit;
  logic [NUM_LANES-1:0] heard_bit, heard_item, heard_next;
  logic [MAX_LANES-1:0] late_read, dead_read;
  logic [15:0]          latest_read;
  logic                 tick_newer;

  // Settings per slot
  // A slot's copy is written in the cycle after the slot that held its index closes, and
  // for all eight slots after every restart at a new first slot. The enable copy of the
  // oldest slot is also kept in a register, so the completion test reads no LUT RAM.
  logic [NUM_LANES-1:0]   slot_enable [8];
  logic [NUM_LANES*3-1:0] slot_map    [8];
  logic [NUM_LANES-1:0]   next_enable, item_enable;
  logic [NUM_LANES*3-1:0] item_map;
  logic [2:0]             fill_index, copy_index;
  logic                   copy_write;
  logic [NUM_LANES-1:0]   excluded;

  assign copy_write = filling || closing;
  assign copy_index = filling ? fill_index : close_slot[2:0];

  always_ff @(posedge clk) begin
    if (copy_write) begin
      slot_enable[copy_index] <= lane_enable[NUM_LANES-1:0];
      slot_map[copy_index]    <= region_map[NUM_LANES*3-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (filling && fill_index == next_index) next_enable <= lane_enable[NUM_LANES-1:0];
    else if (closing)                        next_enable <= slot_enable[next_index];
  end

  // Lanes away from the oldest slot, absent or returning
  logic                 away_left, away_right, item_returning;
  logic [NUM_LANES-1:0] away_lanes;

  assign away_left  = returning_left && slot_before(next_slot, return_left);
  assign away_right = returning_right && slot_before(next_slot, return_right);
  assign away_lanes = absent_lanes | (away_left ? LEFT : '0) | (away_right ? ~LEFT : '0);

  assign item_enable = slot_enable[item_index];
  assign item_map    = slot_map[item_index];
  assign excluded    = ~next_enable | away_lanes;

  logic [NUM_LANES-1:0] absent_enabled, absent_unheard;
  assign absent_enabled = away_lanes & next_enable;
  assign absent_unheard = absent_enabled & ~heard_next;

  assign distance        = item_summary.slot - next_slot;
  assign behind          = slot_before(item_summary.slot, next_slot);
  assign in_window       = !behind && distance < 24'd8;
  assign item_index      = item_summary.slot[2:0];
  assign next_index      = next_slot[2:0];
  assign table_index     = complete ? next_index : item_index;
  assign lane_bit        = MAX_LANES'(1) << item_summary.lane;
  assign heard_bit       = lane_bit[NUM_LANES-1:0];
  assign item_enabled    = (heard_bit & item_enable) != '0;
  assign item_returning  = (heard_bit & LEFT) != '0 ? returning_left && slot_before(item_summary.slot, return_left)
                                                     : returning_right && slot_before(item_summary.slot, return_right);
  assign summary_taken   = item_valid && !item_is_sync && !item_returning;
  assign summary_in      = summary_taken && started && in_window && item_enabled;
  assign summary_dropped = summary_taken && !(started && in_window) && (lane_bit & lane_enable) != '0;
  assign heard_item      = heard[item_index];
  assign heard_next      = heard[next_index];
  assign late_read       = late_mask[table_index];
  assign dead_read       = dead_mask[table_index];
  assign latest_read     = latest[table_index];
  assign tick_newer      = $signed(16'(item_summary.close_tick - latest_read)) >= 0;

  // Completion of the oldest slot
  logic  empty_due;
  tick_t slot_end;

  assign slot_end  = {next_slot + 1'b1, 8'd0};
  assign empty_due = board_valid && !time_before(board, slot_end);
  assign complete  = started && !closing && !filling && frame_ready
                  && (used[next_index] ? &(heard_next | excluded) : (&excluded && empty_due));

  // Flags of the next frame
  logic gap_pending, resync_pending, epoch_pending;

  always_ff @(posedge clk) begin
    closing      <= 1'b0;
    close_valid  <= 1'b0;
    accept_valid <= 1'b0;

    if (rst) begin
      started        <= 1'b0;
      filling        <= 1'b0;
      fill_index     <= '0;
      next_slot      <= '0;
      used           <= '0;
      gap_pending    <= 1'b0;
      resync_pending <= 1'b0;
      epoch_pending  <= 1'b0;
    end else begin
      if (starting) begin
        started    <= board_valid;
        filling    <= board_valid;
        fill_index <= '0;
        next_slot  <= first_slot;
        used       <= '0;
      end else if (filling) begin
        fill_index <= fill_index + 3'd1;
        if (fill_index == 3'd7) filling <= 1'b0;
      end

      // add a summary
      if (summary_in) begin
        accept_valid     <= 1'b1;
        accept_summary   <= item_summary;
        accept_region    <= lane_region((MAX_LANES * 3)'(item_map), item_summary.lane);
        used[item_index] <= 1'b1;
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

      // close the oldest slot
      if (complete && !starting) begin
        closing      <= 1'b1;
        close_valid  <= 1'b1;
        close_slot   <= next_slot;
        // an enabled lane of an absent side is dead, so is one that said so
        close_late   <= used[next_index] ? late_read : '0;
        close_dead   <= used[next_index] ? dead_read | MAX_LANES'(absent_unheard) : MAX_LANES'(absent_enabled);
        close_tick   <= used[next_index] ? latest_read : free_ticks[15:0];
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

  // Returning sides. A restart at a new first slot ends a return, because the lanes
  // start again there as well. A side that comes back while board time collects markers
  // starts no return: its lanes stay held until board time has decided, and the
  // decision restarts the tracker at a new first slot, after which the lanes open.
  // Otherwise the slots before the return would close with every lane of the side
  // dead, and after a clock loss their frame would take the gap and resync flags ahead
  // of the epoch's first frame.
  always_ff @(posedge clk) begin
    if (rst || starting) begin
      returning_left  <= 1'b0;
      returning_right <= 1'b0;
    end else begin
      if (started && !sync_wanted && absent_left_seen && !absent_left_sync) begin
        returning_left <= 1'b1;
        return_left    <= board[31:8] + 24'd2;
      end else if (slot_before(return_left, next_slot)) begin
        returning_left <= 1'b0;
      end
      if (started && !sync_wanted && absent_right_seen && !absent_right_sync) begin
        returning_right <= 1'b1;
        return_right    <= board[31:8] + 24'd2;
      end else if (slot_before(return_right, next_slot)) begin
        returning_right <= 1'b0;
      end
    end
  end

  // Dropped summaries and slot information, counted a cycle late to keep the adders off
  // the item path. A summary outside the slots in flight has no copy of LANE_ENABLE, so
  // the live mask decides whether it counts, and a disabled lane's late dead summary
  // never does.
  logic summary_drop_pulse, info_drop_pulse, info_full;

  always_ff @(posedge clk) begin
    summary_drop_pulse <= summary_dropped && !rst;
    info_drop_pulse    <= close_valid && info_full && !rst;
  end

  always_ff @(posedge clk) begin
    if (rst || counter_clear) begin
      summaries_dropped_count <= '0;
      info_dropped_count      <= '0;
    end else begin
      if (summary_drop_pulse) summaries_dropped_count <= summaries_dropped_count + 32'd1;
      if (info_drop_pulse)    info_dropped_count      <= info_dropped_count + 32'd1;
    end
  end

  // Slot information to core80
  // The FIFO reports full while core80 or the FIFO's own reset is active, and then the
  // word is dropped rather than holding the tracker, because primitives must continue.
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
