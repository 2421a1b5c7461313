// RGMII pads: DDR registers, the forwarded transmit clock and the input and output delays
module net_rgmii_io #(
  // The PHY sends RXC edge aligned with the data. Data and control are delayed by 80 taps
  // (2.0 ns at the assumed 25 ps step) so that the sampling edge, after the clock insertion
  // delay, falls well inside the 4 ns data eye; check it against the routed clock delay.
  parameter int RX_DELAY_TAPS = 80,
  // The forwarded TXC leaves through an output delay of 80 taps (2.0 ns, a quarter of the
  // 8 ns period at the assumed 25 ps step), so it is centred in the data eye without a
  // second 125 MHz clock on a global.
  parameter int TX_DELAY_TAPS = 80
) (
  input  logic       tx_clk,
  input  logic       tx_rst,
  input  logic [7:0] tx_byte,
  input  logic       tx_en,
  output logic       tx_ready,        // TXC runs

  input  logic       rx_clk,
  input  logic       rx_rst,
  output logic [7:0] rx_byte,
  output logic       rx_dv,
  output logic       rx_er,

  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl
);
  // Transmit, low nibble on the rising edge
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_txd
    ODDRX1F u_oddr (.SCLK(tx_clk), .RST(tx_rst), .D0(tx_byte[bit_index]), .D1(tx_byte[bit_index + 4]),
                    .Q(rgmii_txd[bit_index]));
  end
  ODDRX1F u_tx_ctl (.SCLK(tx_clk), .RST(tx_rst), .D0(tx_en), .D1(tx_en), .Q(rgmii_tx_ctl));

  // The clock leaves through its own ODDR and the output delay. It stays low until the
  // delay has been stepped to its tap, so the PHY never sees an edge in the data's transition.
  logic txc_load_n, txc_move, txc_ready, txc_undelayed;

  assign tx_ready = txc_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic txc_at_end;
  /* verilator lint_on UNUSEDSIGNAL */

  delay_stepper #(.TAPS(TX_DELAY_TAPS)) u_txc_stepper (
    .clk(tx_clk), .rst(tx_rst), .load_n(txc_load_n), .move(txc_move), .ready(txc_ready));

  ODDRX1F u_txc (.SCLK(tx_clk), .RST(1'b0), .D0(txc_ready), .D1(1'b0), .Q(txc_undelayed));
  DELAYF u_txc_delay (.A(txc_undelayed), .LOADN(txc_load_n), .MOVE(txc_move), .DIRECTION(1'b0),
                      .Z(rgmii_txc), .CFLAG(txc_at_end));

  // Input delays are stepped to their tap after each reset, because the delay cells keep
  // their default parameters (tap 0) in this flow. Received data are ignored until then.
  logic delay_load_n, delay_move, delay_ready;

  delay_stepper #(.TAPS(RX_DELAY_TAPS)) u_rx_stepper (
    .clk(rx_clk), .rst(rx_rst), .load_n(delay_load_n), .move(delay_move), .ready(delay_ready));

  // Receive
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] delay_at_end;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0] pad_in, delayed, rise, fall;
  assign pad_in = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_rx
    DELAYF u_delay (.A(pad_in[bit_index]), .LOADN(delay_load_n), .MOVE(delay_move), .DIRECTION(1'b0),
                    .Z(delayed[bit_index]), .CFLAG(delay_at_end[bit_index]));
    IDDRX1F u_iddr (.D(delayed[bit_index]), .SCLK(rx_clk), .RST(rx_rst),
                    .Q0(rise[bit_index]), .Q1(fall[bit_index]));
  end

  // Which edge takes the first nibble depends on the clock insertion delay against the data
  // delay, so both pairings are built and the one that shows the SFD is kept for the frame.
  // RX_CTL carries DV with the first nibble and DV xor ER with the second.
  logic [4:0] fall_before;
  logic [7:0] byte_rise_first, byte_fall_first;
  logic       dv_rise_first, dv_fall_first, er_rise_first, er_fall_first;
  logic       locked, fall_first;

  assign byte_rise_first = {fall[3:0], rise[3:0]};
  assign dv_rise_first   = rise[4];
  assign er_rise_first   = rise[4] ^ fall[4];
  assign byte_fall_first = {rise[3:0], fall_before[3:0]};
  assign dv_fall_first   = fall_before[4];
  assign er_fall_first   = fall_before[4] ^ rise[4];

  logic sfd_rise_first, sfd_fall_first, use_fall_first;
  assign sfd_rise_first = dv_rise_first && byte_rise_first == 8'hD5;
  assign sfd_fall_first = dv_fall_first && byte_fall_first == 8'hD5;
  assign use_fall_first = locked ? fall_first : (sfd_fall_first && !sfd_rise_first);

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      fall_before <= '0;
      locked      <= 1'b0;
      fall_first  <= 1'b0;
      rx_byte     <= '0;
      rx_dv       <= 1'b0;
      rx_er       <= 1'b0;
    end else begin
      fall_before <= fall;

      if (!locked && (sfd_rise_first || sfd_fall_first)) begin
        locked     <= 1'b1;
        fall_first <= use_fall_first;
      end else if (locked && !(fall_first ? dv_fall_first : dv_rise_first)) begin
        locked <= 1'b0;
      end

      rx_byte <= use_fall_first ? byte_fall_first : byte_rise_first;
      rx_dv   <= delay_ready && (use_fall_first ? dv_fall_first : dv_rise_first);
      rx_er   <= use_fall_first ? er_fall_first : er_rise_first;
    end
  end
endmodule
