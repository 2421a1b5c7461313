# Pin and bank plan of the provins-daq board, LFE5U-85F-8BG381

# Bank supplies
# The open tools ignore DRIVE below 3.3 V, so the 2.5 V pins keep the default drive.
BANK 0 VCCIO 2.5 V;
BANK 1 VCCIO 2.5 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;
BANK 8 VCCIO 3.3 V;

# sys40 and the edge clocks
# The pair sits on the dedicated input of the upper-left PLL, which drives
# both edge-clock trees (the right side through an ECLKBRIDGECS).
LOCATE COMP "sys_clk_p" SITE "A4";
IOBUF PORT "sys_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "sys_clk_p" 40 MHz;

# Crystal for core80, sram100 and tx125, on the dedicated input of the lower-right PLL
LOCATE COMP "xtal_25m" SITE "U16";
IOBUF PORT "xtal_25m" IO_TYPE=LVCMOS25;
FREQUENCY PORT "xtal_25m" 25 MHz;

# PLL outputs
# nextpnr derives these from the PLL settings as well. The net names hold while
# the top level names its clock_reset instance u_clock, and a missing net only
# gives a warning, so the derived constraints remain. The edge clocks behind
# both ECLKSYNCB and the word clocks behind both CLKDIVF have no line here,
# because nextpnr derives them (160 and 80 MHz, printed under "Generating
# derived timing constraints").
FREQUENCY NET "u_clock.pll_sys_op" 160 MHz;
FREQUENCY NET "u_clock.pll_sys_os" 40 MHz;
FREQUENCY NET "u_clock.pll_xtal_op" 100 MHz;
FREQUENCY NET "u_clock.pll_xtal_os" 80 MHz;
FREQUENCY NET "u_clock.pll_xtal_os2" 100 MHz;
FREQUENCY NET "u_clock.pll_eth_op" 125 MHz;

# Front-end lanes, left side (word80 left)
# Differential inputs use the A pin of an A/B pair or the C pin of a C/D pair.
LOCATE COMP "lane_p[0]" SITE "E4";
IOBUF PORT "lane_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_p[1]" SITE "C3";
IOBUF PORT "lane_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_p[2]" SITE "F4";
IOBUF PORT "lane_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_p[3]" SITE "E5";
IOBUF PORT "lane_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_p[4]" SITE "A2";
IOBUF PORT "lane_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_p[5]" SITE "C1";
IOBUF PORT "lane_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_p[6]" SITE "G2";
IOBUF PORT "lane_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_p[7]" SITE "H2";
IOBUF PORT "lane_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_p[8]" SITE "J4";
IOBUF PORT "lane_p[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_p[9]" SITE "J3";
IOBUF PORT "lane_p[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_p[10]" SITE "K2";
IOBUF PORT "lane_p[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_p[11]" SITE "H1";
IOBUF PORT "lane_p[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
# Spare pair for lane 24, bank 7
# LOCATE COMP "lane_p[24]" SITE "D2";
# IOBUF PORT "lane_p[24]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Front-end lanes, right side (word80 right)
LOCATE COMP "lane_p[12]" SITE "C18";
IOBUF PORT "lane_p[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_p[13]" SITE "E16";
IOBUF PORT "lane_p[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_p[14]" SITE "D18";
IOBUF PORT "lane_p[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_p[15]" SITE "E18";
IOBUF PORT "lane_p[15]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_p[16]" SITE "F17";
IOBUF PORT "lane_p[16]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_p[17]" SITE "G16";
IOBUF PORT "lane_p[17]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_p[18]" SITE "R16";
IOBUF PORT "lane_p[18]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_p[19]" SITE "P19";
IOBUF PORT "lane_p[19]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_p[20]" SITE "T20";
IOBUF PORT "lane_p[20]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_p[21]" SITE "T19";
IOBUF PORT "lane_p[21]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_p[22]" SITE "U19";
IOBUF PORT "lane_p[22]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_p[23]" SITE "U18";
IOBUF PORT "lane_p[23]" IO_TYPE=LVDS DIFFRESISTOR=100;
# Spare pair for lane 25, bank 2
# LOCATE COMP "lane_p[25]" SITE "J17";
# IOBUF PORT "lane_p[25]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Trigger request link and busy (word80 right)
LOCATE COMP "request_p" SITE "H18";
IOBUF PORT "request_p" IO_TYPE=LVDS DIFFRESISTOR=100;
# True LVDS outputs only exist on the A pin of an A/B pair in banks 2, 3, 6 and 7.
LOCATE COMP "busy_p" SITE "K16";
IOBUF PORT "busy_p" IO_TYPE=LVDS;

