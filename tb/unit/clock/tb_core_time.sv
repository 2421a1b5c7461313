`timescale 1ps/1ps
// Board time through a loss of sys40: board_time, its core80 bridge and core_time
module tb_core_time;
  import daq_pkg::*;

  localparam tick_t FRONT_END = 32'h0123_4000;   // front-end time minus ticks since time zero

  logic sys40 = 1'b0, core80 = 1'b0;
  logic sys_run = 1'b1;
  logic rst_sys40 = 1'b1, rst_core80 = 1'b1;
  logic sys40_present = 1'b0;

  // sys40 stops low while lost, and core80 runs from the crystal at an unrelated phase
  initial forever begin
    #12500;
    sys40 = sys_run ? ~sys40 : 1'b0;
  end
  initial begin
    #3300;
    forever #6250 core80 = ~core80;
  end

  // Front-end time, which runs whether the board sees the clock or not. With +ahead the
  // front ends come back that many ticks ahead of where the board left them.
  int ahead = 0;
  bit jumped = 1'b0;

  function automatic tick_t front_end_now();
    return tick_t'($time / 25000) + FRONT_END + (jumped ? tick_t'(ahead) : 32'd0);
  endfunction

  localparam string BENCH = "tb_core_time";
  `include "time_chain.svh"

  // core80 board time never steps back and never runs faster than one tick per cycle,
  // except for one forward step when the front ends come back ahead
  tick_t previous_core;
  bit    core_seen = 1'b0;
  int    gap_pulses = 0, holdover_gaps = 0, epoch_pulses = 0, steps = 0;
  slot_t gap_from, gap_to, slot_before_step, slot_after_step;
  bit    holding;

  always @(posedge core80) begin
    holding = holdover;
    #1;
    if (!rst_core80 && core_valid) begin
      if (core_seen) begin
        check(!time_before(core_board, previous_core),
              $sformatf("core80 board time stepped back from %h to %h", previous_core, core_board));
        if (core_board - previous_core > 32'd1) begin
          steps++;
          slot_before_step = previous_core[31:8];
          slot_after_step = core_board[31:8];
          check(ahead > 0 && steps == 1 && core_board - previous_core <= tick_t'(ahead) + 32'd8,
                $sformatf("core80 board time jumped by %0d", core_board - previous_core));
        end
      end
      previous_core = core_board;
      core_seen = 1'b1;
    end
    // During the loss every slot that board time leaves is reported on its own
    if (gap_valid && holding) begin
      holdover_gaps++;
      check(gap_last - gap_first == 24'd1 && gap_last == core_board[31:8],
            $sformatf("holdover gap of slots %h to %h at board time %h", gap_first, gap_last, core_board));
    end else if (gap_valid) begin
      gap_pulses++;
      gap_from = gap_first;
      gap_to = gap_last;
    end
    if (new_epoch) epoch_pulses++;
  end

  // sys40 board time never steps back while valid, the reset included
  tick_t previous_sys;
  bit    sys_seen = 1'b0;

  always @(posedge sys40) begin
    #1;
    if (!rst_sys40 && sys_valid) begin
      if (sys_seen)
        check(!time_before(sys_board, previous_sys),
              $sformatf("sys40 board time stepped back from %h to %h", previous_sys, sys_board));
      previous_sys = sys_board;
      sys_seen = 1'b1;
    end
    // The first open slot after a forward step is the slot after the loaded time
    if (!rst_sys40 && sys_gap_valid)
      check(sys_first_slot - sys_board[31:8] == 24'd1 || sys_first_slot - sys_board[31:8] == 24'd0,
            $sformatf("first slot %h after a forward step to board time %h", sys_first_slot, sys_board));
  end

  // The two copies agree within a few ticks
  task automatic expect_agreement(input string when);
    int difference;
    @(posedge sys40);
    #2;
    difference = int'(sys_board - core_board);
    check(difference >= -1 && difference <= 4,
          $sformatf("%s: sys40 board time leads core80 by %0d ticks", when, difference));
  endtask

  initial begin
    tick_t start_board;
    int    waited;
    broken = $test$plusargs("break");
    if ($value$plusargs("ahead=%d", ahead)) ;

    // Power-up with both clocks
    repeat (4) @(posedge core80);
    rst_core80 <= 1'b0;
    sys40_present <= 1'b1;
    repeat (4) @(posedge sys40);
    rst_sys40 <= 1'b0;
    repeat (20) @(posedge sys40);
    lane_reports(40);
    check(sys_valid, "board time not set after the markers");
    check(core_valid, "core80 copy not valid after the markers");
    check(sys_board - (front_end_now() - 32'd30) <= 32'd2 || (front_end_now() - 32'd30) - sys_board <= 32'd2,
          $sformatf("board time %h loaded, front end less lane 1 delay is %h", sys_board, front_end_now() - 32'd30));
    repeat (400) @(posedge sys40);
    expect_agreement("before the loss");
    check(!holdover, "holdover before the loss");

    // Loss: the clock stops and the PLL drops lock, which resets sys40. The monitor sees
    // no toggle in 8 core cycles.
    sys_run = 1'b0;
    #1;
    rst_sys40 = 1'b1;
    repeat (8) @(posedge core80);
    sys40_present <= 1'b0;
    repeat (16) @(posedge core80);
    check(holdover, "no holdover 16 core cycles after the loss was seen");
    check(core_valid, "core80 board time not valid during the loss");

    // One tick per two core cycles
    @(posedge core80);
    #2;
    start_board = core_board;
    repeat (1600) @(posedge core80);
    #2;
    check(core_board - start_board >= 32'd799 && core_board - start_board <= 32'd801 - 32'(broken) * 3,
          $sformatf("%0d ticks in 1600 core cycles of holdover", core_board - start_board));
    $display("tb_core_time: %0d ticks in 1600 core cycles of holdover", core_board - start_board);
    repeat (400) @(posedge core80);

    // Return: the clock runs, the PLL locks and sys40 leaves reset, then the lanes realign
    jumped = 1'b1;
    sys_run = 1'b1;
    repeat (20) @(posedge sys40);
    sys40_present <= 1'b1;
    repeat (10) @(posedge sys40);
    rst_sys40 <= 1'b0;
    waited = 0;
    while ((!sys_valid || holdover) && waited < 400) begin
      @(posedge sys40);
      waited++;
    end
    check(sys_valid && !holdover, $sformatf("sys40 board time valid %b, holdover %b, 400 ticks after the return",
                                            sys_valid, holdover));
    repeat (20) @(posedge sys40);
    expect_agreement("after the return");
    fork
      lane_reports(40);
    join
    repeat (400) @(posedge sys40);
    expect_agreement("after the markers");
    check((front_end_now() - 32'd30) - sys_board <= 32'd4 || sys_board - (front_end_now() - 32'd30) <= 32'd4,
          $sformatf("board time %h, front end less lane 1 delay %h", sys_board, front_end_now() - 32'd30));
    check(holdover_gaps >= 3, $sformatf("%0d slots reported as gaps during a loss of about 1000 ticks", holdover_gaps));
    check(epoch_pulses == 0, $sformatf("%0d new epochs for a front end %0d ticks ahead", epoch_pulses, ahead));
    check(!refusing, "requests refused after a return without a new epoch");
    if (ahead <= int'(DEF_TOLERANCE)) begin
      check(gap_pulses == 0, $sformatf("%0d gap pulses for a front end within the tolerance", gap_pulses));
      check(steps == 0, $sformatf("%0d forward steps for a front end within the tolerance", steps));
    end else begin
      // The skipped slots are those between the step's two ends
      check(steps == 1, $sformatf("%0d forward steps for a front end %0d ticks ahead", steps, ahead));
      check(gap_pulses == 1, $sformatf("%0d gap reports for one forward step", gap_pulses));
      check(gap_from - slot_before_step <= 24'd1 && slot_after_step - gap_to <= 24'd1 &&
            !slot_before(gap_to, gap_from),
            $sformatf("gap of slots %h to %h for a step from slot %h to %h", gap_from, gap_to, slot_before_step,
                      slot_after_step));
      $display("tb_core_time: step from slot %h to %h, gap %h to %h", slot_before_step, slot_after_step, gap_from, gap_to);
    end

    if (errors == 0) $display("PASS tb_core_time: %0d checks through one loss of sys40, front end %0d ticks ahead",
                              checks, ahead);
    else $fatal(1, "FAIL tb_core_time: %0d of %0d checks failed", errors, checks);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL tb_core_time: time-out");
  end
endmodule
