// Debug bench for clock_reset: frequencies, phases, domain resets, drain rule, clock loss
`timescale 1ps / 1ps
module tb_clock_reset;

  logic sys_clk = 1'b0, xtal = 1'b0, rx125 = 1'b0;
  logic sys_running = 1'b1;
  logic board_reset_n = 1'b0;
  logic [6:0] domain_reset = '0;
  logic drained_left = 1'b0, drained_right = 1'b0;

  always #12500 if (sys_running) sys_clk = !sys_clk; else sys_clk = 1'b0;
  always #20000 xtal = !xtal;
  always #4000 rx125 = !rx125;

  logic edge160_left, edge160_right, word80_left, word80_right, sys40, core80;
  logic sram100, sram100_rd, tx125;
  logic rst_sys40, rst_word80_left, rst_word80_right, rst_core80, rst_sram100, rst_sram100_rd;
  logic rst_tx125, rst_rx125;
  logic absent_left, absent_right, bb_wr_rst_left, bb_wr_rst_right;
  logic sys40_present, pll_sys_locked, pll_xtal_locked, pll_eth_locked, sys40_loss;

  clock_reset dut (
    .sys_clk_pad(sys_clk), .xtal_pad(xtal), .rx125, .board_reset_n,
    .edge160_left, .edge160_right, .word80_left, .word80_right, .sys40, .core80,
    .sram100, .sram100_rd, .tx125,
    .rst_sys40, .rst_word80_left, .rst_word80_right, .rst_core80, .rst_sram100, .rst_sram100_rd,
    .rst_tx125, .rst_rx125,
    .domain_reset, .drained_left, .drained_right,
    .absent_left, .absent_right, .bb_wr_rst_left, .bb_wr_rst_right,
    .sys40_present, .pll_sys_locked, .pll_xtal_locked, .pll_eth_locked, .sys40_loss
  );

  int errors = 0;

  task automatic require(input logic condition, input string what);
    if (condition !== 1'b1) begin
      $display("ERROR at %0t ns: %s", $time / 1000, what);
      errors++;
    end
  endtask

  // Clock and reset probes
  clock_probe p_sys40 (sys40);
  clock_probe p_edge_left (edge160_left);
  clock_probe p_edge_right (edge160_right);
  clock_probe p_word_left (word80_left);
  clock_probe p_word_right (word80_right);
  clock_probe p_core80 (core80);
  clock_probe p_sram100 (sram100);
  clock_probe p_sram100_rd (sram100_rd);
  clock_probe p_tx125 (tx125);

  reset_probe r_core80 (core80, rst_core80);
  reset_probe r_sram100 (sram100, rst_sram100);
  reset_probe r_sys40 (sys40, rst_sys40);

  task automatic check_period(input realtime period, input realtime want, input string name);
    $display("%-12s period %0.3f ns", name, period / 1000.0);
    require(period > want - 10.0 && period < want + 10.0, {name, " period"});
  endtask

  task automatic check_phase(input realtime first, input realtime second, input realtime period,
                             input realtime want, input string name);
    realtime offset;
    offset = second - first;
    while (offset < 0.0) offset = offset + period;
    while (offset >= period) offset = offset - period;
    $display("%-12s lags by %0.3f ns", name, offset / 1000.0);
    require(offset > want - 10.0 && offset < want + 10.0, {name, " phase"});
  endtask

  initial begin
    int cycles;
    realtime loss_start;

    // Power-up, with the button held from time zero
    #200000;
    board_reset_n = 1'b1;
    wait (!rst_word80_left && !rst_word80_right && !rst_sys40 && !rst_core80);
    $display("all domains out of reset at %0t ns", $time / 1000);
    require(!absent_left && !absent_right, "sides still absent after power-up");
    require(!bb_wr_rst_left && !bb_wr_rst_right, "burst buffers still in reset after power-up");
    require(pll_sys_locked && pll_xtal_locked && pll_eth_locked && sys40_present, "status bits after power-up");
    wait (!rst_sram100 && !rst_sram100_rd && !rst_tx125 && !rst_rx125);

    #1000000;
    check_period(p_sys40.period, 25000.0, "sys40");
    check_period(p_edge_left.period, 6250.0, "edge160 L");
    check_period(p_edge_right.period, 6250.0, "edge160 R");
    check_period(p_word_left.period, 12500.0, "word80 L");
    check_period(p_word_right.period, 12500.0, "word80 R");
    check_period(p_core80.period, 12500.0, "core80");
    check_period(p_sram100.period, 10000.0, "sram100");
    check_period(p_sram100_rd.period, 10000.0, "sram100_rd");
    check_period(p_tx125.period, 8000.0, "tx125");
    check_phase(p_sram100.last_rise, p_sram100_rd.last_rise, 10000.0, 2500.0, "sram100_rd");

    // core80 alone
    @(posedge core80) domain_reset <= 7'b0001000;
    @(posedge core80) domain_reset <= '0;
    wait (rst_core80);
    wait (!rst_core80);
    #100000;
    cycles = r_core80.length;
    $display("core80 reset lasted %0d cycles", cycles);
    require(cycles >= 16, "core80 reset shorter than 16 cycles");

    // sram100 also resets core80
    fork
      begin
        @(posedge core80) domain_reset <= 7'b0010000;
        @(posedge core80) domain_reset <= '0;
      end
      begin
        wait (rst_sram100);
        wait (!rst_sram100);
        #100000;
        cycles = r_sram100.length;
        $display("sram100 reset lasted %0d cycles", cycles);
        require(cycles >= 16, "sram100 reset shorter than 16 cycles");
      end
      begin
        wait (rst_core80);
        $display("core80 follows the sram100 reset");
      end
    join

    // sys40 alone also takes both word80 sides through the drain rule
    @(posedge core80) domain_reset <= 7'b0000001;
    @(posedge core80) domain_reset <= '0;
    wait (rst_sys40);
    wait (!rst_sys40);
    #100000;
    cycles = r_sys40.length;
    $display("sys40 reset lasted %0d cycles", cycles);
    require(cycles >= 16, "sys40 reset shorter than 16 cycles");
    require(absent_left && absent_right, "sys40 reset does not mark the sides absent");
    @(posedge core80);
    drained_left  <= 1'b1;
    drained_right <= 1'b1;
    wait (!absent_left && !absent_right);
    drained_left  <= 1'b0;
    drained_right <= 1'b0;

    // word80 left alone, buffers wait for the drain
    @(posedge core80) domain_reset <= 7'b0000010;
    @(posedge core80) domain_reset <= '0;
    repeat (3) @(posedge core80);
    require(absent_left && !absent_right, "absent after a left reset");
    require(rst_word80_left || !word80_left, "left side not held");
    repeat (200) @(posedge core80);
    require(!bb_wr_rst_left, "left buffers reset before the merger drained them");
    @(posedge core80) drained_left <= 1'b1;
    repeat (3) @(posedge core80);
    require(bb_wr_rst_left, "left buffers not reset after the drain");
    require(rst_word80_left, "left side released with its buffers in reset");
    wait (!bb_wr_rst_left);
    require(rst_word80_left, "left side released before its buffers");
    wait (!rst_word80_left);
    require(!bb_wr_rst_left, "left buffers still in reset at release");
    drained_left <= 1'b0;
    wait (!absent_left);
    $display("left side back at %0t ns", $time / 1000);

    // Lost system clock
    @(posedge core80);
    sys_running = 1'b0;
    loss_start  = $realtime;
    wait (sys40_loss);
    $display("loss seen after %0.1f ns", ($realtime - loss_start) / 1000.0);
    require($realtime - loss_start < 200000.0, "loss seen late");
    repeat (12) @(posedge core80);
    require(absent_left && absent_right, "sides not absent after the loss");
    require(!sys40_present, "sys40 still present");
    repeat (400) @(posedge core80);
    require(!bb_wr_rst_left && !bb_wr_rst_right, "buffers reset before the drain");
    @(posedge core80) begin
      drained_left  <= 1'b1;
      drained_right <= 1'b1;
    end
    repeat (4) @(posedge core80);
    require(bb_wr_rst_left && bb_wr_rst_right, "buffers not reset after the drain");
    #20000000;
    require(bb_wr_rst_left && rst_word80_left, "left side released without the system clock");
    sys_running = 1'b1;
    wait (!rst_word80_left && !rst_word80_right && !rst_sys40);
    $display("system side back at %0t ns", $time / 1000);
    require(pll_sys_locked && sys40_present, "status after return");

    if (errors == 0) $display("PASS tb_clock_reset");
    else             $display("FAIL tb_clock_reset, %0d errors", errors);
    $finish;
  end

  initial begin
    #100000000;
    $display("FAIL tb_clock_reset, time-out");
    $finish;
  end
endmodule

module clock_probe (input logic clk);
  realtime last_rise = 0.0;
  realtime period = 0.0;
  always @(posedge clk) begin
    if (last_rise > 0.0) period = $realtime - last_rise;
    last_rise = $realtime;
  end
endmodule

module reset_probe (input logic clk, input logic rst);
  int count = 0;
  int length = 0;
  always @(posedge clk) begin
    if (rst) count = count + 1;
    else if (count != 0) begin
      length = count;
      count  = 0;
    end
  end
endmodule
