// Event counter kept in one clock and read in another
// Only a short Gray-coded step count crosses, and the destination adds up its
// steps into the full count, which a clear sets back to zero there. The source
// moves at most two steps in one destination cycle (100 against 80 MHz), far
// inside the wrap of the step count.
module sram_count_cdc #(
  parameter int WIDTH     = 32,
  parameter int STEP_BITS = 4
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             increment,

  input  logic             dst_clk,
  input  logic             dst_rst,
  input  logic             clear,
  output logic [WIDTH-1:0] count
);
  logic [STEP_BITS-1:0] binary, gray, gray_sync, decoded, previous;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      binary <= '0;
      gray   <= '0;
    end else if (increment) begin
      binary <= binary + 1'b1;
      gray   <= (binary + 1'b1) ^ ((binary + 1'b1) >> 1);
    end
  end

  cdc_sync #(.WIDTH(STEP_BITS)) u_sync (.clk(dst_clk), .rst(dst_rst), .d(gray), .q(gray_sync));

  always_comb begin
    decoded[STEP_BITS-1] = gray_sync[STEP_BITS-1];
    for (int i = STEP_BITS - 2; i >= 0; i--) decoded[i] = decoded[i+1] ^ gray_sync[i];
  end

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      previous <= '0;
      count    <= '0;
    end else begin
      previous <= decoded;
      count    <= (clear ? '0 : count) + WIDTH'(STEP_BITS'(decoded - previous));
    end
  end
endmodule
