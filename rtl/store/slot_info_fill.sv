// Slot information for the page table, in slot order, with every slot the tracker
// never reports filled in. Slots that board time leaves during a clock loss, slots
// skipped by a forward step, and slots the tracker gives up at a restart get the dead
// mask of every enabled lane and the gap flag. Information for a slot that has already
// gone out is dropped, so each slot is written once.
module slot_info_fill
  import daq_pkg::*;
#(
  parameter int NUM_LANES = 24
) (
  input  logic                 clk,            // core80
  input  logic                 rst,
  input  logic                 flush,          // new epoch, the store starts again

  input  logic [MAX_LANES-1:0] lane_enable,

  // From core_time: slots from gap_first up to gap_last get no tracker information
  input  logic                 gap_valid,
  input  slot_t                gap_first,
  input  slot_t                gap_last,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  slot_info_t           in_info,

  output logic                 out_valid,
  input  logic                 out_ready,
  output slot_info_t           out_info
);

  localparam logic [MAX_LANES-1:0] BUILD_LANES = MAX_LANES'((64'd1 << NUM_LANES) - 1);

  logic  known;            // expected is the next slot of the store
  slot_t expected;
  logic  gap_active;
  slot_t gap_end;

  // Tracker slot ahead of the next one means the tracker skipped the ones between
  logic stale, skipped, filling, passing;

  assign stale   = known && slot_before(in_info.slot, expected);
  assign skipped = known && in_valid && slot_before(expected, in_info.slot);
  assign filling = known && ((gap_active && slot_before(expected, gap_end)) || skipped);
  assign passing = !filling && in_valid && !stale;

  assign out_valid = filling || passing;
  assign in_ready  = !filling && (stale || out_ready);

  always_comb begin
    out_info = in_info;
    if (filling) begin
      out_info.slot      = expected;
      out_info.late_mask = '0;
      out_info.dead_mask = lane_enable & BUILD_LANES;
      out_info.gap       = 1'b1;
      out_info.resync    = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      known      <= 1'b0;
      expected   <= '0;
      gap_active <= 1'b0;
      gap_end    <= '0;
    end else begin
      if (filling && out_ready) begin
        expected <= expected + 1'b1;
      end else if (passing && out_ready) begin
        known    <= 1'b1;
        expected <= in_info.slot + 1'b1;
      end else if (gap_valid && !known) begin
        known    <= 1'b1;
        expected <= gap_first;
      end

      // A gap report only ever moves the end on
      if (gap_valid && (!gap_active || slot_before(gap_end, gap_last))) begin
        gap_active <= 1'b1;
        gap_end    <= gap_last;
      end else if (gap_active && !slot_before(expected, gap_end)) begin
        gap_active <= 1'b0;
      end
    end
  end

endmodule
