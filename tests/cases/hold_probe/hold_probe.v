// Register pair whose capture clock runs through twelve fabric LUTs, so it has a hold violation
// (DELAYED = 0 captures on the launch clock instead, as a control that must pass)
module hold_probe #(
  parameter DELAYED = 1
) (
  input  wire clk_pin,
  input  wire d,
  output wire q
);
  wire [12:0] late;
  assign late[0] = clk_pin;

  genvar i;
  for (i = 0; i < 12; i = i + 1) begin : g_delay
    (* keep *) LUT4 #(.INIT(16'haaaa)) u_buffer (.A(late[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(late[i+1]));
  end

  wire capture_clock = DELAYED ? late[12] : clk_pin;

  reg launch, capture;
  always @(posedge clk_pin) launch <= d;
  always @(posedge capture_clock) capture <= launch;
  assign q = capture;
endmodule
