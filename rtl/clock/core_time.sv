// Board time in core80, kept running while the system clock is lost.
// Normally it follows the copy from sys40 and never steps back. Without sys40 it
// runs on the crystal at one tick per two cycles, and when sys40 returns it hands
// its time back so that sys40 continues from it. Every slot that board time leaves
// during the loss, and every slot skipped by a later jump ahead, is reported as a
// gap, and a new epoch empties the store and refuses requests.
module core_time
  import daq_pkg::*;
#(
  parameter int GAP_TICKS  = 8,        // larger forward jumps are reported as a gap
  parameter int LEAD_TICKS = 4         // transfer time of the continue value into sys40
) (
  input  logic        clk,             // core80
  input  logic        rst,
  input  logic        sys40_present,

  // Copy from sys40 through time_bridge
  input  tick_t       copy_board,
  input  logic        copy_valid,
  input  logic [15:0] copy_epoch,
  input  logic        copy_update,

  input  logic [31:0] refuse_time,     // REFUSE_TIME, ticks

  output tick_t       board,
  output logic        board_valid,
  output logic        holdover,        // running on the crystal
  output logic        gap_valid,       // slots from gap_first up to gap_last get no tracker information
  output slot_t       gap_first,
  output slot_t       gap_last,
  output logic        stepped,         // board time stepped forward
  output logic        new_epoch,
  output logic        refusing,

  // Continue value into sys40
  input  logic        sys40,
  input  logic        rst_sys40,
  output logic        continue_valid,
  output tick_t       continue_time
);

  typedef enum logic [1:0] {INVALID, TRACK, HOLD, WAIT} state_t;

  state_t      state;
  logic        half;
  logic [15:0] epoch_seen;
  tick_t       ahead;
  tick_t       refuse_until;
  logic        refuse_active;
  logic        send, send_busy;
  logic        empty_words;

  // The bridge rebuilds the copy with an adder, so the copy is registered before the
  // compare below. Its flags move with it and stay in step.
  tick_t       taken_board;
  logic        taken_valid, taken_update;
  logic [15:0] taken_epoch;

  always_ff @(posedge clk) begin
    taken_board  <= copy_board;
    taken_valid  <= copy_valid && !rst;
    taken_epoch  <= copy_epoch;
    taken_update <= copy_update && !rst;
  end

  assign ahead = taken_board - board;

  always_ff @(posedge clk) begin
    gap_valid <= 1'b0;
    stepped   <= 1'b0;
    new_epoch <= 1'b0;
    if (!send_busy) send <= 1'b0;

    if (rst) begin
      state         <= INVALID;
      board         <= '0;
      board_valid   <= 1'b0;
      holdover      <= 1'b0;
      half          <= 1'b0;
      epoch_seen    <= '0;
      send          <= 1'b0;
      empty_words   <= 1'b0;
      gap_first     <= '0;
      gap_last      <= '0;
      refuse_until  <= '0;
      refuse_active <= 1'b0;
    end else begin
      half <= !half;

      unique case (state)
        INVALID: begin
          if (taken_valid && sys40_present) begin
            state       <= TRACK;
            board       <= taken_board;
            board_valid <= 1'b1;
            epoch_seen  <= taken_epoch;
          end
        end

        // a lost sys40, or one that was reset on its own, leaves the copy without a time
        TRACK: begin
          if (!sys40_present || (taken_update && !taken_valid)) begin
            state       <= HOLD;
            holdover    <= 1'b1;
            empty_words <= 1'b0;
          end else if (taken_valid && taken_epoch != epoch_seen) begin
            board         <= taken_board;
            epoch_seen    <= taken_epoch;
            new_epoch     <= 1'b1;
            refuse_active <= 1'b1;
            refuse_until  <= taken_board + refuse_time;
          end else if (taken_valid && !ahead[31]) begin
            if (ahead > GAP_TICKS) begin
              gap_valid <= 1'b1;
              stepped   <= 1'b1;
              gap_first <= board[31:8];
              gap_last  <= taken_board[31:8];
            end
            board <= taken_board;
          end
        end

        // sys40 lost, keep counting on the crystal
        HOLD: begin
          if (half) begin
            board <= board + 1'b1;
            if (&board[7:0]) begin
              gap_valid <= 1'b1;
              gap_first <= board[31:8];
              gap_last  <= board[31:8] + 1'b1;
            end
          end
          // The first word without a time can be the bridge's own reset value, sent
          // while sys40 is still in reset, so the continue goes out on the second.
          if (sys40_present && taken_update) begin
            if (taken_valid) begin
              state      <= TRACK;
              holdover   <= 1'b0;
              epoch_seen <= taken_epoch;
            end else if (empty_words) begin
              state <= WAIT;
              send  <= 1'b1;
            end else begin
              empty_words <= 1'b1;
            end
          end
        end

        // continue value sent, wait for sys40 to show it
        WAIT: begin
          if (half) begin
            board <= board + 1'b1;
            if (&board[7:0]) begin
              gap_valid <= 1'b1;
              gap_first <= board[31:8];
              gap_last  <= board[31:8] + 1'b1;
            end
          end
          if (!sys40_present) begin
            state       <= HOLD;
            empty_words <= 1'b0;
          end else if (taken_update && taken_valid) begin
            // A restarted sys40 counts its epochs from zero again, so only later changes count
            state      <= TRACK;
            holdover   <= 1'b0;
            epoch_seen <= taken_epoch;
          end
        end

        default: state <= INVALID;
      endcase

      if (refuse_active && !time_before(board, refuse_until)) refuse_active <= 1'b0;
    end
  end

  assign refusing = refuse_active;

  // Continue value into sys40
  // The sys40 end of this handshake follows the core80 reset, never the sys40 one.
  // A sys40 reset would clear its side alone, and the handshake would then replay
  // the last, stale continue value as soon as sys40 left reset.
  logic rst_held, continue_rst;

  always_ff @(posedge clk) rst_held <= rst;

  reset_sync u_continue_reset (.clk(sys40), .arst(rst_held), .rst(continue_rst));

  logic continue_pulse;

  cdc_bus #(.WIDTH(32)) u_continue (
    .src_clk(clk), .src_rst(rst), .src_send(send), .src_data(board + LEAD_TICKS), .src_busy(send_busy),
    .dst_clk(sys40), .dst_rst(continue_rst), .dst_pulse(continue_pulse), .dst_data(continue_time)
  );

  assign continue_valid = continue_pulse && !rst_sys40;

endmodule
