// Collects the slot summaries and sync reports of one side's lanes into sys40.
// A chain of word80 stages, one beside each lane, carries the items to a short
// dual-clock FIFO, which the completion tracker reads.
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

  localparam int SUMMARY_BITS = $bits(slot_summary_t);
  localparam int ENTRY_BITS = 1 + SUMMARY_BITS;
  localparam int SYNC_BITS = 32 + 16;

  // A sync report keeps its lane number where a summary keeps its own, so a stage
  // takes either of its lane's items with that field constant
  function automatic logic [ENTRY_BITS-1:0] sync_entry(input logic [4:0] lane, input tick_t marker,
                                                       input logic [15:0] tick);
    slot_summary_t entry;
    entry      = '0;
    entry.lane = lane;
    return {1'b1, entry} | ENTRY_BITS'({marker, tick});
  endfunction

  // Collection chain
  // Every lane has a stage, and an entry moves one stage towards the FIFO when the
  // next stage is empty. A stage takes its own lane's summary, or else its sync
  // report, only while it is empty and its upstream neighbour is empty too, so
  // every decision reads registers of the stage and its two neighbours. This keeps
  // the wide entries on short wires along the die edge, where a single selection
  // among all lanes crowded the routing next to the collector.
  logic [LANES-1:0]      stage_valid, take_up, take_sum, take_sync, leaving;
  logic [ENTRY_BITS-1:0] stage_entry [LANES];
  logic                  fifo_full;

  for (genvar stage = 0; stage < LANES; stage++) begin : g_stage
    logic                  up_valid;
    logic [ENTRY_BITS-1:0] up_entry;

    if (stage == 0) begin : g_first
      assign up_valid = 1'b0;
      assign up_entry = '0;
    end else begin : g_next
      assign up_valid = stage_valid[stage - 1];
      assign up_entry = stage_entry[stage - 1];
    end

    if (stage == LANES - 1) begin : g_last
      assign leaving[stage] = stage_valid[stage] && !fifo_full;
    end else begin : g_inner
      assign leaving[stage] = stage_valid[stage] && !stage_valid[stage + 1];
    end

    assign take_up[stage]   = !stage_valid[stage] && up_valid;
    assign take_sum[stage]  = !stage_valid[stage] && !up_valid && sum_valid[stage];
    assign take_sync[stage] = !stage_valid[stage] && !up_valid && !sum_valid[stage] && sync_valid[stage];

    always_ff @(posedge word80) begin
      if (rst_word80) stage_valid[stage] <= 1'b0;
      else            stage_valid[stage] <= take_up[stage] || take_sum[stage] || take_sync[stage]
                                         || (stage_valid[stage] && !leaving[stage]);

      if (take_up[stage])        stage_entry[stage] <= up_entry;
      else if (take_sum[stage])  stage_entry[stage] <= {1'b0, sum[stage]};
      else if (take_sync[stage]) stage_entry[stage] <= sync_entry(lane_number[stage], sync_marker[stage], sync_tick[stage]);
    end
  end

  assign sum_ready  = take_sum;
  assign sync_ready = take_sync;

  logic [ENTRY_BITS-1:0] read_entry;

  // FIFO levels are not needed
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(ENTRY_BITS), .DEPTH(DEPTH)) u_fifo (
    .wr_clk(word80), .wr_rst(rst_word80), .wr_en(leaving[LANES-1]), .wr_data(stage_entry[LANES-1]),
    .wr_full(fifo_full), .wr_level(),
    .rd_clk(sys40), .rd_rst(rst_sys40), .rd_valid(out_valid), .rd_data(read_entry), .rd_ready(out_ready),
    .rd_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign out_is_sync = read_entry[ENTRY_BITS-1];
  assign out_summary = read_entry[SUMMARY_BITS-1:0];
  assign out_sync_lane = out_summary.lane;
  assign {out_sync_marker, out_sync_tick} = read_entry[SYNC_BITS-1:0];

endmodule
