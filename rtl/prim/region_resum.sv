// Region lookup for the primitive builders, with a second summing pass for slots that
// were open across a change of the region map. Every accepted summary is also kept per
// lane in block RAM. When the tracker closes a slot that took a summary before the latest
// map change, we hold the tracker, empty the slot in the builders, add its kept summaries
// again under the map now in use, and only then pass the close on.
module region_resum
  import daq_pkg::*;
#(
  parameter int NUM_LANES = 24
) (
  input  logic                   clk,            // sys40
  input  logic                   rst,
  input  logic [MAX_LANES*3-1:0] region_map,

  // Tracker
  input  logic                   accept_valid,
  input  logic                   accept_first,
  input  slot_summary_t          accept_summary,
  input  logic                   close_valid,
  input  logic [2:0]             close_index,
  input  logic [NUM_LANES-1:0]   close_heard,
  output logic                   hold,

  // Builders and frame packer
  output logic                   sum_valid,
  output logic [2:0]             sum_region,
  output logic [2:0]             sum_index,
  output logic [15:0]            sum_count,
  output logic [19:0]            sum_tot,
  output logic                   restart_valid,
  output logic                   closed_valid
);
  localparam int BITS = NUM_LANES * 3;

  // Map in use
  // A new map is taken up only between passes, so one pass uses one map. Every slot
  // marked stale has summed at least one summary under an older map.
  logic [BITS-1:0] map_used;
  logic [7:0]      stale;
  logic            busy, map_changed;

  assign map_changed = region_map[BITS-1:0] != map_used && !busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_used <= '0;
      stale    <= '0;
    end else if (map_changed) begin
      map_used <= region_map[BITS-1:0];
      stale    <= '1;
    end else if (accept_valid && accept_first) begin
      stale[accept_summary.slot[2:0]] <= 1'b0;
    end
  end

  // Kept summaries, one entry per slot in flight and lane
  logic [35:0] kept [256];
  logic [35:0] kept_read;
  logic [4:0]  pass_lane;

  always_ff @(posedge clk) begin
    if (accept_valid)
      kept[{accept_summary.slot[2:0], accept_summary.lane}] <= {accept_summary.count, accept_summary.tot_sum};
  end

  always_ff @(posedge clk) kept_read <= kept[{close_index, pass_lane}];

  // Second pass
  // The tracker's close outputs stay put while it is held, so the pass reads the slot
  // and its heard lanes from them, and only the pulse is delayed, to the cycle after the
  // last summary as the builders need. The hold lasts one cycle past the delayed close,
  // which gives the frame packer's ready the same age as after an ordinary close.
  logic       start, reading, read_valid, read_last, finishing, tail;
  logic [4:0] read_lane;

  assign start = close_valid && stale[close_index] && close_heard != '0;

  always_ff @(posedge clk) begin
    restart_valid <= 1'b0;
    read_valid    <= reading;
    read_lane     <= pass_lane;
    if (rst) begin
      busy       <= 1'b0;
      reading    <= 1'b0;
      read_valid <= 1'b0;
      finishing  <= 1'b0;
      tail       <= 1'b0;
      pass_lane  <= '0;
    end else if (start) begin
      busy          <= 1'b1;
      reading       <= 1'b1;
      restart_valid <= 1'b1;
      pass_lane     <= '0;
    end else begin
      if (reading) begin
        pass_lane <= pass_lane + 5'd1;
        if (pass_lane == 5'(NUM_LANES - 1)) reading <= 1'b0;
      end
      finishing <= read_last;
      tail      <= finishing;
      if (tail) busy <= 1'b0;
    end
  end

  assign read_last    = read_valid && read_lane == 5'(NUM_LANES - 1);
  assign hold         = busy;
  assign closed_valid = (close_valid && !start) || finishing;

  // Summaries to the builders
  logic [4:0] lane;

  assign lane       = busy ? read_lane : accept_summary.lane;
  assign sum_valid  = busy ? read_valid && close_heard[read_lane] : accept_valid;
  assign sum_index  = busy ? close_index : accept_summary.slot[2:0];
  assign sum_count  = busy ? kept_read[35:20] : accept_summary.count;
  assign sum_tot    = busy ? kept_read[19:0] : accept_summary.tot_sum;
  assign sum_region = lane_region((MAX_LANES * 3)'(map_used), lane);
endmodule
