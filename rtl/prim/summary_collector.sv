// Collects the slot summaries and sync reports of one side's lanes into sys40.
// A round-robin arbiter in word80 takes one item every other cycle from the lanes
// and writes it into a short dual-clock FIFO, which the completion tracker reads.
module summary_collector
  import daq_pkg::*;
#(
  parameter int LANES = 12,
  parameter int DEPTH = 32
) (
  input  logic                word80,
  input  logic                rst_word80,

  // Lanes of this side
  input  logic [LANES-1:0]    sum_valid,
  output logic [LANES-1:0]    sum_ready,
  input  slot_summary_t       sum [LANES],
  input  logic [LANES-1:0]    sync_valid,
  output logic [LANES-1:0]    sync_ready,
  input  tick_t               sync_marker [LANES],
  input  logic [15:0]         sync_tick [LANES],
  input  logic [4:0]          lane_number [LANES],

  // sys40 side
  input  logic                sys40,
  input  logic                rst_sys40,
  output logic                out_valid,
  output logic                out_is_sync,
  output slot_summary_t       out_summary,
  output logic [4:0]          out_sync_lane,
  output tick_t               out_sync_marker,
  output logic [15:0]         out_sync_tick,
  input  logic                out_ready
);

  localparam int SOURCES = 2 * LANES;
  localparam int SUMMARY_BITS = $bits(slot_summary_t);
  localparam int ENTRY_BITS = 1 + SUMMARY_BITS;
  localparam int SYNC_BITS = 5 + 32 + 16;

  // Round-robin choice
  // The grant is one-hot, the lowest request above the last one granted, else the
  // lowest. It is registered before it selects the data, which keeps the wide selection
  // a plain AND-OR and costs one idle cycle per item. One decrement gives both the grant
  // and the mask of sources above it, and a mask of zeros after the top source acts as
  // all ones, so no wrap is needed.
  logic [SOURCES-1:0] request, above, pick, pick_less, grant, granted, mask;
  logic               fifo_full;
  logic               take;

  assign request   = {sync_valid, sum_valid};
  assign above     = request & mask;
  assign pick      = (above != '0) ? above : request;
  assign pick_less = pick - 1'b1;
  assign grant     = pick & ~pick_less;
  assign take      = granted != '0;

  // The ready bits are the grant register itself, so the FIFO flags stay out of
  // the long path to the lanes. A grant is only made while the FIFO has room, and
  // since nothing is written in the granting cycle, the room is still there when
  // the entry is taken in the next.
  assign sum_ready  = granted[LANES-1:0];
  assign sync_ready = granted[SOURCES-1:LANES];

  always_ff @(posedge word80) begin
    if (rst_word80) begin
      granted <= '0;
      mask    <= '1;
    end else if (granted == '0) begin
      if (!fifo_full) begin
        granted <= grant;
        if (request != '0) mask <= ~(pick ^ pick_less);
      end
    end else begin
      granted <= '0;
    end
  end

  // Entry: kind bit, then a summary or a sync report
  logic [ENTRY_BITS-1:0] entry, read_entry;
  logic [ENTRY_BITS-1:0] offered [SOURCES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_offer
    assign offered[lane]         = {1'b0, sum[lane]};
    assign offered[LANES + lane] = {1'b1, SUMMARY_BITS'({lane_number[lane], sync_marker[lane], sync_tick[lane]})};
  end

  always_comb begin
    entry = '0;
    for (int source = 0; source < SOURCES; source++)
      entry = entry | (offered[source] & {ENTRY_BITS{granted[source]}});
  end

  // FIFO levels are not needed
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(ENTRY_BITS), .DEPTH(DEPTH)) u_fifo (
    .wr_clk(word80), .wr_rst(rst_word80), .wr_en(take), .wr_data(entry), .wr_full(fifo_full), .wr_level(),
    .rd_clk(sys40), .rd_rst(rst_sys40), .rd_valid(out_valid), .rd_data(read_entry), .rd_ready(out_ready),
    .rd_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign out_is_sync = read_entry[ENTRY_BITS-1];
  assign out_summary = read_entry[SUMMARY_BITS-1:0];
  assign {out_sync_lane, out_sync_marker, out_sync_tick} = read_entry[SYNC_BITS-1:0];

endmodule
