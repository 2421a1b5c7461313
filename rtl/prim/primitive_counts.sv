// PRIMITIVES_SENT and PRIMITIVES_DELAYED, counted in core80 from the pairs' toggles
module primitive_counts
  import daq_pkg::*;
(
  input  logic                  clk,            // core80
  input  logic                  rst,
  input  logic                  clear_counters,
  input  logic [PRIM_PAIRS-1:0] sent_toggle,    // word80 of each pair's side
  input  logic [PRIM_PAIRS-1:0] delayed_toggle,
  output logic [31:0]           frames_sent,
  output logic [31:0]           frames_delayed
);

  // Neither the toggles nor their synchronizers are reset, so a reset of a word80 side,
  // of sys40 or of core80 never shows as a frame. The counts start at the first release
  // of core80, once the synchronizers hold the toggles, and then run through later
  // core80 resets, which leave these counters alone.
  logic [PRIM_PAIRS-1:0] sent_sync, delayed_sync, sent_seen, delayed_seen;

  cdc_sync #(.WIDTH(PRIM_PAIRS)) u_sent    (.clk(clk), .rst(1'b0), .d(sent_toggle),    .q(sent_sync));
  cdc_sync #(.WIDTH(PRIM_PAIRS)) u_delayed (.clk(clk), .rst(1'b0), .d(delayed_toggle), .q(delayed_sync));

  always_ff @(posedge clk) begin
    sent_seen    <= sent_sync;
    delayed_seen <= delayed_sync;
  end

  function automatic logic [2:0] ones(input logic [PRIM_PAIRS-1:0] bits);
    logic [2:0] count;
    count = '0;
    for (int pair = 0; pair < PRIM_PAIRS; pair++) count = count + 3'(bits[pair]);
    return count;
  endfunction

  /* verilator lint_off PROCASSINIT */
  logic        counting = 1'b0;
  logic [31:0] sent_count = '0, delayed_count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst) counting <= 1'b1;

    if (clear_counters) begin
      sent_count    <= '0;
      delayed_count <= '0;
    end else if (counting) begin
      sent_count    <= sent_count + 32'(ones(sent_sync ^ sent_seen));
      delayed_count <= delayed_count + 32'(ones(delayed_sync ^ delayed_seen));
    end
  end

  assign frames_sent    = sent_count;
  assign frames_delayed = delayed_count;

endmodule
