`timescale 1ps/1ps
// Copies of board time in word80 and core80
module tb_time_bridge;
  import daq_pkg::*;

  logic sys40 = 1'b0, word80 = 1'b0, core80 = 1'b0;
  logic src_rst = 1'b1, dst_rst = 1'b1;

  // Unrelated phases, and word80 slightly slow so the phase walks
  always #12500 sys40 = ~sys40;
  initial begin
    #2100;
    forever #6252 word80 = ~word80;
  end
  initial begin
    #4700;
    forever #6249 core80 = ~core80;
  end

  tick_t       src_free = '0, src_offset = '0;
  slot_t       src_first_slot = '0;
  logic        src_valid = 1'b0, src_sync_wanted = 1'b1;
  logic [15:0] src_epoch = '0;

  always @(posedge sys40) begin
    if (src_rst) src_free <= '0;
    else         src_free <= src_free + 32'd1;
  end

  tick_t       dst_free [2], dst_offset [2], dst_board [2];
  slot_t       dst_first_slot [2];
  logic        dst_valid [2], dst_sync_wanted [2], dst_update [2];
  logic [15:0] dst_epoch [2];
  logic        dst_clk [2];

  assign dst_clk[0] = word80;
  assign dst_clk[1] = core80;

  for (genvar side = 0; side < 2; side++) begin : g_copy
    time_bridge dut (
      .src_clk(sys40), .src_rst(src_rst), .src_free(src_free), .src_offset(src_offset),
      .src_first_slot(src_first_slot), .src_valid(src_valid), .src_sync_wanted(src_sync_wanted),
      .src_epoch(src_epoch),
      .dst_clk(dst_clk[side]), .dst_rst(dst_rst),
      .dst_free(dst_free[side]), .dst_offset(dst_offset[side]), .dst_first_slot(dst_first_slot[side]),
      .dst_valid(dst_valid[side]), .dst_sync_wanted(dst_sync_wanted[side]), .dst_epoch(dst_epoch[side]),
      .dst_board(dst_board[side]), .dst_update(dst_update[side]));
  end

  // Checking
  int  checks = 0, errors = 0;
  bit  broken = 0;
  int  max_lag [2] = '{0, 0};
  int  updates [2] = '{0, 0};
  int  allowed_step = 1;   // largest forward step of a copy, raised across offset changes
  bit  restarting = 0;

  function automatic void check(input bit ok, input string text);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 30) $display("FAIL tb_time_bridge: %s at %0t ps", text, $time);
    end
  endfunction

  // Source board time as it stands now, for the lag
  function automatic tick_t src_board();
    return src_free + src_offset;
  endfunction

  for (genvar side = 0; side < 2; side++) begin : g_watch
    tick_t previous_board, previous_free;
    bit    previous_valid = 1'b0;
    string name;

    initial name = side ? "core80" : "word80";

    always @(posedge dst_clk[side]) begin
      #1;
      if (dst_update[side]) updates[side]++;
      if (!dst_rst && dst_valid[side]) begin
        int lag;
        check(dst_board[side] == dst_free[side] + dst_offset[side],
              $sformatf("%s copy is not its counter plus its offset", name));
        if (previous_valid) begin
          tick_t step;
          step = dst_board[side] - previous_board;
          check(!time_before(dst_board[side], previous_board),
                $sformatf("%s copy stepped back from %h to %h", name, previous_board, dst_board[side]));
          check(step <= tick_t'(allowed_step),
                $sformatf("%s copy stepped forward by %0d", name, step));
          if (!restarting)
            check(dst_free[side] - previous_free <= 32'd1,
                  $sformatf("%s free-running copy stepped by %0d", name, dst_free[side] - previous_free));
        end
        if (!restarting && allowed_step == 1 && src_valid) begin
          lag = int'(src_board() - dst_board[side]);
          if (lag > max_lag[side]) max_lag[side] = lag;
          check(lag >= 0 && lag <= 4 - 4 * int'(broken), $sformatf("%s copy lags by %0d ticks", name, lag));
        end
        previous_board = dst_board[side];
        previous_free  = dst_free[side];
        previous_valid = 1'b1;
      end
    end
  end

  // Every handshake field arrives within 40 destination cycles
  task automatic expect_fields();
    repeat (40) @(posedge core80);
    #1;
    for (int side = 0; side < 2; side++) begin
      check(dst_valid[side] == src_valid, $sformatf("side %0d valid %b, source %b", side, dst_valid[side], src_valid));
      check(dst_offset[side] == src_offset, $sformatf("side %0d offset %h, source %h", side, dst_offset[side], src_offset));
      check(dst_first_slot[side] == src_first_slot, $sformatf("side %0d first slot %h", side, dst_first_slot[side]));
      check(dst_epoch[side] == src_epoch, $sformatf("side %0d epoch %0d", side, dst_epoch[side]));
      check(dst_sync_wanted[side] == src_sync_wanted, $sformatf("side %0d sync wanted %b", side, dst_sync_wanted[side]));
    end
  endtask

  initial begin
    tick_t held;
    broken = $test$plusargs("break");

    repeat (4) @(posedge sys40);
    src_rst <= 1'b0;
    dst_rst <= 1'b0;
    repeat (200) @(posedge sys40);
    expect_fields();

    // Board time set
    @(posedge sys40);
    src_offset      <= 32'h7FFF_FF00;
    src_first_slot  <= 24'h800001;
    src_epoch       <= 16'd1;
    src_sync_wanted <= 1'b0;
    src_valid       <= 1'b1;
    expect_fields();
    repeat (2000) @(posedge sys40);

    // A forward step, as after a time gap
    allowed_step = 5001;
    @(posedge sys40);
    src_offset     <= src_offset + 32'd5000;
    src_first_slot <= src_first_slot + 24'd20;
    expect_fields();
    allowed_step = 1;
    repeat (2000) @(posedge sys40);

    // sys40 reset: the counter restarts and the offset is set so board time continues
    restarting = 1'b1;
    @(posedge sys40);
    held = src_board();
    src_rst <= 1'b1;
    repeat (10) @(posedge sys40);
    src_offset <= held + 32'd10;
    src_rst    <= 1'b0;
    allowed_step = 24;
    repeat (60) @(posedge sys40);
    restarting = 1'b0;
    allowed_step = 1;
    expect_fields();
    repeat (2000) @(posedge sys40);

    for (int side = 0; side < 2; side++) begin
      $display("tb_time_bridge: side %0d lags at most %0d ticks, %0d updates", side, max_lag[side], updates[side]);
      check(updates[side] >= 3, $sformatf("side %0d saw %0d handshake updates", side, updates[side]));
    end
    if (errors == 0) $display("PASS tb_time_bridge: %0d checks, word80 and core80 copies", checks);
    else $fatal(1, "FAIL tb_time_bridge: %0d of %0d checks failed", errors, checks);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL tb_time_bridge: time-out");
  end
endmodule
