// Reads one lane counter of one die side from core80.
// The request crosses to word80 with cdc_bus, the side drives the counter
// index to all its lanes, waits two cycles while each lane registers the index
// and its value, picks the lane and sends the value back with a second cdc_bus.
// A lane that is not on this side reads as zero, so a requester can ask both
// sides. Both handshakes are reset from either side's reset, because a toggle
// handshake reset on one side only would deliver a stale word when it comes out.
// A counter clear crosses as a toggle and leaves as a one-cycle stat_clear.
module lane_stat_bridge #(
  parameter int          LANES     = 12,
  parameter logic [31:0] LANE_MASK = 32'h0000_0FFF   // bit L set for lane L on this side
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        req_valid,
  input  logic [4:0]  req_lane,
  input  logic [3:0]  req_index,
  output logic        req_busy,
  output logic        rsp_valid,
  output logic [31:0] rsp_value,
  input  logic        clear,

  input  logic        word_clk,
  input  logic        word_rst,
  output logic [3:0]  stat_index,
  output logic        stat_clear,
  input  logic [31:0] stat_value [LANES]
);
  localparam int PLACE_BITS = $clog2(LANES);

  // Place of a lane among the lanes of this side, counted from the lowest
  function automatic logic [4:0] place_of(input logic [4:0] lane);
    logic [4:0] place;
    place = '0;
    for (int below = 0; below < 32; below++) begin
      if (below < int'(lane) && LANE_MASK[below]) place = place + 1'b1;
    end
    return place;
  endfunction

  // Either reset clears both sides
  logic core_side_rst, word_side_rst;

  reset_sync u_core_reset (.clk(core_clk), .arst(core_rst | word_rst), .rst(core_side_rst));
  reset_sync u_word_reset (.clk(word_clk), .arst(core_rst | word_rst), .rst(word_side_rst));

  // Request into word80
  logic       request_busy, request_pulse;
  logic [8:0] request_word;

  cdc_bus #(.WIDTH(9)) u_request (
    .src_clk(core_clk), .src_rst(core_side_rst), .src_send(req_valid && !req_busy), .src_data({req_lane, req_index}),
    .src_busy(request_busy),
    .dst_clk(word_clk), .dst_rst(word_side_rst), .dst_pulse(request_pulse), .dst_data(request_word)
  );

  // Select, wait for the two lane registers, capture
  logic [1:0]  wait_count;
  logic        reading, on_side, answer_send, answer_busy;
  logic [PLACE_BITS-1:0] place;
  logic [31:0] answer;

  always_ff @(posedge word_clk) begin
    answer_send <= 1'b0;
    if (word_side_rst) begin
      reading    <= 1'b0;
      stat_index <= '0;
      on_side    <= 1'b0;
      place      <= '0;
      wait_count <= '0;
      answer     <= '0;
    end else if (request_pulse) begin
      reading    <= 1'b1;
      on_side    <= LANE_MASK[request_word[8:4]];
      place      <= PLACE_BITS'(place_of(request_word[8:4]));
      stat_index <= request_word[3:0];
      wait_count <= 2'd2;
    end else if (reading) begin
      if (wait_count != 2'd0) begin
        wait_count <= wait_count - 1'b1;
      end else if (!answer_busy) begin
        reading     <= 1'b0;
        answer      <= (on_side && int'(place) < LANES) ? stat_value[place] : 32'd0;
        answer_send <= 1'b1;
      end
    end
  end

  // Answer back into core80
  cdc_bus #(.WIDTH(32)) u_answer (
    .src_clk(word_clk), .src_rst(word_side_rst), .src_send(answer_send), .src_data(answer),
    .src_busy(answer_busy),
    .dst_clk(core_clk), .dst_rst(core_side_rst), .dst_pulse(rsp_valid), .dst_data(rsp_value)
  );

  // Counter clear
  // Clears come at least 32 core80 cycles apart, because the register block then walks
  // its baselines, so the toggle never flips twice within the synchronizer's reach.
  cdc_pulse u_clear (
    .src_clk(core_clk), .src_rst(core_side_rst), .src_pulse(clear),
    .dst_clk(word_clk), .dst_rst(word_side_rst), .dst_pulse(stat_clear));

  // One read at a time, a request made while busy is ignored
  logic outstanding;

  always_ff @(posedge core_clk) begin
    if (core_side_rst) outstanding <= 1'b0;
    else if (req_valid && !req_busy) outstanding <= 1'b1;
    else if (rsp_valid) outstanding <= 1'b0;
  end

  assign req_busy = core_side_rst || outstanding || request_busy;
endmodule
