// One-cycle pulse across clock domains through a toggle. Pulses must be further
// apart than the synchronizer's reach, about three destination cycles.
module cdc_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);
  logic toggle, toggle_dst, seen;

  always_ff @(posedge src_clk) begin
    if (src_rst)        toggle <= 1'b0;
    else if (src_pulse) toggle <= !toggle;
  end

  cdc_sync u_toggle (.clk(dst_clk), .rst(dst_rst), .d(toggle), .q(toggle_dst));

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      seen      <= 1'b0;
      dst_pulse <= 1'b0;
    end else begin
      seen      <= toggle_dst;
      dst_pulse <= toggle_dst != seen;
    end
  end
endmodule
