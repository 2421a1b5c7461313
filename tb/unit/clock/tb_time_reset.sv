`timescale 1ps/1ps
// Board time through a sys40 domain reset: board_time, its core80 bridge and core_time
module tb_time_reset;
  import daq_pkg::*;

  logic sys40 = 1'b0, core80 = 1'b0;
  logic rst_core80 = 1'b1;
  logic reset_request = 1'b1;
  logic rst_sys40;

  always #12500 sys40 = ~sys40;
  initial begin
    #3300;
    forever #6250 core80 = ~core80;
  end

  // The sys40 domain reset enters through its own synchronizer, as in clock_reset
  reset_sync u_sys40_reset (.clk(sys40), .arst(reset_request), .rst(rst_sys40));

  // Free-running count when board time is loaded (+start=<hex>, 0x800003E8 by default),
  // the handshake toggle at which the reset is asserted (+phase=0 or 1)
  tick_t start_count = 32'h8000_03E8;
  int    phase = 0;

  // Front-end time, so that board time reads about 0x9234_5E00 at the reset
  localparam tick_t FRONT_END = 32'h9234_4A00;

  function automatic tick_t front_end_now();
    return tick_t'($time / 25000) + FRONT_END;
  endfunction

  // The monitor keeps sys40 present, because its clock runs through the reset
  logic sys40_present = 1'b1;

  localparam string BENCH = "tb_time_reset";
  `include "time_chain.svh"

  // core80 board time moves by at most one tick a cycle, never back, and reports no
  // step, gap of its own or epoch from the reset on. Holdover gaps of the slot board
  // time leaves are expected.
  tick_t previous_core;
  bit    watching = 1'b0, core_seen = 1'b0;
  int    step_pulses = 0, epoch_pulses = 0, jumps = 0;
  bit    holding;

  always @(posedge core80) begin
    holding = holdover;
    #1;
    if (watching && core_valid) begin
      if (core_seen) begin
        check(!time_before(core_board, previous_core),
              $sformatf("core80 board time stepped back from %h to %h", previous_core, core_board));
        if (core_board - previous_core > 32'd1) begin
          jumps++;
          check(1'b0, $sformatf("core80 board time jumped from %h to %h", previous_core, core_board));
        end
      end
      previous_core = core_board;
      core_seen = 1'b1;
    end
    if (watching && stepped) step_pulses++;
    if (watching && new_epoch) epoch_pulses++;
    if (watching && gap_valid && !holding)
      check(1'b0, $sformatf("gap of slots %h to %h outside holdover, board time %h", gap_first, gap_last, core_board));
    if (watching && gap_valid && holding)
      check(gap_last - gap_first == 24'd1 && gap_last == core_board[31:8],
            $sformatf("holdover gap of slots %h to %h at board time %h", gap_first, gap_last, core_board));
  end

  initial begin
    tick_t  board_before, free_before, board_after;
    longint reset_ps, after_ps;
    int     waited, elapsed;
    broken = $test$plusargs("break");
    void'($value$plusargs("start=%h", start_count));
    void'($value$plusargs("phase=%d", phase));

    // Power-up. The free-running count is set once, before board time is loaded, to
    // stand for a board that left sys40 reset long ago.
    repeat (4) @(posedge core80);
    rst_core80 <= 1'b0;
    @(negedge sys40);
    reset_request = 1'b0;
    wait (!rst_sys40);
    @(negedge sys40);
    force u_board_time.free_ticks = start_count;
    @(negedge sys40);
    release u_board_time.free_ticks;
    repeat (4) @(negedge sys40);
    check(sys_free - start_count <= 32'd6, $sformatf("free-running count %h, set to %h", sys_free, start_count));
    lane_reports(40);
    check(sys_valid, "board time not set after the markers");
    repeat (400) @(posedge sys40);
    check(core_valid && !holdover, $sformatf("core80 copy valid %b, holdover %b before the reset", core_valid, holdover));

    // Reset of sys40 alone, 32 core80 cycles long, asserted with the handshake toggle
    // at the chosen phase and between two handshake words
    watching = 1'b1;
    waited = 0;
    while ((u_bridge.u_state.req_toggle !== 1'(phase) || u_bridge.busy) && waited < 2000) begin
      @(negedge sys40);
      waited++;
    end
    check(waited < 2000, $sformatf("handshake toggle never at %0d", phase));
    repeat (8) @(negedge sys40);
    check(u_bridge.u_state.req_toggle === 1'(phase) && !u_bridge.busy,
          $sformatf("handshake toggle %b, busy %b at the reset", u_bridge.u_state.req_toggle, u_bridge.busy));
    @(posedge core80);
    #2;
    board_before = core_board;
    free_before = sys_free;
    reset_ps = $time;
    $display("tb_time_reset: reset with toggle %0d, core80 board time %h, sys40 free count %h",
             phase, board_before, free_before);
    reset_request = 1'b1;
    repeat (32) @(posedge core80);
    reset_request = 1'b0;

    // sys40 takes board time back from the core80 copy
    waited = 0;
    while ((!sys_valid || holdover || rst_sys40) && waited < 2000) begin
      @(posedge sys40);
      waited++;
    end
    check(sys_valid && !holdover, $sformatf("sys40 board time valid %b, holdover %b, 2000 ticks after the reset",
                                            sys_valid, holdover));
    repeat (200) @(posedge sys40);

    // Board time continues: core80 has run on by the elapsed time, and sys40 agrees with it
    @(posedge sys40);
    #2;
    after_ps = $time;
    board_after = core_board;
    elapsed = int'((after_ps - reset_ps) / 25000);
    $display("tb_time_reset: core80 board time %h after %0d ticks, sys40 %h, free count %h",
             board_after, elapsed, sys_board, sys_free);
    // The copy can stand still from the reset until the handshake word without a time
    // arrives, so board time may fall behind by the reset's 16 ticks and the handshake
    check(int'(board_after - board_before) >= elapsed - 32 && int'(board_after - board_before) <= elapsed + 2,
          $sformatf("core80 board time ran %0d ticks in %0d", int'(board_after - board_before), elapsed));
    check(int'(sys_board - core_board) >= -1 && int'(sys_board - core_board) <= 4,
          $sformatf("sys40 board time %h against core80 %h", sys_board, core_board));
    check(broken ? sys_free >= 32'd4000 : sys_free < 32'd4000, $sformatf("free-running count %h after the reset", sys_free));
    check(step_pulses == 0, $sformatf("%0d forward steps", step_pulses));
    check(epoch_pulses == 0, $sformatf("%0d new epochs", epoch_pulses));
    check(!refusing, "requests refused after a sys40 reset");

    if (errors == 0) $display("PASS tb_time_reset: %0d checks, count %h, toggle %0d", checks, start_count, phase);
    else $fatal(1, "FAIL tb_time_reset: %0d of %0d checks failed (count %h, toggle %0d)", errors, checks,
                start_count, phase);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL tb_time_reset: time-out");
  end
endmodule
