`timescale 1ps/1ps
// Receive pipeline of a lane, from the closing symbol at the pad to the closing tick stamp
module tb_rx_pipeline;
  import daq_pkg::*;

  localparam int    BIT_PS   = 3125;
  localparam int    SYMBOL_PS = 10 * BIT_PS;
  localparam tick_t OFFSET   = 32'h0400_0000;

  // Clocks from one PLL: word80 divides edge160 as CLKDIVF does, and sys40 rises with
  // word80 (+parity=0) or half a word80 cycle later (+parity=1). The divider starts at
  // an arbitrary point against sys40, so the hardware can show either.
  logic       edge160 = 1'b0;
  logic [1:0] edge_count = '0;
  logic [1:0] edge_shifted;
  logic       word80, sys40;
  int         parity;

  initial if (!$value$plusargs("parity=%d", parity)) parity = 0;

  always #3125 edge160 = !edge160;
  always @(posedge edge160) edge_count <= edge_count + 1'b1;

  assign edge_shifted = edge_count + 2'(1 - parity);
  assign word80       = edge_count[0];
  assign sys40        = edge_shifted[1];

  // Free-running tick, board time and the word80 copy as the top level builds them
  logic  rst = 1'b1, board_valid = 1'b0;
  tick_t free_ticks = '0;
  slot_t first_slot = '0;

  always @(posedge sys40) free_ticks <= rst ? '0 : free_ticks + 1'b1;

  tick_t word_free, word_board;
  logic  word_valid;
  slot_t word_first_slot;

  /* verilator lint_off PINCONNECTEMPTY */
  time_bridge u_bridge (
    .src_clk(sys40), .src_rst(rst), .src_free(free_ticks), .src_offset(OFFSET), .src_first_slot(first_slot),
    .src_valid(board_valid), .src_sync_wanted(!board_valid), .src_epoch(16'd1),
    .dst_clk(word80), .dst_rst(rst), .dst_free(word_free), .dst_offset(), .dst_first_slot(word_first_slot),
    .dst_valid(word_valid), .dst_sync_wanted(), .dst_epoch(), .dst_board(word_board), .dst_update()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Sys40 edge of every free-running tick, by its low 16 bits
  longint tick_time [int];
  always @(posedge sys40) begin
    #1;
    tick_time[int'(free_ticks[15:0])] = $time - 1;
  end

  // Lane under measurement
  lane_cfg_t     cfg;
  logic          pad = 1'b0;
  logic          sum_valid, sync_valid, bb_wr_en, aligned, dead, synced;
  slot_summary_t sum;
  logic [35:0]   bb_wr_data;
  logic [31:0]   sync_marker;
  logic [7:0]    stat_count;
  logic [15:0]   sync_tick;

  always_comb begin
    cfg              = '0;
    cfg.lane_enable  = '1;
    cfg.tolerance    = DEF_TOLERANCE;
    cfg.cap          = DEF_CAP;
    cfg.dead_timeout = DEF_DEAD;
    cfg.first_slot   = word_first_slot;
  end

  lane_rx #(.LANE(3)) u_lane (
    .edge_clk(edge160), .word_clk(word80), .word_rst(rst), .pad(pad),
    .board_time(word_board), .free_tick(word_free[15:0]), .board_valid(word_valid), .cfg(cfg),
    .bb_wr_en(bb_wr_en), .bb_wr_data(bb_wr_data), .bb_full(1'b0), .bb_resetting(1'b0),
    .sum_valid(sum_valid), .sum_ready(1'b1), .sum(sum),
    .sync_valid(sync_valid), .sync_ready(1'b1), .sync_marker(sync_marker), .sync_tick(sync_tick),
    .stat_index(4'd0), .stat_take(1'b0), .counter_clear(1'b0), .stat_count(stat_count),
    .aligned(aligned), .dead(dead), .synced(synced)
  );

  // Front end: symbols back to back, bit 0 first, with the pad phase given in ps
  logic [8:0]  symbols [$];
  bit          symbol_last [$];      // last symbol of a marker word
  tick_t       symbol_marker [$];
  logic [7:0]  enc_data;
  logic        enc_k, enc_rd = 1'b0, enc_rd_next;
  logic [9:0]  enc_code;
  int          phase_ps = 0;

  // Markers sent, with the start of the last bit of their last symbol
  tick_t       marker_time [$];
  longint      marker_last_bit [$];

  enc8b10b u_enc (.data(enc_data), .is_k(enc_k), .rd_in(enc_rd), .code(enc_code), .rd_out(enc_rd_next));

  initial begin
    logic [9:0] code;
    bit         last;
    tick_t      marker;
    if (!$value$plusargs("phase=%d", phase_ps)) phase_ps = 0;
    #(3125 + phase_ps);
    forever begin
      if (symbols.size() != 0) begin
        {enc_k, enc_data} = symbols.pop_front();
        last = symbol_last.pop_front();
        marker = symbol_marker.pop_front();
      end else begin
        {enc_k, enc_data} = {1'b1, K28_5};
        last = 1'b0;
      end
      #1;
      code = enc_code;
      enc_rd = enc_rd_next;
      for (int i = 0; i < 10; i++) begin
        pad = code[i];
        if (last && i == 9) begin
          marker_time.push_back(marker);
          marker_last_bit.push_back($time);
        end
        #(i == 0 ? BIT_PS - 1 : BIT_PS);
      end
    end
  end

  task automatic send_marker(input tick_t value);
    symbols.push_back({1'b1, K28_1});
    symbol_last.push_back(1'b0);
    symbol_marker.push_back(value);
    for (int i = 3; i >= 0; i--) begin
      symbols.push_back({1'b0, value[8 * i +: 8]});
      symbol_last.push_back(i == 0);
      symbol_marker.push_back(value);
    end
  endtask

  // Receive part of the frame packer's pipeline, which is checked here
  logic [PRIM_PAIRS-1:0] unused_valid;
  logic [63:0]           unused_word;
  logic                  unused_ready;
  logic [15:0]           unused_count [REGIONS];
  logic [19:0]           unused_tot [REGIONS];
  logic                  unused_first;

  primitive_frame u_frame (
    .clk(sys40), .rst(1'b1), .latency(16'd0),
    .close_valid(1'b0), .close_slot('0), .close_late('0), .close_dead('0), .close_tick('0),
    .close_resync(1'b0), .close_gap(1'b0), .close_epoch(1'b0),
    .result_valid(1'b0), .result_count(unused_count), .result_tot(unused_tot), .result_saturated('0),
    .frame_ready(unused_ready), .word_valid(unused_valid), .word_first(unused_first), .word_data(unused_word),
    .pair_room('1)
  );

  initial
    for (int region = 0; region < REGIONS; region++) begin
      unused_count[region] = '0;
      unused_tot[region]   = '0;
    end

  // Measurements: tick edge of the stamp minus the start of the closing symbol's last bit.
  // The packer's pipeline less the 26 quarter ticks of the transmit side is taken off the
  // stamp, and that instant must never come before the start of the closing symbol.
  localparam int TX_QUARTERS = 26;
  int rx_ps;
  initial rx_ps = 6250 * (u_frame.PIPELINE_QUARTERS - TX_QUARTERS);

  int     errors = 0, samples = 0;
  longint lowest = 64'sd1 << 40, highest = -(64'sd1 << 40);

  always @(posedge word80) begin
    if (!rst && sum_valid && !sum.late && !sum.dead) begin
      tick_t  slot_end;
      longint last_bit, gap;
      bit     found;
      slot_end = {sum.slot + 1'b1, 8'd0};
      found = 1'b0;
      while (marker_time.size() != 0 && !found) begin
        if (!time_before(marker_time[0], slot_end)) begin
          found = 1'b1;
          last_bit = marker_last_bit[0];
        end else begin
          void'(marker_time.pop_front());
          void'(marker_last_bit.pop_front());
        end
      end
      if (!found || !tick_time.exists(int'(sum.close_tick))) begin
        $display("ERROR: slot %h closed, no closing marker or stamp edge found", sum.slot);
        errors++;
      end else begin
        gap = tick_time[int'(sum.close_tick)] - last_bit;
        if (gap < lowest) lowest = gap;
        if (gap > highest) highest = gap;
        samples++;
        if (gap + 9 * BIT_PS - rx_ps < 0) begin
          $display("ERROR: slot %h stamp less %0d ps falls %0d ps before its closing symbol", sum.slot,
                   rx_ps, -(gap + 9 * BIT_PS - rx_ps));
          errors++;
        end
      end
    end
  end

  initial begin
    int   idles;
    tick_t next_marker;
    void'($urandom(phase_ps + 1));
    repeat (8) @(posedge sys40);
    rst = 1'b0;

    wait (aligned);
    repeat (40) @(posedge sys40);
    first_slot = slot_t'((free_ticks + OFFSET) >> 8) + 1'b1;
    board_valid = 1'b1;

    // Markers at board time, with a random gap so that the closing symbol meets the
    // tick and word80 edges at every phase
    next_marker = '0;
    while (samples < 60) begin
      @(posedge sys40);
      if (symbols.size() == 0) begin
        tick_t now;
        now = free_ticks + OFFSET - 32'd2;
        if (time_before(next_marker, now)) next_marker = now;
        send_marker(next_marker);
        idles = $urandom_range(0, 3);
        repeat (idles) begin
          symbols.push_back({1'b1, K28_5});
          symbol_last.push_back(1'b0);
          symbol_marker.push_back('0);
        end
      end
      if (time_before({first_slot + 24'd80, 8'd0}, free_ticks + OFFSET)) begin
        $display("ERROR: only %0d closing samples", samples);
        errors++;
        break;
      end
    end

    $display("tb_rx_pipeline: parity %0d, pad phase %0d ps, %0d closings, stamp tick minus last bit %0d to %0d ps",
             parity, phase_ps, samples, lowest, highest);
    $display("tb_rx_pipeline: from the symbol start %0d to %0d ps", lowest + 9 * BIT_PS, highest + 9 * BIT_PS);
    if (errors == 0) $display("PASS tb_rx_pipeline");
    else             $display("FAIL tb_rx_pipeline, %0d errors", errors);
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL tb_rx_pipeline, time-out");
    $finish;
  end
endmodule
