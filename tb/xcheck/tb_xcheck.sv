// Four-state run of the elaborated board image from power-up
`timescale 1ps/1ps
module tb_xcheck;
  // Board pins
  logic        sys_clk_p, xtal_25m, board_reset_n;
  wire  [23:0] lane_p;
  wire         request_p;
  wire  [3:0]  prim_p;
  wire         busy_p;
  wire         sram_clk;
  wire  [20:0] sram_a;
  wire  [35:0] sram_dq;
  wire         sram_cen_n, sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_bw_n, sram_zz, sram_mode;
  wire         rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  wire  [3:0]  rgmii_txd, rgmii_rxd;
  wire         mdc, mdio, phy_reset_n;
  wire         flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n;
  wire         flash_miso = 1'b1;
  wire         i2c_scl, i2c_sda;
  wire  [3:0]  led;
  wire  [1:0]  board_id = 2'b01;

  pullup (i2c_scl);
  pullup (i2c_sda);
  pullup (mdio);

  provins_top dut (.*);

  // Board models
  sram_nobl u_sram (
    .clk(sram_clk), .a(sram_a), .dq(sram_dq), .cen_n(sram_cen_n), .ce_n(sram_ce_n), .we_n(sram_we_n),
    .adv_ld(sram_adv_ld), .oe_n(sram_oe_n), .bw_n(sram_bw_n), .zz(sram_zz), .mode(sram_mode));

  rgmii_host u_phy (
    .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_rxc(rgmii_rxc), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl));

  // Front ends share one stream, each lane a little later than the one before
  wire front_end;

  xcheck_link u_front_end (.line(front_end));
  xcheck_link #(.MARKERS(1'b0)) u_trigger (.line(request_p));

  for (genvar lane = 0; lane < 24; lane++) begin : g_lane
    assign #(lane * 90) lane_p[lane] = front_end;
  end

  // Clocks and board reset
  initial begin
    sys_clk_p = 1'b0;
    forever #12500 sys_clk_p = ~sys_clk_p;
  end

  initial begin
    xtal_25m = 1'b0;
    #1;
    forever #20000 xtal_25m = ~xtal_25m;
  end

  initial begin
    board_reset_n = 1'b0;
    #200_000 board_reset_n = 1'b1;
  end

  // Pins are sampled every nanosecond, unit outputs on their own clock
  logic strobe = 1'b0;
  always #500 strobe = ~strobe;

  // Pins
  xcheck_watch #(.NAME("prim_p[1:0]"), .DOMAIN("word80 left"), .WIDTH(2))
    u_pin_prim_left (.clk(strobe), .rst(dut.rst_word80_left), .value(prim_p[1:0]));
  xcheck_watch #(.NAME("prim_p[3:2]"), .DOMAIN("word80 right"), .WIDTH(2))
    u_pin_prim_right (.clk(strobe), .rst(dut.rst_word80_right), .value(prim_p[3:2]));
  xcheck_watch #(.NAME("busy_p"), .DOMAIN("core80"))
    u_pin_busy (.clk(strobe), .rst(dut.rst_core80), .value(busy_p));
  xcheck_watch #(.NAME("sram control pins"), .DOMAIN("sram100"), .WIDTH(9))
    u_pin_sram_control (.clk(strobe), .rst(dut.rst_sram100),
    .value({sram_clk, sram_cen_n, sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_bw_n, sram_zz, sram_mode}));
  xcheck_watch #(.NAME("sram_a"), .DOMAIN("sram100"), .WIDTH(21), .DATA(1'b1))
    u_pin_sram_a (.clk(strobe), .rst(dut.rst_sram100), .value(sram_a));
  xcheck_watch #(.NAME("sram_dq"), .DOMAIN("sram100"), .WIDTH(36), .FLOATS(1'b1), .DATA(1'b1))
    u_pin_sram_dq (.clk(strobe), .rst(dut.rst_sram100), .value(sram_dq));
  xcheck_watch #(.NAME("rgmii_txc, rgmii_tx_ctl"), .DOMAIN("tx125"), .WIDTH(2))
    u_pin_rgmii_control (.clk(strobe), .rst(dut.rst_tx125), .value({rgmii_txc, rgmii_tx_ctl}));
  xcheck_watch #(.NAME("rgmii_txd"), .DOMAIN("tx125"), .WIDTH(4), .DATA(1'b1))
    u_pin_rgmii_txd (.clk(strobe), .rst(dut.rst_tx125), .value(rgmii_txd));
  xcheck_watch #(.NAME("mdc, phy_reset_n"), .DOMAIN("core80"), .WIDTH(2))
    u_pin_phy (.clk(strobe), .rst(dut.rst_core80), .value({mdc, phy_reset_n}));
  xcheck_watch #(.NAME("mdio, i2c_scl, i2c_sda"), .DOMAIN("core80"), .WIDTH(3), .FLOATS(1'b1))
    u_pin_open_drain (.clk(strobe), .rst(dut.rst_core80), .value({mdio, i2c_scl, i2c_sda}));
  xcheck_watch #(.NAME("flash pins"), .DOMAIN("core80"), .WIDTH(4))
    u_pin_flash (.clk(strobe), .rst(dut.rst_core80), .value({flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n}));
  xcheck_watch #(.NAME("led"), .DOMAIN("core80"), .WIDTH(4))
    u_pin_led (.clk(strobe), .rst(dut.rst_core80), .value(led));

  // Reset requests that core80 computes for the word80 sides, from the end of the board reset
  logic board_reset_active;
  assign board_reset_active = !board_reset_n;

  xcheck_watch #(.NAME("word80 reset requests"), .DOMAIN("board"), .WIDTH(6))
    u_side_requests (.clk(strobe), .rst(board_reset_active),
    .value({dut.\u_clock.hold_left , dut.\u_clock.hold_right , dut.bb_wr_rst_left, dut.bb_wr_rst_right,
            dut.absent_left, dut.absent_right}));

  xcheck_reset_trace #(.NAME("rst_word80_left")) u_trace_word80_left (.rst(dut.rst_word80_left));
  xcheck_reset_trace #(.NAME("rst_word80_right")) u_trace_word80_right (.rst(dut.rst_word80_right));
  xcheck_reset_trace #(.NAME("bb_wr_rst_left")) u_trace_burst_left (.rst(dut.bb_wr_rst_left));
  xcheck_reset_trace #(.NAME("rst_sys40")) u_trace_sys40 (.rst(dut.rst_sys40));
  xcheck_reset_trace #(.NAME("rst_core80")) u_trace_core80 (.rst(dut.rst_core80));
  xcheck_reset_trace #(.NAME("rst_sram100")) u_trace_sram100 (.rst(dut.rst_sram100));
  xcheck_reset_trace #(.NAME("rst_tx125")) u_trace_tx125 (.rst(dut.rst_tx125));
  xcheck_reset_trace #(.NAME("rst_rx125")) u_trace_rx125 (.rst(dut.rst_rx125));

  // Lane receivers and burst buffers, word80 of each side
  wire [11:0] burst_write_left = {
    dut.\g_lane[11].wr_en , dut.\g_lane[10].wr_en , dut.\g_lane[9].wr_en , dut.\g_lane[8].wr_en ,
    dut.\g_lane[7].wr_en , dut.\g_lane[6].wr_en , dut.\g_lane[5].wr_en , dut.\g_lane[4].wr_en ,
    dut.\g_lane[3].wr_en , dut.\g_lane[2].wr_en , dut.\g_lane[1].wr_en , dut.\g_lane[0].wr_en };
  wire [11:0] burst_write_right = {
    dut.\g_lane[23].wr_en , dut.\g_lane[22].wr_en , dut.\g_lane[21].wr_en , dut.\g_lane[20].wr_en ,
    dut.\g_lane[19].wr_en , dut.\g_lane[18].wr_en , dut.\g_lane[17].wr_en , dut.\g_lane[16].wr_en ,
    dut.\g_lane[15].wr_en , dut.\g_lane[14].wr_en , dut.\g_lane[13].wr_en , dut.\g_lane[12].wr_en };
  wire [11:0] burst_full_left = {
    dut.\g_lane[11].full , dut.\g_lane[10].full , dut.\g_lane[9].full , dut.\g_lane[8].full ,
    dut.\g_lane[7].full , dut.\g_lane[6].full , dut.\g_lane[5].full , dut.\g_lane[4].full ,
    dut.\g_lane[3].full , dut.\g_lane[2].full , dut.\g_lane[1].full , dut.\g_lane[0].full };
  wire [11:0] burst_full_right = {
    dut.\g_lane[23].full , dut.\g_lane[22].full , dut.\g_lane[21].full , dut.\g_lane[20].full ,
    dut.\g_lane[19].full , dut.\g_lane[18].full , dut.\g_lane[17].full , dut.\g_lane[16].full ,
    dut.\g_lane[15].full , dut.\g_lane[14].full , dut.\g_lane[13].full , dut.\g_lane[12].full };

  xcheck_watch #(.NAME("lane summaries, left"), .DOMAIN("word80 left"), .WIDTH(24))
    u_lane_sum_left (.clk(dut.word80_left), .rst(dut.rst_word80_left),
    .value({dut.lane_sum_valid[11:0], dut.lane_sum_ready[11:0]}));
  xcheck_watch #(.NAME("lane summaries, right"), .DOMAIN("word80 right"), .WIDTH(24))
    u_lane_sum_right (.clk(dut.word80_right), .rst(dut.rst_word80_right),
    .value({dut.lane_sum_valid[23:12], dut.lane_sum_ready[23:12]}));
  xcheck_watch #(.NAME("lane sync reports, left"), .DOMAIN("word80 left"), .WIDTH(24))
    u_lane_sync_left (.clk(dut.word80_left), .rst(dut.rst_word80_left),
    .value({dut.lane_sync_valid[11:0], dut.lane_sync_ready[11:0]}));
  xcheck_watch #(.NAME("lane sync reports, right"), .DOMAIN("word80 right"), .WIDTH(24))
    u_lane_sync_right (.clk(dut.word80_right), .rst(dut.rst_word80_right),
    .value({dut.lane_sync_valid[23:12], dut.lane_sync_ready[23:12]}));
  xcheck_watch #(.NAME("burst write, full, left"), .DOMAIN("word80 left"), .WIDTH(24))
    u_burst_left (.clk(dut.word80_left), .rst(dut.rst_word80_left), .value({burst_write_left, burst_full_left}));
  xcheck_watch #(.NAME("burst write, full, right"), .DOMAIN("word80 right"), .WIDTH(24))
    u_burst_right (.clk(dut.word80_right), .rst(dut.rst_word80_right), .value({burst_write_right, burst_full_right}));
  xcheck_watch #(.NAME("request write, full"), .DOMAIN("word80 right"), .WIDTH(2))
    u_request_write (.clk(dut.word80_right), .rst(dut.rst_word80_right), .value({dut.request_pulse, dut.request_full}));

  // Primitive path, sys40
  xcheck_watch #(.NAME("collector out valid, ready"), .DOMAIN("sys40"), .WIDTH(4))
    u_collector (.clk(dut.sys40), .rst(dut.rst_sys40),
    .value({dut.left_valid, dut.left_ready, dut.right_valid, dut.right_ready}));
  xcheck_watch #(.NAME("tracker valids"), .DOMAIN("sys40"), .WIDTH(7))
    u_tracker (.clk(dut.sys40), .rst(dut.rst_sys40),
    .value({dut.sync_valid, dut.accept_valid, dut.close_valid, dut.sys_board_valid, dut.sys_gap_valid,
            dut.sys_resync_valid, dut.continue_valid}));
  // Only builder 0's valid is read, so elaboration removes the drivers of the other seven
  xcheck_watch #(.NAME("builder 0 result valid"), .DOMAIN("sys40"))
    u_builder (.clk(dut.sys40), .rst(dut.rst_sys40), .value(dut.result_valid[0]));
  xcheck_watch #(.NAME("frame words"), .DOMAIN("sys40"), .WIDTH(4))
    u_frame (.clk(dut.sys40), .rst(dut.rst_sys40), .value(dut.frame_word_valid));

  // Store, requests, extractors and network, core80
  xcheck_watch #(.NAME("burst read valid, ready"), .DOMAIN("core80"), .WIDTH(48))
    u_burst_read (.clk(dut.core80), .rst(dut.rst_core80), .value({dut.bb_valid, dut.bb_ready}));
  xcheck_watch #(.NAME("merge valid, ready"), .DOMAIN("core80"), .WIDTH(2))
    u_merge (.clk(dut.core80), .rst(dut.rst_core80), .value({dut.merge_valid, dut.merge_ready}));
  xcheck_watch #(.NAME("page writer handshakes"), .DOMAIN("core80"), .WIDTH(7))
    u_writer (.clk(dut.core80), .rst(dut.rst_core80),
    .value({dut.alloc_req, dut.alloc_grant, dut.slot_wr_valid, dut.slot_wr_ready, dut.sram_wr_valid,
            dut.sram_wr_ready, dut.closed_valid}));
  xcheck_watch #(.NAME("sram read ports"), .DOMAIN("core80"), .WIDTH(12))
    u_sram_read (.clk(dut.core80), .rst(dut.rst_core80), .value({dut.ext_rd_valid, dut.ext_rd_ready, dut.ext_rsp_valid}));
  xcheck_watch #(.NAME("page table ports"), .DOMAIN("core80"), .WIDTH(35))
    u_page_table (.clk(dut.core80), .rst(dut.rst_core80),
    .value({dut.info_valid, dut.info_ready, dut.slot_rd_valid, dut.slot_rd_ready, dut.slot_rsp_valid,
            dut.next_rd_valid, dut.next_rd_ready, dut.next_rsp_valid, dut.adm_valid, dut.adm_ready, dut.adm_done,
            dut.rel_valid, dut.rel_ready, dut.readable_valid, dut.pool_low, dut.pool_busy, dut.pool_critical}));
  xcheck_watch #(.NAME("request queue ports"), .DOMAIN("core80"), .WIDTH(19))
    u_queue (.clk(dut.core80), .rst(dut.rst_core80),
    .value({dut.request_fifo_valid, dut.request_fifo_ready, dut.disp_valid, dut.disp_ready, dut.done_valid,
            dut.abort, dut.queue_busy}));
  xcheck_watch #(.NAME("datagram valid, ready"), .DOMAIN("core80"), .WIDTH(8))
    u_datagram (.clk(dut.core80), .rst(dut.rst_core80), .value({dut.dg_valid, dut.dg_ready}));
  xcheck_watch #(.NAME("register bus"), .DOMAIN("core80"), .WIDTH(14))
    u_register_bus (.clk(dut.core80), .rst(dut.rst_core80),
    .value({dut.reg_req_valid, dut.reg_req_ready, dut.reg_rsp_valid, dut.stat_req_valid, dut.stat_rsp_valid,
            dut.clear_counters, dut.domain_reset, dut.busy}));

  // SRAM data output enable, on the capture clock. Its own reset is unused and
  // removed in elaboration, so the sram100 reset stands in.
  xcheck_watch #(.NAME("sram dq output enable"), .DOMAIN("sram100_rd"))
    u_sram_drive (.clk(dut.sram100_rd), .rst(dut.rst_sram100), .value(dut.u_sram.u_phy.drive));

  // Report
  event   report;
  int     groups = 0, bits = 0, failed = 0, unreleased = 0, data_unknown = 0;
  longint run_us = 100;

  initial begin
    void'($value$plusargs("run_us=%d", run_us));
    #(run_us * 1_000_000);
    $display("xcheck: %0d us from power-up, lanes aligned %b, board time set %b", run_us,
             dut.lane_aligned, dut.core_board_valid);
    -> report;
    #1;
    $display("xcheck: %0d groups, %0d bits, %0d control groups with X or Z after reset, %0d data groups with X, %0d never released",
             groups, bits, failed, data_unknown, unreleased);
    if (groups == 0 || failed != 0 || unreleased != 0) $display("xcheck: FAIL");
    else $display("xcheck: PASS");
    $finish;
  end
endmodule
