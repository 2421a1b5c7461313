`timescale 1ps/1ps
// Back-to-back closes against the frame store and four pairs, as fast as frame_ready allows
module tb_frame_stress;
  import daq_pkg::*;
  localparam realtime EDGE_HALF = 3125.0;
  logic edge160 = 0, word80 = 0, sys40 = 0, rst = 1;
  always #(EDGE_HALF) edge160 = !edge160;
  always @(posedge edge160) word80 <= !word80;
  always @(posedge word80) sys40 <= !sys40;

  logic [15:0] free_ticks = 0, copy_free;
  always @(posedge sys40) free_ticks <= rst ? '0 : free_ticks + 1'b1;
  always @(posedge word80) copy_free <= free_ticks;

  logic close_valid = 0, result_valid = 0, frame_ready;
  slot_t close_slot;
  logic [MAX_LANES-1:0] close_late, close_dead;
  logic [15:0] close_tick;
  logic [15:0] result_count [REGIONS];
  logic [19:0] result_tot [REGIONS];
  logic [PRIM_PAIRS-1:0] word_valid, pair_room, prim_pad, sent_toggle, delayed_toggle;
  logic [63:0] word_data;
  logic        word_first;
  logic [31:0] frames_sent, frames_delayed;
  int latency;
  initial if (!$value$plusargs("latency=%d", latency)) latency = 120;

  primitive_frame u_frame (
    .clk(sys40), .rst, .latency(16'(latency)),
    .close_valid, .close_slot, .close_late, .close_dead, .close_tick,
    .close_resync(1'b0), .close_gap(1'b0), .close_epoch(1'b0),
    .result_valid, .result_count, .result_tot, .result_saturated('0),
    .frame_ready, .word_valid, .word_first, .word_data, .pair_room);

  for (genvar pair = 0; pair < PRIM_PAIRS; pair++) begin : g_pair
    primitive_tx u_tx (
      .sys40, .rst_sys40(rst), .word_valid(word_valid[pair]), .word_first, .word_data, .room(pair_room[pair]),
      .word80, .edge160, .rst_word80(rst), .free_ticks(copy_free),
      .prim_pad(prim_pad[pair]), .sent_toggle(sent_toggle[pair]), .delayed_toggle(delayed_toggle[pair]));
  end

  primitive_counts u_counts (
    .clk(sys40), .rst, .clear_counters(1'b0), .sent_toggle, .delayed_toggle, .frames_sent, .frames_delayed);

  int errors = 0;

  `include "pair_decoder.svh"

  logic [383:0] expected [PRIM_PAIRS][$];
  int ready_low = 0, max_level = 0;
  always @(posedge sys40) begin
    if (!rst && !frame_ready) ready_low++;
    if (int'(u_frame.level) > max_level) max_level = int'(u_frame.level);
  end

  int closes = 0, total, pushed = 0;
  logic go = 0;
  slot_t slot = 24'h000200;
  initial if (!$value$plusargs("closes=%d", total)) total = 24;

  // decide in cycle d on frame_ready, close in d + 1, results in d + 2, as the tracker does
  always @(posedge sys40) begin
    logic [287:0] regions;
    if (rst || !go) begin
      close_valid <= 0;
      result_valid <= 0;
    end else begin
      close_valid <= 0;
      result_valid <= close_valid;
      if (close_valid)
        for (int region = 0; region < REGIONS; region++) begin
          result_count[region] <= 16'($urandom); result_tot[region] <= 20'($urandom);
        end
      if (result_valid) begin
        for (int region = 0; region < REGIONS; region++)
          regions[287 - 36 * region -: 36] = {result_count[region], result_tot[region]};
        expected[close_slot[1:0]].push_back({close_slot, regions, 6'd0, close_late, 6'd0, close_dead, 8'h00});
        pushed++;
      end
      if (!close_valid && frame_ready && closes < total) begin
        close_valid <= 1; close_slot <= slot; close_late <= MAX_LANES'($urandom); close_dead <= MAX_LANES'($urandom);
        close_tick <= free_ticks; slot = slot + 1; closes++;
      end
    end
  end

  initial begin
    repeat (20) @(posedge sys40); rst = 0; repeat (200) @(posedge sys40);
    go = 1;
    wait (pushed == total);
    repeat (total * 80 + 400) @(posedge sys40);
    for (int pair = 0; pair < PRIM_PAIRS; pair++) begin
      int position;
      position = 0;
      foreach (expected[pair][k]) begin
        logic found; logic [383:0] got;
        next_frame(pair, position, found, got);
        got[4] = 1'b0;   // delayed flag
        if (!found) begin $display("ERROR: pair %0d frame %0d missing", pair, k); errors++; end
        else if (got !== expected[pair][k]) begin $display("ERROR: pair %0d frame %0d differs\n got  %h\n want %h", pair, k, got, expected[pair][k]); errors++; end
      end
    end
    if (frames_sent != 32'(pushed)) begin $display("ERROR: %0d frames counted as sent of %0d", frames_sent, pushed); errors++; end
    $display("%0d closes, %0d frames expected, frame_ready low %0d cycles, store level up to %0d, %0d delayed", total, pushed, ready_low, max_level, frames_delayed);
    if (errors == 0) $display("PASS tb_frame_stress"); else $display("FAIL tb_frame_stress: %0d errors", errors);
    $finish;
  end
endmodule
