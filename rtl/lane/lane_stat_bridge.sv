// Lane counters of one die side, read and cleared from core80.
// Reads and clears cross to word80 in one cdc_bus, so they reach the side's counter
// store in the order they were sent, and the answer comes back with the read's tag in
// a second cdc_bus. A lane that is not on this side reads as zero, so a requester can
// ask both sides. Both handshakes are reset from either side's reset, because a toggle
// handshake reset on one side only would deliver a stale word when it comes out. The
// counts themselves follow the word80 reset only, and a core80 reset just abandons
// the read under way.
module lane_stat_bridge
  import daq_pkg::*;
#(
  parameter int          LANES      = 12,
  parameter logic [31:0] LANE_MASK  = 32'h0000_0FFF,   // bit L set for lane L on this side
  parameter int          LANE_DELAY = 3                // cycles from stat_index to stat_count
) (
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             req_valid,
  input  logic [4:0]       req_lane,
  input  logic [3:0]       req_index,
  input  logic [1:0]       req_tag,
  output logic             req_busy,
  output logic             rsp_valid,
  output logic [31:0]      rsp_value,
  output logic [1:0]       rsp_tag,
  input  logic             clear,

  input  logic             word_clk,
  input  logic             word_rst,
  output logic [3:0]       stat_index,
  output logic [LANES-1:0] stat_take,
  output logic             stat_clear,
  input  logic [7:0]       stat_count [LANES]
);
  // Place of a lane among the lanes of this side, counted from the lowest
  function automatic logic [4:0] place_of(input logic [4:0] lane);
    logic [4:0] place;
    place = '0;
    for (int below = 0; below < 32; below++) begin
      if (below < int'(lane) && LANE_MASK[below]) place = place + 1'b1;
    end
    return place;
  endfunction

  // The places as a table of constants, so a request's lane selects its place through a
  // multiplexer instead of the function's chain of adders
  logic [4:0] place_table [32];

  for (genvar lane = 0; lane < 32; lane++) begin : g_place
    assign place_table[lane] = place_of(5'(lane));
  end

  // Either reset clears both sides
  logic core_side_rst, word_side_rst;

  reset_sync u_core_reset (.clk(core_clk), .arst(core_rst | word_rst), .rst(core_side_rst));
  reset_sync u_word_reset (.clk(word_clk), .arst(core_rst | word_rst), .rst(word_side_rst));

  // Requests. A clear goes ahead of a waiting read, and one read is answered before the
  // next is sent. A read that arrives while another waits replaces it.
  logic       clear_waiting, read_waiting, outstanding;
  logic [4:0] waiting_lane;
  logic [3:0] waiting_index;
  logic [1:0] waiting_tag;
  logic       request_busy, send_clear, send_read;

  assign send_clear = !request_busy && clear_waiting;
  assign send_read  = !request_busy && !clear_waiting && read_waiting && !outstanding;

  always_ff @(posedge core_clk) begin
    if (core_side_rst) begin
      clear_waiting <= 1'b0;
      read_waiting  <= 1'b0;
      outstanding   <= 1'b0;
    end else begin
      if (clear)           clear_waiting <= 1'b1;
      else if (send_clear) clear_waiting <= 1'b0;

      if (req_valid) begin
        read_waiting  <= 1'b1;
        waiting_lane  <= req_lane;
        waiting_index <= req_index;
        waiting_tag   <= req_tag;
      end else if (send_read) begin
        read_waiting <= 1'b0;
      end

      if (send_read)      outstanding <= 1'b1;
      else if (rsp_valid) outstanding <= 1'b0;
    end
  end

  assign req_busy = core_side_rst || read_waiting;

  // Into word80
  logic        request_pulse;
  logic [11:0] request_word;

  cdc_bus #(.WIDTH(12)) u_request (
    .src_clk(core_clk), .src_rst(core_side_rst), .src_send(send_clear || send_read),
    .src_data({send_clear, waiting_lane, waiting_index, waiting_tag}), .src_busy(request_busy),
    .dst_clk(word_clk), .dst_rst(word_side_rst), .dst_pulse(request_pulse), .dst_data(request_word)
  );

  // Counter store
  logic        answer_valid, answer_held, answer_busy;
  logic [31:0] answer_value;
  logic [1:0]  answer_tag;

  lane_stat_store #(.LANES(LANES), .LANE_DELAY(LANE_DELAY)) u_store (
    .clk(word_clk), .rst(word_rst), .abandon(word_side_rst),
    .op_valid(request_pulse), .op_clear(request_word[11]), .op_on_side(LANE_MASK[request_word[10:6]]),
    .op_place(place_table[request_word[10:6]]), .op_index(request_word[5:2]), .op_tag(request_word[1:0]),
    .answer_valid(answer_valid), .answer_value(answer_value), .answer_tag(answer_tag),
    .lane_index(stat_index), .lane_take(stat_take), .lane_clear(stat_clear), .lane_count(stat_count)
  );

  // Back into core80. The store keeps its answer until the next read, which comes only
  // after this one has arrived.
  always_ff @(posedge word_clk) begin
    if (word_side_rst)     answer_held <= 1'b0;
    else if (answer_valid) answer_held <= 1'b1;
    else if (!answer_busy) answer_held <= 1'b0;
  end

  cdc_bus #(.WIDTH(34)) u_answer (
    .src_clk(word_clk), .src_rst(word_side_rst), .src_send(answer_held), .src_data({answer_tag, answer_value}),
    .src_busy(answer_busy),
    .dst_clk(core_clk), .dst_rst(core_side_rst), .dst_pulse(rsp_valid), .dst_data({rsp_tag, rsp_value})
  );
endmodule
