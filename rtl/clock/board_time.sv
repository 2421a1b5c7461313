// Board time in sys40: a free-running tick counter that is never loaded, plus an offset.
// The offset is found from the lanes' time markers. We collect sync reports for a
// window of 1000 ticks after the first one, keep a lane's offset only when a second
// marker of the same lane agrees with it, and load the most advanced confirmed offset.
// After a clock loss the offset is first set from the core80 copy (continue), so time
// never steps back, and the markers then decide between going on, a forward gap and a
// new epoch. Every outcome gives the lanes a new first slot.
module board_time
  import daq_pkg::*;
#(
  parameter int NUM_LANES = 24,
  parameter int CONFIRM_TICKS = 2      // two markers of one lane agree within this
) (
  input  logic        clk,             // sys40
  input  logic        rst,

  // Sync reports from the summary collectors
  input  logic        sync_valid,
  input  logic [4:0]  sync_lane,
  input  tick_t       sync_marker,
  input  logic [15:0] sync_tick,       // free-running tick of arrival, low bits

  // Continue request from core80 after a clock loss
  input  logic        continue_valid,
  input  tick_t       continue_time,

  input  logic [15:0] tolerance,
  input  logic [31:0] expiry,          // a larger forward step starts an epoch
  input  logic [15:0] window_ticks,    // DEF_RESYNC_WINDOW

  output tick_t       free_ticks,
  output tick_t       offset,
  output tick_t       board,
  output logic        board_valid,
  output logic        sync_wanted,     // lanes send sync reports while this is set
  output slot_t       first_slot,
  output logic [15:0] epoch,

  // Slot flags for the completion tracker
  output logic        gap_valid,       // slots from gap_first up to first_slot are closed empty
  output slot_t       gap_first,
  output logic        resync_valid,    // first_slot is the first slot after a resynchronization
  output logic        epoch_start
);

  // Free-running counter
  always_ff @(posedge clk) begin
    if (rst) free_ticks <= '0;
    else     free_ticks <= free_ticks + 1'b1;
  end

  assign board = free_ticks + offset;

  // Offset implied by one report
  tick_t arrival, implied;
  assign arrival = free_ticks - tick_t'(16'(free_ticks[15:0] - sync_tick));
  assign implied = sync_marker - arrival;

  // Pending offset per lane
  tick_t                pending [NUM_LANES];
  logic [NUM_LANES-1:0] pending_valid;
  tick_t                previous;
  tick_t                agreement;
  logic                 lane_ok;
  logic                 confirmed;

  assign lane_ok   = 32'(sync_lane) < NUM_LANES;
  assign previous  = pending[lane_ok ? sync_lane : '0];
  assign agreement = implied - previous;
  assign confirmed = sync_valid && lane_ok && pending_valid[sync_lane]
                  && (agreement[31] ? (-agreement <= CONFIRM_TICKS) : (agreement <= CONFIRM_TICKS));

  always_ff @(posedge clk) begin
    if (sync_valid && lane_ok) pending[sync_lane] <= implied;
  end

  // Collection window and load
  logic        collecting;
  logic [15:0] window_count;
  logic        have_best;
  tick_t       best;
  tick_t       step;
  logic        window_done;
  slot_t       loaded_slot;

  assign window_done  = collecting && window_count >= window_ticks;
  assign step         = best - offset;
  assign loaded_slot  = slot_t'((free_ticks + best) >> 8);

  always_ff @(posedge clk) begin
    gap_valid    <= 1'b0;
    resync_valid <= 1'b0;
    epoch_start  <= 1'b0;

    if (rst) begin
      offset        <= '0;
      board_valid   <= 1'b0;
      sync_wanted   <= 1'b1;
      first_slot    <= '0;
      epoch         <= '0;
      gap_first     <= '0;
      collecting    <= 1'b0;
      window_count  <= '0;
      have_best     <= 1'b0;
      best          <= '0;
      pending_valid <= '0;
    end else begin
      if (sync_valid && lane_ok && sync_wanted) pending_valid[sync_lane] <= 1'b1;

      if (sync_valid && sync_wanted && !collecting) begin
        collecting   <= 1'b1;
        window_count <= '0;
      end else if (collecting) begin
        window_count <= window_count + 1'b1;
      end

      if (confirmed && sync_wanted && (!have_best || time_before(best, implied))) begin
        have_best <= 1'b1;
        best      <= implied;
      end

      // Continue from the core copy
      if (continue_valid && !board_valid) begin
        offset       <= continue_time - free_ticks;
        board_valid  <= 1'b1;
        first_slot   <= continue_time[31:8] + 1'b1;
        resync_valid <= 1'b1;
      end

      if (window_done) begin
        collecting    <= 1'b0;
        have_best     <= 1'b0;
        pending_valid <= '0;
        if (have_best) begin
          sync_wanted <= 1'b0;
          if (!board_valid) begin
            // power-up
            offset      <= best;
            board_valid <= 1'b1;
            first_slot  <= loaded_slot + 1'b1;
            epoch       <= epoch + 1'b1;
            epoch_start <= 1'b1;
          end else if (!step[31] && step > 32'(tolerance) && step <= expiry) begin
            // front ends ahead: close the slots in between empty
            offset       <= best;
            gap_valid    <= 1'b1;
            gap_first    <= board[31:8];
            first_slot   <= loaded_slot + 1'b1;
            resync_valid <= 1'b1;
          end else if (step[31] ? -step > 32'(tolerance) : step > expiry) begin
            // front ends restarted their time, or ran on too far for any request to matter
            offset      <= best;
            epoch       <= epoch + 1'b1;
            epoch_start <= 1'b1;
            first_slot  <= loaded_slot + 1'b1;
          end else begin
            // Board time stays. The lanes closed nothing while the markers were collected,
            // so they and the tracker start again at the next slot, as after a step.
            gap_valid    <= 1'b1;
            gap_first    <= board[31:8];
            first_slot   <= board[31:8] + 1'b1;
            resync_valid <= 1'b1;
          end
        end
      end
    end
  end

endmodule
