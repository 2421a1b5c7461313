// Event builder, UDP/IP stack and RGMII MAC with its pads
module net_top
  import reg_types_pkg::*;
(
  input  logic        core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        tx_clk,
  // Each reset also drives reset synchronizers of its partner domains, as in async_fifo
  /* verilator lint_off SYNCASYNCNET */
  input  logic        tx_rst,
  input  logic        rx_clk,
  input  logic        rx_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        eth_locked,
  input  logic        clear_counters,

  input  logic [3:0]        dg_valid,
  output logic [3:0]        dg_ready,
  input  logic [3:0][31:0]  dg_data,
  input  logic [3:0]        dg_first,
  input  logic [3:0]        dg_last,
  input  logic [3:0][8:0]   dg_words,

  output logic        reg_req_valid,
  output logic        reg_req_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_req_ready,
  input  logic        reg_rsp_valid,
  input  logic [31:0] reg_rdata,
  input  logic [1:0]  reg_rsp_error,

  input  logic [47:0] mac,
  input  logic [31:0] ip,
  input  logic [15:0] event_port,
  input  logic [15:0] reg_port,

  output logic [15:0] credits,
  output logic [31:0] datagrams_sent,
  output logic [31:0] events_sent,
  output logic [31:0] rx_bad_frames,
  output logic [31:0] register_requests,
  output logic [31:0] tx_lost_datagrams,
  input  status_link_t status_in,
  output status_link_t status_out,

  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  // The pad itself; logic runs on rx_clk, which the top level takes from this pad through a clock buffer
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rgmii_rxc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n
);
  logic [7:0] tx_byte, rx_byte;
  logic       tx_en, tx_ready, rx_dv, rx_er;

  net_stack u_stack (
    .core_clk(core_clk), .core_rst(core_rst), .tx_clk(tx_clk), .tx_rst(tx_rst), .tx_ready(tx_ready),
    .rx_clk(rx_clk), .rx_rst(rx_rst), .clear_counters(clear_counters),
    .dg_valid(dg_valid), .dg_ready(dg_ready), .dg_data(dg_data), .dg_first(dg_first),
    .dg_last(dg_last), .dg_words(dg_words),
    .reg_req_valid(reg_req_valid), .reg_req_write(reg_req_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_req_ready(reg_req_ready), .reg_rsp_valid(reg_rsp_valid),
    .reg_rdata(reg_rdata), .reg_rsp_error(reg_rsp_error),
    .mac(mac), .ip(ip), .event_port(event_port), .reg_port(reg_port),
    .credits(credits), .datagrams_sent(datagrams_sent), .events_sent(events_sent),
    .rx_bad_frames(rx_bad_frames), .register_requests(register_requests),
    .tx_lost_datagrams(tx_lost_datagrams),
    .tx_byte(tx_byte), .tx_en(tx_en), .rx_byte(rx_byte), .rx_dv(rx_dv), .rx_er(rx_er));

  net_rgmii_io u_io (
    .tx_clk(tx_clk), .tx_rst(tx_rst), .tx_byte(tx_byte), .tx_en(tx_en), .tx_ready(tx_ready),
    .rx_clk(rx_clk), .rx_rst(rx_rst), .rx_byte(rx_byte), .rx_dv(rx_dv), .rx_er(rx_er),
    .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl));

  // Management interface idle until MDIO access is needed. MDIO is released
  // through a registered enable, because a constant Z becomes a driven X in synthesis.
  logic mdio_drive;

  (* keep *) always_ff @(posedge core_clk) mdio_drive <= 1'b0;

  assign mdc  = 1'b0;
  assign mdio = mdio_drive ? 1'b0 : 1'bz;

  // PHY out of reset once PLL_ETH runs; not tied to core_rst, so a core reset leaves the link up
  cdc_sync u_phy_reset (.clk(core_clk), .rst(1'b0), .d(eth_locked), .q(phy_reset_n));

  // Status words
  status_slice #(.WORDS(6),
                 .ADDRESSES({ADDR_CREDITS, ADDR_EVENTS_SENT, ADDR_DATAGRAMS_SENT, ADDR_RX_BAD_FRAMES,
                             ADDR_REGISTER_REQUESTS, ADDR_TX_LOST_DATAGRAMS})) u_status (
    .clk(core_clk), .rst(core_rst),
    .values({32'(credits), events_sent, datagrams_sent, rx_bad_frames, register_requests, tx_lost_datagrams}),
    .chain_in(status_in), .chain_out(status_out));
endmodule
