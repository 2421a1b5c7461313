`timescale 1ps/1ps
// Counter bridge and store of one side with 13 lane stand-ins that follow the lane's
// pre-count port, at the full event rates, with reads, clears, tags and resets
module tb_stat_store;
  import daq_pkg::*;

  localparam int          LANES = 13;
  localparam logic [31:0] MASK  = 32'h0100_0FFF;   // lanes 0 to 11 and 24
  localparam int          ROUND = STAT_SLOTS * LANES;

  // Most events of each kind in one round, from the specification's table
  function automatic int most_per_round(int counter);
    case (counter)
      LANE_CODE_ERR, LANE_DISP_ERR, LANE_FRAME_ERR: return 52;
      LANE_OVERFLOW:                                return 44 + 2 * 14;
      LANE_ALIGN_LOSS:                              return 1;
      default:                                      return 14;
    endcase
  endfunction

  function automatic int lane_of(int place);
    return place < 12 ? place : 24;
  endfunction

  logic word_clk = 0, core_clk = 0, word_rst = 1, core_rst = 1;
  always #6250 word_clk = ~word_clk;
  always #6270 core_clk = ~core_clk;

  logic        req_valid = 0, rsp_valid, clear = 0;
  logic [4:0]  req_lane = '0;
  logic [3:0]  req_index = '0;
  logic [1:0]  req_tag = '0, rsp_tag;
  logic [31:0] rsp_value;
  logic [3:0]  stat_index;
  logic [LANES-1:0] stat_take;
  logic        stat_clear;
  logic [7:0]  stat_count [LANES];

  lane_stat_bridge #(.LANES(LANES), .LANE_MASK(MASK), .LANE_DELAY(3)) dut (
    .core_clk(core_clk), .core_rst(core_rst), .req_valid(req_valid), .req_lane(req_lane),
    .req_index(req_index), .req_tag(req_tag), .req_busy(), .rsp_valid(rsp_valid), .rsp_value(rsp_value),
    .rsp_tag(rsp_tag), .clear(clear), .word_clk(word_clk), .word_rst(word_rst), .stat_index(stat_index),
    .stat_take(stat_take), .stat_clear(stat_clear), .stat_count(stat_count));

  int errors = 0;
  bit break_one = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) $display("FAIL tb_stat_store: %s (%0t)", text, $time);
  endtask

  // ---------------------------------------------------------------------------------------
  // Lane stand-ins. Each takes index, take and clear through a copy register, answers one
  // cycle later, and its answer goes through a second copy register, as on the board.
  int  event_pct = 0;          // chance of each possible event, in percent
  longint cycle = 0;
  int  total [LANES][LANE_COUNTERS];    // events since the last clear seen by the lanes
  int  pending [LANES][LANE_COUNTERS];
  int  since_take [LANES][LANE_COUNTERS];
  logic [15:0] slot [LANES];
  logic [7:0]  slot_low [LANES];
  logic [7:0]  state_high [LANES];
  longint clears_seen = 0;
  int     slot_history_span = 0;

  logic [3:0]       copy_index;
  logic [LANES-1:0] copy_take;
  logic             copy_clear;
  logic [7:0]       answer [LANES];

  always @(posedge word_clk) begin
    copy_index <= stat_index;
    copy_take  <= stat_take;
    copy_clear <= stat_clear;
    for (int p = 0; p < LANES; p++) stat_count[p] <= answer[p];
  end

  function automatic int events_now(int counter);
    bit symbol, word;
    symbol = cycle % 5 == 2 || cycle % 5 == 4;
    word   = cycle % 10 == 3;
    case (counter)
      LANE_CODE_ERR, LANE_DISP_ERR, LANE_FRAME_ERR: return symbol && $urandom_range(0, 99) < event_pct;
      LANE_OVERFLOW: return (cycle % 3 == 0 && $urandom_range(0, 99) < event_pct)
                          + 2 * (word && $urandom_range(0, 99) < event_pct);
      LANE_ALIGN_LOSS: return cycle % 3000 == 17 && $urandom_range(0, 99) < event_pct;
      default: return word && $urandom_range(0, 99) < event_pct;
    endcase
  endfunction

  always @(posedge word_clk) begin
    cycle++;
    for (int p = 0; p < LANES; p++) begin
      if (word_rst) begin
        for (int c = 0; c < LANE_COUNTERS; c++) begin
          pending[p][c] = 0;
          total[p][c] = 0;
          since_take[p][c] = 0;
        end
        answer[p] <= 8'd0;
        continue;
      end

      // Answer from the pre-counts before this cycle's events
      case (copy_index)
        LANE_STATE_BYTES:        answer[p] <= state_high[p];
        LANE_STATE_BYTES + 4'd1: answer[p] <= 8'(p * 9 + 1) & 8'h7F;
        LANE_STATE_BYTES + 4'd2: begin answer[p] <= slot[p][15:8]; slot_low[p] <= slot[p][7:0]; end
        LANE_STATE_BYTES + 4'd3: answer[p] <= slot_low[p];
        default: answer[p] <= copy_index < LANE_COUNTERS ? 8'(pending[p][copy_index]) : 8'd0;
      endcase

      for (int c = 0; c < LANE_COUNTERS; c++) begin
        int n;
        bit taken;
        n = events_now(c);
        taken = copy_take[p] && copy_index == 4'(c);
        if (taken) begin
          if (pending[p][c] > most_per_round(c))
            fail($sformatf("lane place %0d counter %0d taken at %0d, over the round's most of %0d",
                           p, c, pending[p][c], most_per_round(c)));
          if (since_take[p][c] > ROUND)
            fail($sformatf("lane place %0d counter %0d taken %0d cycles after the last", p, c, since_take[p][c]));
        end
        if (copy_clear) total[p][c] = 0;
        if (taken || copy_clear) begin
          pending[p][c] = n;
          since_take[p][c] = 1;
        end else begin
          pending[p][c] += n;
          since_take[p][c]++;
        end
        total[p][c] += n;
      end

      // The watermark slot moves now and then, across the low byte too
      if ($urandom_range(0, 6) == 0) slot[p] = slot[p] + 16'd37;
    end
    if (copy_clear && !word_rst) clears_seen++;
  end

  // Slot values of each place over the last 512 cycles, to judge a STATE answer
  logic [15:0] slot_ring [LANES][512];
  always @(negedge word_clk) for (int p = 0; p < LANES; p++) slot_ring[p][cycle % 512] = slot[p];

  // ---------------------------------------------------------------------------------------
  // Reads from core80
  int answer_cycles_max = 0;

  task automatic send_read(int lane, int index);
    @(negedge core_clk);
    req_valid = 1;
    req_lane  = 5'(lane);
    req_index = 4'(index);
    req_tag   = req_tag + 1'b1;
    @(negedge core_clk);
    req_valid = 0;
  endtask

  task automatic wait_answer(logic [1:0] tag, output logic [31:0] value, output bit answered);
    int cycles;
    cycles = 0;
    answered = 1;
    while (!(rsp_valid && rsp_tag == tag)) begin
      @(posedge core_clk);
      #1;
      cycles++;
      if (cycles > 256) begin
        answered = 0;
        return;
      end
    end
    value = rsp_value;
    if (cycles > answer_cycles_max) answer_cycles_max = cycles;
    @(posedge core_clk);
  endtask

  function automatic int place_of(int lane);
    if (lane < 12) return lane;
    if (lane == 24) return 12;
    return -1;
  endfunction

  // One read, judged against the events between its sending and its answer
  task automatic check_read(int lane, int index, bit exact);
    logic [31:0] value;
    bit          answered;
    int          place, low, high, cycles_before;
    longint      clears_before;
    place = place_of(lane);
    cycles_before = int'(cycle);
    clears_before = clears_seen;
    low = (place >= 0 && index < LANE_COUNTERS) ? total[place][index] : 0;
    send_read(lane, index);
    wait_answer(req_tag, value, answered);
    if (!answered) begin
      fail($sformatf("no answer for lane %0d index %0d", lane, index));
      return;
    end
    if (place < 0 || !(index < LANE_COUNTERS || index == LANE_STATE)) begin
      if (value != 0) fail($sformatf("lane %0d index %0d off the side or unmapped reads %h", lane, index, value));
      return;
    end
    if (index == LANE_STATE) begin
      bit seen;
      seen = 0;
      for (int back = 0; back <= int'(cycle) - cycles_before + 8 && back < 512; back++)
        if (slot_ring[place][(cycle - back) % 512] == value[15:0]) seen = 1;
      if (value[31:16] != {state_high[place], 8'(place * 9 + 1) & 8'h7F} || !seen)
        fail($sformatf("STATE of lane %0d reads %h, slot not held in the read's time or fields wrong", lane, value));
      return;
    end
    if (clears_seen != clears_before) low = 0;
    high = total[place][index];
    if (exact && break_one && lane == 24 && index == LANE_FRAME_ERR) high = high + 1;
    if (exact ? (value != high || low != high) : (int'(value) < low || int'(value) > high))
      fail($sformatf("lane %0d counter %0d reads %0d, want %0d to %0d", lane, index, value, low, high));
  endtask

  task automatic clear_counters();
    @(negedge core_clk);
    clear = 1;
    @(negedge core_clk);
    clear = 0;
  endtask

  task automatic random_reads(int count);
    for (int r = 0; r < count; r++) begin
      int lane, index;
      lane  = $urandom_range(0, 99) < 80 ? lane_of($urandom_range(0, LANES - 1)) : $urandom_range(0, 25);
      index = $urandom_range(0, 99) < 85 ? $urandom_range(0, LANE_COUNTERS - 1)
            : ($urandom_range(0, 1) ? LANE_STATE : $urandom_range(9, 14));
      check_read(lane, index, 0);
      repeat ($urandom_range(0, 20)) @(posedge core_clk);
    end
  endtask

  // Quiet, then every counter of every lane exactly
  task automatic check_all_exact();
    event_pct = 0;
    repeat (3 * ROUND) @(posedge word_clk);
    for (int p = 0; p < LANES; p++)
      for (int c = 0; c < LANE_COUNTERS; c++) check_read(lane_of(p), c, 1);
  endtask

  initial begin
    int seed;
    logic [31:0] value;
    bit          answered;
    break_one = $test$plusargs("break");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int p = 0; p < LANES; p++) begin
      slot[p] = 16'($urandom);
      state_high[p] = {3'($urandom), 5'd0};
    end

    repeat (10) @(posedge word_clk);
    word_rst = 0;
    core_rst = 0;
    repeat (50) @(posedge core_clk);

    // Counters start at zero and count at the full rates, with reads in the middle
    check_all_exact();
    event_pct = 100;
    random_reads(200);
    check_all_exact();

    // A clear in a quiet spell: every counter reads zero
    clear_counters();
    for (int p = 0; p < LANES; p++)
      for (int c = 0; c < LANE_COUNTERS; c++) check_read(lane_of(p), c, 1);

    // Clears in full-rate traffic, each followed by reads, then exact counts
    event_pct = 100;
    for (int k = 0; k < 12; k++) begin
      repeat ($urandom_range(0, 3 * ROUND)) @(posedge word_clk);
      clear_counters();
      random_reads(10);
    end
    check_all_exact();

    // Clears closer together than a round
    event_pct = 60;
    for (int k = 0; k < 10; k++) begin
      clear_counters();
      repeat ($urandom_range(5, ROUND)) @(posedge core_clk);
    end
    random_reads(30);
    check_all_exact();

    // Two reads in a row: the first answer keeps its own tag
    event_pct = 0;
    begin
      logic [1:0] first_tag;
      send_read(3, LANE_HITS);
      first_tag = req_tag;
      send_read(24, LANE_FRAME_ERR);
      wait_answer(req_tag, value, answered);
      if (!answered || value != total[12][LANE_FRAME_ERR]) fail("second of two reads not answered with its own value");
    end

    // A reset of the word domain while a read is in flight loses that answer, and the
    // counters start again from zero
    event_pct = 100;
    fork
      begin
        send_read(24, LANE_HITS);
        wait_answer(req_tag, value, answered);
        if (answered) $display("note: the read before the reset was answered before the reset reached it");
      end
      begin
        repeat (6) @(posedge word_clk);
        @(negedge word_clk) word_rst = 1;
        repeat (20) @(posedge word_clk);
        @(negedge word_clk) word_rst = 0;
      end
    join
    random_reads(50);
    check_all_exact();

    // A reset of core80 alone clears the lane counters as well
    event_pct = 100;
    repeat (200) @(posedge word_clk);
    @(negedge core_clk) core_rst = 1;
    repeat (20) @(posedge core_clk);
    @(negedge core_clk) core_rst = 0;
    repeat (20) @(posedge core_clk);
    random_reads(50);
    check_all_exact();

    if (errors == 0)
      $display("PASS tb_stat_store: %0d lanes, round %0d cycles, %0d clears seen, answers within %0d core cycles",
               LANES, ROUND, clears_seen, answer_cycles_max);
    else $fatal(1, "FAIL tb_stat_store: %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $fatal(1, "FAIL tb_stat_store: time-out");
  end
endmodule
