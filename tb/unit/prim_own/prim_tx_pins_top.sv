// One primitive transmitter on its real pin, for placement and timing
module prim_tx_pins_top (
  input  logic       sys_clk_p,
  input  logic       xtal_25m,
  input  logic       rgmii_rxc,
  input  logic       board_reset_n,
  output logic [1:0] prim_p,
  output logic [3:0] led
);
  logic edge160_left, edge160_right, word80_left, word80_right, sys40, core80;
  logic rst_sys40, rst_word80_left, rst_word80_right;

  /* verilator lint_off PINCONNECTEMPTY */
  clock_reset u_clock (
    .sys_clk_pad(sys_clk_p), .xtal_pad(xtal_25m), .rx125(rgmii_rxc), .board_reset_n,
    .edge160_left, .edge160_right, .word80_left, .word80_right, .sys40, .core80,
    .sram100(), .sram100_rd(), .tx125(),
    .rst_sys40, .rst_word80_left, .rst_word80_right, .rst_core80(), .rst_sram100(), .rst_sram100_rd(),
    .rst_tx125(), .rst_rx125(),
    .domain_reset(7'd0), .drained_left(1'b1), .drained_right(1'b1),
    .absent_left(), .absent_right(), .bb_wr_rst_left(), .bb_wr_rst_right(),
    .sys40_present(), .pll_sys_locked(), .pll_xtal_locked(), .pll_eth_locked(), .sys40_loss()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Frames from an LFSR in sys40
  logic [31:0]  free_ticks, copy_left, copy_right;
  logic [383:0] pattern;
  logic         frame_start;

  always_ff @(posedge sys40) begin
    if (rst_sys40) begin
      free_ticks <= '0;
      pattern    <= {12{32'hACE1_2345}};
    end else begin
      free_ticks <= free_ticks + 1'b1;
      pattern    <= {pattern[382:0], pattern[383] ^ pattern[378] ^ pattern[5]};
    end
    frame_start <= free_ticks[9:0] == '0;
  end

  always_ff @(posedge word80_left)  copy_left  <= free_ticks;
  always_ff @(posedge word80_right) copy_right <= free_ticks;

  // Word feeder
  // Each frame leaves as seven words on consecutive cycles, the due tick first, and
  // only to a pair that has room for all of them when it starts. The right pair gets
  // the inverted bytes.
  logic [447:0] words;
  logic [2:0]   remaining;
  logic [1:0]   active, word_valid, room;
  logic         due_word;
  logic [63:0]  word_left, word_right;

  always_ff @(posedge sys40) begin
    if (rst_sys40) begin
      remaining  <= '0;
      active     <= '0;
      word_valid <= '0;
    end else begin
      word_valid <= '0;
      if (remaining != '0) begin
        word_valid <= active;
        remaining  <= remaining - 1'b1;
      end else if (frame_start) begin
        word_valid <= room;
        active     <= room;
        remaining  <= 3'd6;
      end
    end
  end

  always_ff @(posedge sys40) begin
    if (remaining != '0) begin
      words    <= words << 64;
      due_word <= 1'b0;
    end else begin
      words    <= {48'd0, free_ticks[15:0] + 16'd50, pattern};
      due_word <= 1'b1;
    end
  end

  assign word_left  = words[447:384];
  assign word_right = due_word ? words[447:384] : ~words[447:384];

  logic sent_left, sent_right, delayed_left, delayed_right;

  primitive_tx u_tx_left (
    .sys40, .rst_sys40, .word_valid(word_valid[0]), .word_first(due_word), .word_data(word_left), .room(room[0]),
    .word80(word80_left), .edge160(edge160_left), .rst_word80(rst_word80_left), .free_ticks(copy_left[15:0]),
    .prim_pad(prim_p[0]), .sent_toggle(sent_left), .delayed_toggle(delayed_left)
  );

  primitive_tx u_tx_right (
    .sys40, .rst_sys40, .word_valid(word_valid[1]), .word_first(due_word), .word_data(word_right), .room(room[1]),
    .word80(word80_right), .edge160(edge160_right), .rst_word80(rst_word80_right), .free_ticks(copy_right[15:0]),
    .prim_pad(prim_p[1]), .sent_toggle(sent_right), .delayed_toggle(delayed_right)
  );

  assign led = {sent_left, sent_right, delayed_left, delayed_right};
endmodule