# Primitive pairs, 0 and 1 on the left, 2 and 3 on the right
LOCATE COMP "prim_p[0]" SITE "M4";
IOBUF PORT "prim_p[0]" IO_TYPE=LVDS;
LOCATE COMP "prim_p[1]" SITE "N3";
IOBUF PORT "prim_p[1]" IO_TYPE=LVDS;
LOCATE COMP "prim_p[2]" SITE "N19";
IOBUF PORT "prim_p[2]" IO_TYPE=LVDS;
LOCATE COMP "prim_p[3]" SITE "P20";
IOBUF PORT "prim_p[3]" IO_TYPE=LVDS;

# SRAM, top banks
LOCATE COMP "sram_a[0]" SITE "A6";
IOBUF PORT "sram_a[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[1]" SITE "B6";
IOBUF PORT "sram_a[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[2]" SITE "E6";
IOBUF PORT "sram_a[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[3]" SITE "D6";
IOBUF PORT "sram_a[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[4]" SITE "E7";
IOBUF PORT "sram_a[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[5]" SITE "D7";
IOBUF PORT "sram_a[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[6]" SITE "C6";
IOBUF PORT "sram_a[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[7]" SITE "C7";
IOBUF PORT "sram_a[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[8]" SITE "E8";
IOBUF PORT "sram_a[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[9]" SITE "D8";
IOBUF PORT "sram_a[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[10]" SITE "C8";
IOBUF PORT "sram_a[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[11]" SITE "B8";
IOBUF PORT "sram_a[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[12]" SITE "A7";
IOBUF PORT "sram_a[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[13]" SITE "A8";
IOBUF PORT "sram_a[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[14]" SITE "D9";
IOBUF PORT "sram_a[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[15]" SITE "E9";
IOBUF PORT "sram_a[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[16]" SITE "C9";
IOBUF PORT "sram_a[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[17]" SITE "D10";
IOBUF PORT "sram_a[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[18]" SITE "E10";
IOBUF PORT "sram_a[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[19]" SITE "B9";
IOBUF PORT "sram_a[19]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[20]" SITE "C10";
IOBUF PORT "sram_a[20]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_we_n" SITE "A9";
IOBUF PORT "sram_we_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_adv_ld" SITE "B10";
IOBUF PORT "sram_adv_ld" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[0]" SITE "A10";
IOBUF PORT "sram_dq[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[1]" SITE "A11";
IOBUF PORT "sram_dq[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[2]" SITE "B11";
IOBUF PORT "sram_dq[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[3]" SITE "C11";
IOBUF PORT "sram_dq[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_clk" SITE "D11";
IOBUF PORT "sram_clk" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[4]" SITE "E11";
IOBUF PORT "sram_dq[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[5]" SITE "B12";
IOBUF PORT "sram_dq[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[6]" SITE "C12";
IOBUF PORT "sram_dq[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[7]" SITE "D12";
IOBUF PORT "sram_dq[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[8]" SITE "E12";
IOBUF PORT "sram_dq[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[9]" SITE "A12";
IOBUF PORT "sram_dq[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[10]" SITE "A13";
IOBUF PORT "sram_dq[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[11]" SITE "B13";
IOBUF PORT "sram_dq[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[12]" SITE "C13";
IOBUF PORT "sram_dq[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[13]" SITE "D13";
IOBUF PORT "sram_dq[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[14]" SITE "E13";
IOBUF PORT "sram_dq[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[15]" SITE "A14";
IOBUF PORT "sram_dq[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[16]" SITE "C14";
IOBUF PORT "sram_dq[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[17]" SITE "D14";
IOBUF PORT "sram_dq[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[18]" SITE "E14";
IOBUF PORT "sram_dq[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[19]" SITE "A15";
IOBUF PORT "sram_dq[19]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[20]" SITE "B15";
IOBUF PORT "sram_dq[20]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[21]" SITE "C15";
IOBUF PORT "sram_dq[21]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[22]" SITE "D15";
IOBUF PORT "sram_dq[22]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[23]" SITE "E15";
IOBUF PORT "sram_dq[23]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[24]" SITE "A16";
IOBUF PORT "sram_dq[24]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[25]" SITE "B16";
IOBUF PORT "sram_dq[25]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[26]" SITE "C16";
IOBUF PORT "sram_dq[26]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[27]" SITE "D16";
IOBUF PORT "sram_dq[27]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[28]" SITE "B17";
IOBUF PORT "sram_dq[28]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[29]" SITE "C17";
IOBUF PORT "sram_dq[29]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[30]" SITE "A17";
IOBUF PORT "sram_dq[30]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[31]" SITE "B18";
IOBUF PORT "sram_dq[31]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[32]" SITE "A18";
IOBUF PORT "sram_dq[32]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[33]" SITE "B19";
IOBUF PORT "sram_dq[33]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[34]" SITE "A19";
IOBUF PORT "sram_dq[34]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[35]" SITE "B20";
IOBUF PORT "sram_dq[35]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
# SRAM lines that did not fit on the top, bank 7 next to the corner
LOCATE COMP "sram_cen_n" SITE "B5";
IOBUF PORT "sram_cen_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_ce_n" SITE "C5";
IOBUF PORT "sram_ce_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_bw_n" SITE "C4";
IOBUF PORT "sram_bw_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_oe_n" SITE "B4";
IOBUF PORT "sram_oe_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_zz" SITE "A3";
IOBUF PORT "sram_zz" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_mode" SITE "B3";
IOBUF PORT "sram_mode" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RGMII transmit (tx125)
LOCATE COMP "rgmii_txc" SITE "L18";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl" SITE "M18";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "N16";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "M17";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "N18";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "P17";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RGMII receive (rx125), RXC on a primary clock input
LOCATE COMP "rgmii_rxc" SITE "L19";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc" 125 MHz;
LOCATE COMP "rgmii_rx_ctl" SITE "M19";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[0]" SITE "L20";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[1]" SITE "M20";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[2]" SITE "L16";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[3]" SITE "L17";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;

# PHY management
LOCATE COMP "mdc" SITE "N17";
IOBUF PORT "mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "mdio" SITE "P16";
IOBUF PORT "mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "phy_reset_n" SITE "T16";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# Configuration flash, bank 8 (the clock is the CCLK pin, driven through USRMCLK)
LOCATE COMP "flash_cs_n" SITE "R2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "flash_mosi" SITE "W2";
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "flash_miso" SITE "V2";
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_wp_n" SITE "Y2";
IOBUF PORT "flash_wp_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "flash_hold_n" SITE "W1";
IOBUF PORT "flash_hold_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;

# Housekeeping, bank 6
LOCATE COMP "board_reset_n" SITE "K4";
IOBUF PORT "board_reset_n" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "i2c_scl" SITE "K5";
IOBUF PORT "i2c_scl" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "i2c_sda" SITE "L4";
IOBUF PORT "i2c_sda" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "led[0]" SITE "N2";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "led[1]" SITE "M1";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "led[2]" SITE "L1";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "led[3]" SITE "N1";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "board_id[0]" SITE "L5";
IOBUF PORT "board_id[0]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "board_id[1]" SITE "M5";
IOBUF PORT "board_id[1]" IO_TYPE=LVCMOS25 PULLMODE=UP;
