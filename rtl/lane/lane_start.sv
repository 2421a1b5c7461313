// Start of one side's lanes and the slot they open at.
// While a resynchronization collects markers the lanes see board time as not set,
// so they report markers, take no words and close no slots. The side lets them
// start 32 cycles after board time is valid with no collection under way, so that
// a new epoch has restarted the merger before the first entry of the epoch gets
// there. At an epoch start board time has not yet reached the epoch's first slot,
// and the lanes open there. After a reset of the side alone board time has run on,
// and the lanes open at the slot board time is in.
module lane_start
  import daq_pkg::*;
(
  input  logic  clk,              // word80 of the side
  input  logic  rst,
  input  logic  board_valid,
  input  logic  sync_wanted,
  input  tick_t board_time,
  input  slot_t first_slot,       // first slot of the epoch
  output logic  released,
  output slot_t start_slot
);
  logic [4:0] count;

  always_ff @(posedge clk) begin
    if (rst || !board_valid || sync_wanted) count <= '0;
    else if (count != '1)                   count <= count + 1'b1;
    released <= count == '1;
  end

  // The slots are compared for equality, which holds modulo 2^24 however long the
  // epoch has run. The value is frozen once the lanes are released.
  always_ff @(posedge clk) begin
    if (!released)
      start_slot <= board_time[31:8] + 1'b1 == first_slot ? first_slot : board_time[31:8];
  end
endmodule
