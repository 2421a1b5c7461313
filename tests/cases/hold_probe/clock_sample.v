// Every clocking and register cell of the board in a few flops, for the hold check
module clock_sample (
  input  wire clk_pin,
  input  wire other_pin,
  input  wire serial_in,
  output wire serial_out,
  output wire [3:0] result
);
  // PLL: 40 MHz in, VCO 640 MHz
  wire fast, word_clock_raw, shifted_raw, slow_raw, locked;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(8), .CLKOS_CPHASE(7), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(8), .CLKOS2_CPHASE(9), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(16), .CLKOS3_CPHASE(15), .CLKOS3_FPHASE(0)
  ) u_pll (
    .CLKI(clk_pin), .CLKFB(fast), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(fast), .CLKOS(word_clock_raw), .CLKOS2(shifted_raw), .CLKOS3(slow_raw), .LOCK(locked)
  );

  wire c80, c80_shifted, c40;
  DCCA u_c80 (.CLKI(word_clock_raw), .CE(1'b1), .CLKO(c80));
  DCCA u_c80_shifted (.CLKI(shifted_raw), .CE(1'b1), .CLKO(c80_shifted));
  DCCA u_c40 (.CLKI(slow_raw), .CE(1'b1), .CLKO(c40));

  // Edge clock and its word clock
  wire eclk, sclk;
  reg stop = 1'b0;
  ECLKSYNCB u_eclk (.ECLKI(fast), .STOP(stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) u_div (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));

  // Gearboxes
  wire [3:0] received;
  IDDRX2F u_rx (.D(serial_in), .ECLK(eclk), .SCLK(sclk), .RST(1'b0), .ALIGNWD(1'b0),
                .Q0(received[0]), .Q1(received[1]), .Q2(received[2]), .Q3(received[3]));
  reg [3:0] word, sent;
  always @(posedge sclk) begin
    word <= received;
    sent <= word ^ {word[2:0], word[3]};
  end
  ODDRX2F u_tx (.D0(sent[0]), .D1(sent[1]), .D2(sent[2]), .D3(sent[3]), .ECLK(eclk), .SCLK(sclk), .RST(1'b0),
                .Q(serial_out));

  // Counter, LUT RAM and block RAM on c80
  reg [7:0] count = 0;
  reg [3:0] small [0:15];
  reg [3:0] small_out;
  reg [17:0] big [0:511];
  reg [17:0] big_out;
  always @(posedge c80) begin
    count <= count + 1'b1;
    small[count[3:0]] <= count[7:4];
    small_out <= small[count[7:4]];
    big[count] <= {count, count, count[1:0]};
    big_out <= big[count ^ 8'h55];
  end

  // Related crossings: the shifted copy, the half-rate clock and a falling edge
  reg [3:0] shifted, back, slow, fast_again, falling;
  always @(posedge c80_shifted) shifted <= small_out ^ big_out[3:0];
  always @(posedge c80) back <= shifted;
  always @(posedge c40) slow <= back ^ word;
  always @(posedge c80) fast_again <= slow;
  always @(negedge c80) falling <= fast_again;

  // An unrelated clock
  reg [3:0] other;
  always @(posedge other_pin) other <= falling;
  always @(posedge c80) stop <= 1'b0;

  assign result = other ^ {3'b000, locked};
endmodule
