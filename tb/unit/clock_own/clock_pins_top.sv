// Small design on the real pins that proves the clock routing of clock_reset
module clock_pins_top (
  input  logic       sys_clk_p,
  input  logic [3:0] lane_sample,
  output logic [3:0] prim_p,
  input  logic       xtal_25m,
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic       sram_clk,
  output logic       sram_we_n,
  input  logic       board_reset_n,
  output logic [3:0] led
);
  logic edge160_left, edge160_right, word80_left, word80_right, sys40, core80;
  logic sram100, sram100_rd, tx125;
  logic rst_sys40, rst_word80_left, rst_word80_right, rst_core80, rst_sram100, rst_sram100_rd;
  logic rst_tx125, rst_rx125;
  logic absent_left, absent_right, bb_wr_rst_left, bb_wr_rst_right;
  logic sys40_present, pll_sys_locked, pll_xtal_locked, pll_eth_locked, sys40_loss;

  clock_reset u_clock (
    .sys_clk_pad(sys_clk_p), .xtal_pad(xtal_25m), .rx125(rgmii_rxc), .board_reset_n,
    .edge160_left, .edge160_right, .word80_left, .word80_right, .sys40, .core80,
    .sram100, .sram100_rd, .tx125,
    .rst_sys40, .rst_word80_left, .rst_word80_right, .rst_core80, .rst_sram100, .rst_sram100_rd,
    .rst_tx125, .rst_rx125,
    .domain_reset(7'd0), .drained_left(1'b1), .drained_right(1'b1),
    .absent_left, .absent_right, .bb_wr_rst_left, .bb_wr_rst_right,
    .sys40_present, .pll_sys_locked, .pll_xtal_locked, .pll_eth_locked, .sys40_loss
  );

  // Geared lanes, two per side
  logic [3:0] nibble [4];
  logic [3:0] left_word, right_word;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic eclk, sclk;
    assign eclk = lane < 2 ? edge160_left : edge160_right;
    assign sclk = lane < 2 ? word80_left : word80_right;
    IDDRX2F u_iddr (.D(lane_sample[lane]), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
                    .Q0(nibble[lane][0]), .Q1(nibble[lane][1]), .Q2(nibble[lane][2]), .Q3(nibble[lane][3]));
    ODDRX2F u_oddr (.SCLK(sclk), .ECLK(eclk), .RST(1'b0),
                    .D0(lane < 2 ? left_word[lane] : right_word[lane]), .D1(nibble[lane][1]),
                    .D2(nibble[lane][2]), .D3(nibble[lane][3]), .Q(prim_p[lane]));
  end

  always_ff @(posedge word80_left)
    if (rst_word80_left) left_word <= '0; else left_word <= left_word ^ nibble[0] ^ nibble[1];
  always_ff @(posedge word80_right)
    if (rst_word80_right) right_word <= '0; else right_word <= right_word ^ nibble[2] ^ nibble[3];

  // Forwarded clocks
  ODDRX1F u_sram_clk (.SCLK(sram100), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clk));
  ODDRX1F u_txc      (.SCLK(tx125), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

  logic sram_toggle, capture, rx_seen, tx_toggle;
  always_ff @(posedge sram100)    if (rst_sram100) sram_toggle <= 1'b0; else sram_toggle <= !sram_toggle;
  always_ff @(posedge sram100_rd) if (rst_sram100_rd) capture <= 1'b0; else capture <= sram_toggle;
  always_ff @(posedge rgmii_rxc)  if (rst_rx125) rx_seen <= 1'b0; else rx_seen <= rgmii_rx_ctl;
  always_ff @(posedge tx125)      if (rst_tx125) tx_toggle <= 1'b0; else tx_toggle <= rx_seen ^ !tx_toggle;
  assign sram_we_n    = capture;
  assign rgmii_tx_ctl = tx_toggle;

  logic [23:0] sys_count, core_count;
  always_ff @(posedge sys40)  if (rst_sys40)  sys_count  <= '0; else sys_count  <= sys_count + 1'b1;
  always_ff @(posedge core80) if (rst_core80) core_count <= '0; else core_count <= core_count + 1'b1;

  assign led = {sys_count[23] ^ absent_left ^ bb_wr_rst_left, core_count[23] ^ absent_right ^ bb_wr_rst_right,
                pll_sys_locked & pll_xtal_locked & pll_eth_locked & sys40_present, sys40_loss};
endmodule
