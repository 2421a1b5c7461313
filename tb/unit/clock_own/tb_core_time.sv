// Debug bench for board_time, time_bridge and core_time across two clock losses:
// the first returns with the front ends ahead (gap), the second with them restarted (epoch)
`timescale 1ps / 1ps
module tb_core_time;
  import daq_pkg::*;

  logic sys40 = 1'b0, core80 = 1'b0;
  logic sys_running = 1'b1;
  logic rst_sys40 = 1'b1, rst_core80 = 1'b1;
  logic sys40_present = 1'b0;

  always #12500 sys40 = sys_running ? !sys40 : 1'b0;
  always #6250 core80 = !core80;

  // sys40 side
  logic        sync_valid = 1'b0;
  logic [4:0]  sync_lane;
  tick_t       sync_marker;
  logic [15:0] sync_tick;
  logic        continue_valid;
  tick_t       continue_time;
  tick_t       free_ticks, offset, board;
  logic        board_valid, sync_wanted, gap_valid, resync_valid, epoch_start;
  slot_t       first_slot, gap_first;
  logic [15:0] epoch;

  board_time #(.NUM_LANES(4)) u_time (
    .clk(sys40), .rst(rst_sys40), .sync_valid, .sync_lane, .sync_marker, .sync_tick,
    .continue_valid, .continue_time, .tolerance(16'd80), .expiry(DEF_EXPIRY), .window_ticks(16'd1000),
    .free_ticks, .offset, .board, .board_valid, .sync_wanted, .first_slot, .epoch,
    .gap_valid, .gap_first, .resync_valid, .epoch_start
  );

  // core80 copy
  tick_t       copy_board;
  logic        copy_valid, copy_update;
  logic [15:0] copy_epoch;

  /* verilator lint_off PINCONNECTEMPTY */
  time_bridge u_bridge (
    .src_clk(sys40), .src_rst(rst_sys40), .src_free(free_ticks), .src_offset(offset), .src_first_slot(first_slot),
    .src_valid(board_valid), .src_sync_wanted(sync_wanted), .src_epoch(epoch),
    .dst_clk(core80), .dst_rst(rst_core80), .dst_free(), .dst_offset(), .dst_first_slot(),
    .dst_valid(copy_valid), .dst_sync_wanted(), .dst_epoch(copy_epoch), .dst_board(copy_board),
    .dst_update(copy_update)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  tick_t core_board;
  logic  core_valid, holdover, core_gap, new_epoch, refusing;
  slot_t core_gap_first, core_gap_last;

  core_time u_core (
    .clk(core80), .rst(rst_core80), .sys40_present,
    .copy_board, .copy_valid, .copy_epoch, .copy_update, .refuse_time(32'd4000),
    .board(core_board), .board_valid(core_valid), .holdover, .gap_valid(core_gap),
    .gap_first(core_gap_first), .gap_last(core_gap_last), .new_epoch, .refusing,
    .sys40, .rst_sys40, .continue_valid, .continue_time
  );

  int errors = 0;

  task automatic require(input logic condition, input string what);
    if (condition !== 1'b1) begin
      $display("ERROR at %0t ns: %s", $time / 1000, what);
      errors++;
    end
  endtask

  // The core copy never steps back, except at a new epoch
  tick_t last_core = '0;
  logic  checking = 1'b0;
  int    gaps = 0, epochs = 0;

  always @(posedge core80) begin
    if (checking && core_valid && !new_epoch && time_before(core_board, last_core)) begin
      $display("ERROR at %0t ns: core time stepped back from %h to %h", $time / 1000, last_core, core_board);
      errors++;
    end
    if (core_gap) begin
      gaps++;
      $display("gap: slots %h to %h", core_gap_first, core_gap_last);
    end
    if (new_epoch) begin
      epochs++;
      $display("new epoch at %h", core_board);
    end
    last_core <= core_board;
  end

  // Front-end time, one tick per 25 ns of simulated time
  tick_t fe_base;

  function automatic tick_t fe_now();
    return fe_base + tick_t'($realtime / 25000.0);
  endfunction

  task automatic marker(input int lane);
    @(posedge sys40);
    sync_valid  <= 1'b1;
    sync_lane   <= 5'(lane);
    sync_marker <= fe_now();
    sync_tick   <= free_ticks[15:0];
    @(posedge sys40);
    sync_valid <= 1'b0;
  endtask

  task automatic markers();
    marker(0);
    marker(1);
    repeat (40) @(posedge sys40);
    marker(0);
    marker(1);
    wait (!sync_wanted);
    repeat (20) @(posedge sys40);
  endtask

  task automatic lose_sys40(input int nanoseconds);
    sys_running = 1'b0;
    repeat (10) @(posedge core80);
    sys40_present <= 1'b0;
    rst_sys40 = 1'b1;
    if (nanoseconds >= 15000) begin
      tick_t early, late;
      #2000000;
      early = core_board;
      #10000000;
      late = core_board;
      $display("holdover: %0d ticks in 10 us", late - early);
      require(late - early >= 399 && late - early <= 401, "holdover rate");
      #((nanoseconds - 12000) * 1000);
    end else begin
      #(nanoseconds * 1000);
    end
    sys_running = 1'b1;
    repeat (40) @(posedge sys40);
    sys40_present <= 1'b1;
    repeat (3) @(posedge sys40);
    rst_sys40 <= 1'b0;
  endtask

  initial begin
    tick_t held_from;
    #100000;
    rst_core80 <= 1'b0;
    repeat (10) @(posedge sys40);
    rst_sys40 <= 1'b0;
    sys40_present <= 1'b1;

    // Power-up
    fe_base = 32'h4000_0000;
    markers();
    wait (core_valid);
    repeat (20) @(posedge core80);
    checking = 1'b1;
    require(core_board - fe_now() < 8 || fe_now() - core_board < 8,
            "core copy off the front-end time after power-up");

    // Loss of 20 us, front ends come back 5000 ticks ahead
    lose_sys40(20000);
    fe_base = fe_base + 32'd5000;
    wait (!holdover);
    repeat (20) @(posedge sys40);
    markers();
    repeat (100) @(posedge core80);
    require(gaps == 1, "no gap after the front ends ran ahead");
    require(core_board - fe_now() < 8 || fe_now() - core_board < 8,
            "core copy off the front-end time after the gap");

    // sys40 reset on its own, the clock keeps running
    held_from = core_board;
    @(posedge sys40) rst_sys40 <= 1'b1;
    repeat (20) @(posedge sys40);
    rst_sys40 <= 1'b0;
    wait (holdover);
    wait (!holdover);
    repeat (20) @(posedge core80);
    require(core_board - held_from > 20, "core time stopped during a sys40 reset");
    $display("after a sys40 reset: sys40 board %h, core %h", board, core_board);
    require(board_valid && (board - core_board < 8 || core_board - board < 8), "sys40 did not continue from the core copy");

    // Loss with the front ends restarting from a smaller time
    lose_sys40(5000);
    wait (!holdover);
    fe_base = fe_base - 32'd100000;
    repeat (20) @(posedge sys40);
    markers();
    repeat (100) @(posedge core80);
    require(epochs == 1, "no new epoch after the front ends restarted");
    require(refusing, "requests not refused after the new epoch");
    require(epoch == 1, "epoch count");
    repeat (4200) @(posedge sys40);
    require(!refusing, "still refusing after REFUSE_TIME");

    if (errors == 0) $display("PASS tb_core_time");
    else             $display("FAIL tb_core_time, %0d errors", errors);
    $finish;
  end

  initial begin
    #5000000000;
    $display("FAIL tb_core_time, time-out");
    $finish;
  end
endmodule
