// Carries a slowly changing word into another clock domain
// The source register that holds the word last sent doubles as the change
// detector, and the destination loads its output straight from it when the
// request toggle arrives, so each side keeps one copy of the word.
module settings_bridge #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_value,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_value
);
  logic [WIDTH-1:0] held;
  logic             request, request_sync, seen, acknowledge, resend, send;

  // Resend after a reset of either side, because the destination then holds its reset value
  logic dst_rst_seen;
  cdc_sync u_dst_rst (.clk(src_clk), .rst(1'b0), .d(dst_rst), .q(dst_rst_seen));

  // The compare is registered, so a change goes out a cycle later. The handshake is
  // still under way while the compare catches up with a new held word.
  logic differs;

  always_ff @(posedge src_clk) differs <= src_value != held;

  assign send = request == acknowledge && (resend || differs);

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      request <= 1'b0;
      resend  <= 1'b1;
    end else begin
      if (dst_rst_seen) resend <= 1'b1;
      else if (send)    resend <= 1'b0;
      if (send) begin
        request <= !request;
        held    <= src_value;
      end
    end
  end

  cdc_sync u_request (.clk(dst_clk), .rst(dst_rst), .d(request), .q(request_sync));
  cdc_sync u_acknowledge (.clk(src_clk), .rst(src_rst), .d(seen), .q(acknowledge));

  // held stays still from the toggle until the acknowledge returns
  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      seen      <= 1'b0;
      dst_value <= RESET_VALUE;
    end else if (request_sync != seen) begin
      seen      <= request_sync;
      dst_value <= held;
    end
  end
endmodule
