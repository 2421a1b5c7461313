// Copy of board time in another clock domain.
// The free-running counter crosses as Gray code, one bit changing per tick, and the
// rarely changing offset, first slot and flags cross together through a handshake.
// The destination rebuilds board time from its own copies, a few cycles behind sys40.
module time_bridge
  import daq_pkg::*;
(
  input  logic        src_clk,          // sys40
  input  logic        src_rst,
  input  tick_t       src_free,
  input  tick_t       src_offset,
  input  slot_t       src_first_slot,
  input  logic        src_valid,
  input  logic        src_sync_wanted,
  input  logic [15:0] src_epoch,

  input  logic        dst_clk,
  input  logic        dst_rst,
  output tick_t       dst_free,
  output tick_t       dst_offset,
  output slot_t       dst_first_slot,
  output logic        dst_valid,
  output logic        dst_sync_wanted,
  output logic [15:0] dst_epoch,
  output tick_t       dst_board,
  output logic        dst_update        // one cycle when the handshake word arrives
);

  // Free-running counter as Gray code
  // The Gray copy is never cleared. After a source reset it stays still until the
  // destination has taken a word without a time, and the word with the new time
  // leaves one cycle after it moves. The destination would otherwise add the
  // restarted count to the old offset while it still holds the old valid flag,
  // and with bit skew it can catch a mix of old and new count bits.
  /* verilator lint_off PROCASSINIT */
  tick_t free_gray = '0;
  /* verilator lint_on PROCASSINIT */
  tick_t gray_sync;
  logic  flushed, live;

  always_ff @(posedge src_clk) begin
    if (flushed) free_gray <= src_free ^ (src_free >> 1);
  end

  cdc_sync #(.WIDTH(32)) u_free_sync (.clk(dst_clk), .rst(dst_rst), .d(free_gray), .q(gray_sync));

  function automatic tick_t from_gray(input tick_t gray);
    tick_t binary;
    binary[31] = gray[31];
    for (int i = 30; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  always_ff @(posedge dst_clk) begin
    if (dst_rst) dst_free <= '0;
    else         dst_free <= from_gray(gray_sync);
  end

  // Offset, first slot and flags
  localparam int STATE_BITS = 32 + 24 + 1 + 1 + 16;

  logic [STATE_BITS-1:0] state_now, state_sent, state_received;
  logic [7:0]            refresh;
  logic                  busy, send, flush_sent;

  // A destination that leaves its reset gets the word again at once, rather than
  // at the next refresh up to 256 cycles later
  logic dst_rst_seen, dst_rst_was, resend;

  cdc_sync u_dst_rst (.clk(src_clk), .rst(1'b0), .d(dst_rst), .q(dst_rst_seen));

  assign state_now = {src_offset, src_first_slot, src_valid && live, src_sync_wanted && live, src_epoch};
  assign send      = !busy && (refresh == '0 || resend || state_now != state_sent);

  always_ff @(posedge src_clk) begin
    dst_rst_was <= dst_rst_seen;
    if (src_rst)                           resend <= 1'b0;
    else if (dst_rst_was && !dst_rst_seen) resend <= 1'b1;
    else if (send)                         resend <= 1'b0;
  end

  // Resend every 256 cycles as well, so a destination that was reset on its own
  // gets the state back without waiting for a change.
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      refresh    <= '0;
      state_sent <= '0;
      flush_sent <= 1'b0;
      flushed    <= 1'b0;
      live       <= 1'b0;
    end else begin
      refresh <= refresh + 1'b1;
      if (send) state_sent <= state_now;

      // first word after the reset, without a time, acknowledged
      if (send) flush_sent <= 1'b1;
      if (flush_sent && !busy) flushed <= 1'b1;
      live <= flushed;
    end
  end

  cdc_bus #(.WIDTH(STATE_BITS)) u_state (
    .src_clk(src_clk), .src_rst(src_rst), .src_send(send), .src_data(state_now), .src_busy(busy),
    .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_pulse(dst_update), .dst_data(state_received)
  );

  assign {dst_offset, dst_first_slot, dst_valid, dst_sync_wanted, dst_epoch} = state_received;

  // Combinational, so board time is in step with the offset and flags beside it
  assign dst_board = dst_free + dst_offset;

endmodule
