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
  logic       counted;

  always_ff @(posedge clk) begin
    if (rst || !board_valid || sync_wanted) count <= '0;
    else if (count != '1)                   count <= count + 1'b1;
    counted  <= count == '1 && !rst && board_valid && !sync_wanted;
    released <= counted && !rst && board_valid && !sync_wanted;
  end

  // The slots are compared for equality, which holds modulo 2^24 however long the
  // epoch has run. Board time and the first slot are registered before the compare,
  // and the release waits a cycle for them, so the value frozen at the release is
  // that of board time one cycle earlier, as without the registers.
  slot_t board_slot, first_held, first_before;

  always_ff @(posedge clk) begin
    board_slot   <= board_time[31:8];
    first_held   <= first_slot;
    first_before <= first_slot - 1'b1;
    if (!released)
      start_slot <= board_slot == first_before ? first_held : board_slot;
  end
endmodule
