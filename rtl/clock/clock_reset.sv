// Clocks and resets of the whole board.
// Three PLLs make every internal clock: PLL_SYS from the system pair, PLL_XTAL and
// PLL_ETH from the 25 MHz crystal. Each domain gets its own reset, asserted at once
// and released on its own clock. A word80 side is only released after its lane burst
// buffers have been drained by the merger and reset on both sides, which we sequence
// here in core80 because that is the one domain that survives a lost system clock.
module clock_reset #(
  parameter int SRAM_RD_PHASE = 90   // sram100_rd behind sram100, degrees, steps of 5.625
) (
  // Board
  input  logic       sys_clk_pad,
  input  logic       xtal_pad,
  input  logic       rx125,
  input  logic       board_reset_n,

  // Clocks
  output logic       edge160_left,
  output logic       edge160_right,
  output logic       word80_left,
  output logic       word80_right,
  output logic       sys40,
  output logic       core80,
  output logic       sram100,
  output logic       sram100_rd,
  output logic       tx125,

  // Resets, each released on its own clock
  output logic       rst_sys40,
  output logic       rst_word80_left,
  output logic       rst_word80_right,
  output logic       rst_word80_right_ctl,
  output logic       rst_core80,
  output logic       rst_sram100,
  output logic       rst_sram100_rd,
  output logic       rst_tx125,
  output logic       rst_rx125,

  // Domain control, core80
  input  logic [6:0] domain_reset,
  input  logic       drained_left,
  input  logic       drained_right,
  output logic       absent_left,
  output logic       absent_right,
  output logic       bb_wr_rst_left,
  output logic       bb_wr_rst_right,

  // Status, core80
  output logic       sys40_present,
  output logic       pll_sys_locked,
  output logic       pll_xtal_locked,
  output logic       pll_eth_locked,
  output logic       sys40_loss
);

  // Unused PLL outputs are left open on purpose
  /* verilator lint_off PINCONNECTEMPTY */

  // PLL_SYS: 40 MHz in, VCO 640 MHz, CLKOP 160 MHz (edge), CLKOS 40 MHz (sys40)
  logic pll_sys_op, pll_sys_os, pll_sys_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(4),  .CLKOP_CPHASE(3),  .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(16), .CLKOS_CPHASE(15), .CLKOS_FPHASE(0)
  ) u_pll_sys (
    .CLKI(sys_clk_pad), .CLKFB(pll_sys_op), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_sys_op), .CLKOS(pll_sys_os), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_sys_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // PLL_XTAL: 25 MHz in, VCO 800 MHz, CLKOP sram100, CLKOS core80, CLKOS2 sram100_rd
  // One VCO period is 45 degrees of sram100, and FPHASE adds eighths of it.
  localparam int RD_EIGHTHS = (SRAM_RD_PHASE * 64) / 360;
  localparam int RD_CPHASE  = 7 + RD_EIGHTHS / 8;
  localparam int RD_FPHASE  = RD_EIGHTHS % 8;

  logic pll_xtal_op, pll_xtal_os, pll_xtal_os2, pll_xtal_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(8),  .CLKOP_CPHASE(7),  .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(10), .CLKOS_CPHASE(9),  .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(8), .CLKOS2_CPHASE(RD_CPHASE), .CLKOS2_FPHASE(RD_FPHASE)
  ) u_pll_xtal (
    .CLKI(xtal_pad), .CLKFB(pll_xtal_op), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_xtal_op), .CLKOS(pll_xtal_os), .CLKOS2(pll_xtal_os2), .CLKOS3(),
    .LOCK(pll_xtal_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // PLL_ETH: 25 MHz in, VCO 625 MHz, CLKOP tx125. The forwarded TXC takes its quarter
  // period from an output delay in the RGMII pads, not from a second phase on a global.
  logic pll_eth_op, pll_eth_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0)
  ) u_pll_eth (
    .CLKI(xtal_pad), .CLKFB(pll_eth_op), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_eth_op), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_eth_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Global buffers
  DCCA u_sys40_buffer      (.CLKI(pll_sys_os),   .CE(1'b1), .CLKO(sys40));
  DCCA u_core80_buffer     (.CLKI(pll_xtal_os),  .CE(1'b1), .CLKO(core80));
  DCCA u_sram100_buffer    (.CLKI(pll_xtal_op),  .CE(1'b1), .CLKO(sram100));
  DCCA u_sram100_rd_buffer (.CLKI(pll_xtal_os2), .CE(1'b1), .CLKO(sram100_rd));
  DCCA u_tx125_buffer      (.CLKI(pll_eth_op),   .CE(1'b1), .CLKO(tx125));

  // Edge clocks of both sides
  // The upper-left PLL has no dedicated route to the right edge, so the right side
  // takes CLKOP through an edge-clock bridge. Both bridge inputs carry the same clock
  // because nextpnr cannot route a constant to the unused one.
  logic bridge_out;
  logic stop_left, stop_right, divider_rst_left, divider_rst_right;

  ECLKBRIDGECS u_bridge (.CLK0(pll_sys_op), .CLK1(pll_sys_op), .SEL(1'b0), .ECSOUT(bridge_out));

  ECLKSYNCB u_eclk_left  (.ECLKI(pll_sys_op), .STOP(stop_left),  .ECLKO(edge160_left));
  ECLKSYNCB u_eclk_right (.ECLKI(bridge_out), .STOP(stop_right), .ECLKO(edge160_right));

  CLKDIVF #(.DIV("2.0")) u_div_left  (.CLKI(edge160_left),  .RST(divider_rst_left),  .ALIGNWD(1'b0), .CDIVX(word80_left));
  CLKDIVF #(.DIV("2.0")) u_div_right (.CLKI(edge160_right), .RST(divider_rst_right), .ALIGNWD(1'b0), .CDIVX(word80_right));

  // Control reset in core80
  // The sequencing below must outlive every domain reset, so it only follows the
  // board reset and the crystal PLL.
  logic board_rst, ctl_rst;

  assign board_rst = !board_reset_n;

  reset_sync u_ctl_reset (.clk(core80), .arst(board_rst || !pll_xtal_lock), .rst(ctl_rst));

  // The word80 sequencers take the same reset through their own synchronizer,
  // because they use it asynchronously.
  logic sequencer_rst;

  reset_sync u_sequencer_reset (.clk(core80), .arst(board_rst || !pll_xtal_lock), .rst(sequencer_rst));

  // Lock bits into core80
  logic sys_lock_sync, eth_lock_sync;

  cdc_sync u_sys_lock_sync (.clk(core80), .rst(ctl_rst), .d(pll_sys_lock), .q(sys_lock_sync));
  cdc_sync u_eth_lock_sync (.clk(core80), .rst(ctl_rst), .d(pll_eth_lock), .q(eth_lock_sync));

  assign pll_sys_locked  = sys_lock_sync;
  assign pll_xtal_locked = !ctl_rst;
  assign pll_eth_locked  = eth_lock_sync;

  // sys40 presence monitor
  // core80 flips a ping every four cycles and sys40 echoes it back. The echo flops in
  // sys40 have no reset, so they run while sys40 is in reset and clear an unknown
  // start value as soon as sys40 clocks.
  logic [1:0] ping_count;
  logic       ping, echo, echo_sync, echo_last;
  logic [3:0] quiet_cycles;
  logic [4:0] seen_changes;
  logic       present_last, lock_last;

  always_ff @(posedge core80) begin
    if (ctl_rst) begin
      ping_count <= '0;
      ping       <= 1'b0;
    end else begin
      ping_count <= ping_count + 1'b1;
      if (ping_count == 2'd3) ping <= !ping;
    end
  end

  cdc_sync u_echo (.clk(sys40), .rst(1'b0), .d(ping), .q(echo));
  cdc_sync u_echo_sync (.clk(core80), .rst(ctl_rst), .d(echo), .q(echo_sync));

  always_ff @(posedge core80) begin
    if (ctl_rst) begin
      echo_last     <= 1'b0;
      quiet_cycles  <= '0;
      seen_changes  <= '0;
      sys40_present <= 1'b0;
    end else begin
      echo_last <= echo_sync;
      if (echo_sync != echo_last) begin
        quiet_cycles <= '0;
        if (seen_changes != '1) seen_changes <= seen_changes + 1'b1;
        if (seen_changes == '1) sys40_present <= 1'b1;
      end else if (quiet_cycles == 4'd7) begin
        seen_changes  <= '0;
        sys40_present <= 1'b0;
      end else begin
        quiet_cycles <= quiet_cycles + 1'b1;
      end
    end
  end

  always_ff @(posedge core80) begin
    if (ctl_rst) begin
      present_last <= 1'b0;
      lock_last    <= 1'b0;
      sys40_loss   <= 1'b0;
    end else begin
      present_last <= sys40_present;
      lock_last    <= sys_lock_sync;
      sys40_loss   <= (present_last && !sys40_present) || (lock_last && !sys_lock_sync);
    end
  end

  logic system_ok;
  assign system_ok = sys40_present && sys_lock_sync;

  // Domain-reset stretchers
  // 32 core80 cycles cover 16 cycles of the slower clock for every domain, sys40 included.
  logic [6:0] stretched;

  for (genvar domain = 0; domain < 7; domain++) begin : g_stretch
    logic [5:0] remaining;

    always_ff @(posedge core80) begin
      if (ctl_rst)                     remaining <= '0;
      else if (domain_reset[domain])   remaining <= 6'd32;
      else if (remaining != '0)        remaining <= remaining - 1'b1;
    end

    assign stretched[domain] = remaining != '0;
  end

  // Word80 sides and their burst buffers
  logic hold_left, hold_right;
  logic core_busy_rst;

  assign core_busy_rst = stretched[3] || stretched[4];

  word80_sequencer u_left (
    .clk(core80), .rst(sequencer_rst),
    .system_ok(system_ok),
    .request(stretched[0] || stretched[1]),
    .drained(drained_left || core_busy_rst),
    .hold(hold_left), .absent(absent_left), .bb_rst(bb_wr_rst_left),
    .eclk_stop(stop_left), .divider_rst(divider_rst_left)
  );

  word80_sequencer u_right (
    .clk(core80), .rst(sequencer_rst),
    .system_ok(system_ok),
    .request(stretched[0] || stretched[2]),
    .drained(drained_right || core_busy_rst),
    .hold(hold_right), .absent(absent_right), .bb_rst(bb_wr_rst_right),
    .eclk_stop(stop_right), .divider_rst(divider_rst_right)
  );

  // Domain resets
  logic sys40_hold;
  assign sys40_hold = stretched[0] || !sys40_present;

  reset_sync u_rst_sys40       (.clk(sys40),        .arst(board_rst || !pll_sys_lock || sys40_hold),          .rst(rst_sys40));
  reset_sync u_rst_word80_left (.clk(word80_left),  .arst(board_rst || hold_left),                             .rst(rst_word80_left));
  reset_sync u_rst_word80_right(.clk(word80_right), .arst(board_rst || hold_right),                            .rst(rst_word80_right));
  reset_sync u_rst_right_ctl   (.clk(word80_right), .arst(board_rst || !pll_xtal_lock),                     .rst(rst_word80_right_ctl));
  reset_sync u_rst_core80      (.clk(core80),       .arst(board_rst || !pll_xtal_lock || core_busy_rst),      .rst(rst_core80));
  reset_sync u_rst_sram100     (.clk(sram100),      .arst(board_rst || !pll_xtal_lock || stretched[4]),       .rst(rst_sram100));
  reset_sync u_rst_sram100_rd  (.clk(sram100_rd),   .arst(board_rst || !pll_xtal_lock || stretched[4]),       .rst(rst_sram100_rd));
  reset_sync u_rst_tx125       (.clk(tx125),        .arst(board_rst || !pll_eth_lock || stretched[5]),        .rst(rst_tx125));
  reset_sync u_rst_rx125       (.clk(rx125),        .arst(board_rst || stretched[6]),                         .rst(rst_rx125));

endmodule
