`timescale 1ps/1ps
// Board time loading from the lanes' sync reports
module tb_board_time;
  import daq_pkg::*;

  localparam tick_t FRONT_END = 32'h3A5C_1E40;   // front-end time minus free-running tick
  localparam int    REPORT_LAG = 3;              // ticks from the lane's stamp to the report

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #12500 clk = ~clk;

  logic        sync_valid = 1'b0;
  logic [4:0]  sync_lane = '0;
  tick_t       sync_marker = '0;
  logic [15:0] sync_tick = '0;
  tick_t       free_ticks, offset, board;
  logic        board_valid, sync_wanted, gap_valid, resync_valid, epoch_start;
  slot_t       first_slot, gap_first;
  logic [15:0] epoch;

  board_time #(.NUM_LANES(24)) dut (
    .clk(clk), .rst(rst),
    .sync_valid(sync_valid), .sync_lane(sync_lane), .sync_marker(sync_marker), .sync_tick(sync_tick),
    .continue_valid(1'b0), .continue_time('0),
    .tolerance(DEF_TOLERANCE), .expiry(DEF_EXPIRY), .window_ticks(DEF_RESYNC_WINDOW),
    .free_ticks(free_ticks), .offset(offset), .board(board), .board_valid(board_valid),
    .sync_wanted(sync_wanted), .first_slot(first_slot), .epoch(epoch),
    .gap_valid(gap_valid), .gap_first(gap_first), .resync_valid(resync_valid), .epoch_start(epoch_start));

  // Checking
  int  checks = 0, errors = 0;
  bit  broken = 0;
  string scenario = "";

  function automatic void check(input bit ok, input string text);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 30) $display("FAIL tb_board_time: %s: %s", scenario, text);
    end
  endfunction

  // Report queue, one report per cycle like the tracker's sync output
  typedef struct {
    int    lane;
    tick_t stamp;
    tick_t marker;
  } report_t;

  report_t reports [$];
  tick_t   first_receipt;
  bit      receipt_seen;

  always @(negedge clk) begin
    sync_valid <= 1'b0;
    if (reports.size() > 0 && free_ticks - reports[0].stamp >= REPORT_LAG) begin
      report_t report;
      report = reports.pop_front();
      sync_valid  <= 1'b1;
      sync_lane   <= 5'(report.lane);
      sync_marker <= report.marker;
      sync_tick   <= report.stamp[15:0];
      if (!receipt_seen) begin
        receipt_seen  = 1'b1;
        first_receipt = free_ticks;
      end
    end
  end

  // A lane delayed by some ticks sends markers of the front-end time it sees
  task automatic lane_markers(input int lane, input int delay, input tick_t start, input int period,
                              input int count, input int step, input int corrupt_index);
    tick_t previous_marker;
    while (free_ticks != start) @(posedge clk);
    for (int index = 0; index < count; index++) begin
      tick_t marker;
      if (index == 0) marker = free_ticks - tick_t'(delay) + FRONT_END;
      else            marker = previous_marker + tick_t'(step);
      previous_marker = marker;
      if (index == corrupt_index) marker = marker ^ 32'h0010_0000;
      if (sync_wanted) reports.push_back('{lane, free_ticks, marker});
      repeat (period) @(posedge clk);
    end
  endtask

  // Run after a reset, from a given free-running tick
  task automatic restart(input string name, input tick_t start_tick);
    scenario = name;
    reports.delete();
    receipt_seen = 1'b0;
    rst = 1'b1;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    while (free_ticks != start_tick) @(posedge clk);
    check(!board_valid, "board time valid before any marker");
    check(sync_wanted, "sync reports not wanted before board time is set");
  endtask

  // Wait for the load and check it against the offset range and the window
  task automatic expect_load(input tick_t low, input tick_t high, input int window_start_min,
                             input logic [15:0] epoch_before);
    int    waited;
    tick_t load_tick, load_board;
    waited = 0;
    while (!board_valid && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    check(board_valid, "board time never loaded");
    if (!board_valid) return;
    #1;
    load_tick  = free_ticks;
    load_board = board;
    $display("tb_board_time: %s loaded at free tick %0d, offset front end %0d, %0d ticks after the first report",
             scenario, load_tick, $signed(offset - FRONT_END), load_tick - first_receipt);
    check(!time_before(offset, low) && !time_before(high, offset),
          $sformatf("offset is front end %0d, expected %0d to %0d", $signed(offset - FRONT_END),
                    $signed(low - FRONT_END), $signed(high - FRONT_END)));
    check(load_tick - first_receipt >= tick_t'(window_start_min) &&
          load_tick - first_receipt <= tick_t'(DEF_RESYNC_WINDOW) + 16,
          $sformatf("load %0d ticks after the first report of the window", load_tick - first_receipt));
    check(board == free_ticks + offset, "board is not free-running tick plus offset");
    check(first_slot == load_board[31:8] + 24'd1 || (load_board[7:0] < 8'd4 && first_slot == load_board[31:8]),
          $sformatf("first slot %h for board time %h", first_slot, load_board));

    // Board time runs at one tick per cycle and sync reports stop
    for (int cycle = 0; cycle < 64; cycle++) begin
      tick_t previous;
      previous = board;
      @(posedge clk);
      #1;
      check(board == previous + 32'd1, "board time does not advance by one tick per cycle");
      check(board_valid, "board time valid dropped");
      if (cycle > 16) check(!sync_wanted, "sync reports still wanted after the load");
    end
    check(epoch == epoch_before + 16'd1, $sformatf("epoch %0d after load, %0d before", epoch, epoch_before));
  endtask

  initial begin
    logic [15:0] epoch_before;
    tick_t       base;
    broken = $test$plusargs("break");

    // Lane 3 is 20 us late and first, lane 7 is 2 us late and 6 us after it. Lane 11 is
    // the most advanced but sends one marker, lane 15 has one corrupt marker, and lane 19
    // starts after the window. The window crosses the wrap of the 16-bit arrival tick.
    restart("power-up", 32'd65100);
    epoch_before = epoch;
    base = 32'd65110;
    fork
      lane_markers(3, 800, base, 40, 40, 40, -1);
      lane_markers(7, 80, base + 240, 40, 30, 40, -1);
      lane_markers(11, 0, base + 500, 40, 1, 40, -1);
      lane_markers(15, 300, base + 100, 40, 30, 40, 5);
      lane_markers(19, 10, base + 1150, 40, 10, 40, -1);
    join_none
    expect_load(FRONT_END - 80 + tick_t'(broken), FRONT_END - 80 + tick_t'(broken), 996, epoch_before);
    disable fork;

    // Two markers must agree within 2 ticks. Lane 5 is off by 3 and must not count,
    // lane 6 is off by 2 and beats lane 2.
    restart("confirmation", 32'd200);
    epoch_before = epoch;
    base = 32'd210;
    fork
      lane_markers(2, 100, base, 40, 40, 40, -1);
      lane_markers(5, 30, base + 100, 40, 2, 43, -1);
      lane_markers(6, 50, base + 300, 40, 2, 42, -1);
    join_none
    expect_load(FRONT_END - 50, FRONT_END - 48, 996, epoch_before);
    disable fork;

    // A lone marker opens a window that ends with no candidate, and the next marker opens
    // a new one
    restart("second window", 32'd200);
    epoch_before = epoch;
    base = 32'd210;
    fork
      lane_markers(4, 60, base, 40, 1, 40, -1);
      lane_markers(4, 60, base + 1500, 40, 40, 40, -1);
      lane_markers(9, 40, base + 1600, 40, 40, 40, -1);
    join_none
    while (free_ticks != base + 1400) begin
      @(posedge clk);
      check(!board_valid, "board time loaded without a confirmed candidate");
    end
    receipt_seen = 1'b0;
    expect_load(FRONT_END - 40, FRONT_END - 40, 996, epoch_before);
    disable fork;

    if (errors == 0) $display("PASS tb_board_time: %0d checks in three loading cases", checks);
    else $fatal(1, "FAIL tb_board_time: %0d of %0d checks failed", errors, checks);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL tb_board_time: time-out");
  end
endmodule
