// Frame packer and one transmitter: framing, CRC, start instant and the delayed flag
`timescale 1ps / 1ps
module tb_primitive_tx;
  import daq_pkg::*;

  localparam realtime EDGE_HALF = 3125.0;
  localparam realtime SYMBOL    = 31250.0;

  // Clocks from one PLL: word80 divides edge160 as CLKDIVF does, and sys40 rises with
  // word80 (+parity=0) or half a word80 cycle later (+parity=1). The divider starts at
  // an arbitrary point against sys40, so the hardware can show either.
  logic       edge160 = 1'b0;
  logic [1:0] edge_count = '0;
  logic [1:0] edge_shifted;
  logic       word80, sys40;
  int         parity;

  initial if (!$value$plusargs("parity=%d", parity)) parity = 0;

  always #(EDGE_HALF) edge160 = !edge160;
  always @(posedge edge160) edge_count <= edge_count + 1'b1;

  assign edge_shifted = edge_count + 2'(1 - parity);
  assign word80       = edge_count[0];
  assign sys40        = edge_shifted[1];
  logic rst_sys40 = 1'b1, rst_word80 = 1'b1;

  // Free-running tick and its word80 copy
  tick_t free_ticks;
  always_ff @(posedge sys40) free_ticks <= rst_sys40 ? '0 : free_ticks + 1'b1;

  realtime tick_time [int];
  always @(posedge sys40) begin
    #1;
    tick_time[int'(free_ticks[15:0])] = $realtime - 1;
  end

  tick_t copy_free;
  /* verilator lint_off PINCONNECTEMPTY */
  time_bridge u_bridge (
    .src_clk(sys40), .src_rst(rst_sys40), .src_free(free_ticks), .src_offset('0), .src_first_slot('0),
    .src_valid(1'b1), .src_sync_wanted(1'b0), .src_epoch('0),
    .dst_clk(word80), .dst_rst(rst_word80), .dst_free(copy_free), .dst_offset(), .dst_first_slot(),
    .dst_valid(), .dst_sync_wanted(), .dst_epoch(), .dst_board(), .dst_update()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Closed slots straight into the packer, builder results one cycle later
  logic                 close_valid = 1'b0, result_valid = 1'b0;
  slot_t                close_slot;
  logic [MAX_LANES-1:0] close_late, close_dead;
  logic [15:0]          close_tick;
  logic [15:0]          result_count [REGIONS];
  logic [19:0]          result_tot [REGIONS];
  logic [15:0]          latency = 16'd40;

  logic [PRIM_PAIRS-1:0] word_valid;
  logic [63:0]           word_data;
  logic                  word_first;
  logic                  frame_ready, room;
  logic                  prim_pad;
  logic [31:0]           frames_sent, frames_delayed;
  logic                  sent_toggle, delayed_toggle;

  primitive_frame u_frame (
    .clk(sys40), .rst(rst_sys40), .latency,
    .close_valid, .close_slot, .close_late, .close_dead, .close_tick,
    .close_resync(1'b0), .close_gap(1'b0), .close_epoch(1'b0),
    .result_valid, .result_count, .result_tot, .result_saturated('0),
    .frame_ready, .word_valid, .word_first, .word_data, .pair_room({3'b000, room})
  );

  // Only pair 0 is here, so a frame for another pair would stall the packer
  primitive_tx u_tx (
    .sys40, .rst_sys40, .word_valid(word_valid[0]), .word_first, .word_data, .room,
    .word80, .edge160, .rst_word80, .free_ticks(copy_free[15:0]),
    .prim_pad, .sent_toggle, .delayed_toggle
  );

  primitive_counts u_counts (
    .clk(sys40), .rst(rst_sys40), .clear_counters(1'b0), .sent_toggle({3'b000, sent_toggle}),
    .delayed_toggle({3'b000, delayed_toggle}), .frames_sent, .frames_delayed);

  // Reference CRC
  function automatic logic [15:0] crc16(input logic [383:0] bytes);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int index = 0; index < 48; index++) begin
      logic [7:0] data;
      data = bytes[383 - 8 * index -: 8];
      for (int i = 7; i >= 0; i--) crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  // Line sampler: one bit per edge-clock phase, in the middle of the bit
  realtime bit_time [$];
  logic    line [$];

  initial begin
    #(EDGE_HALF / 2.0);
    forever begin
      line.push_back(prim_pad);
      bit_time.push_back($realtime - EDGE_HALF / 2.0);
      #(EDGE_HALF);
    end
  end

  int errors = 0;

  logic [9:0] decode_code = '0;
  logic       decode_rd = 1'b0;
  logic [7:0] decoded;
  logic       decoded_k, code_error, disparity_error, decoded_rd;

  dec8b10b u_decoder (
    .code(decode_code), .rd_in(decode_rd), .data(decoded), .is_k(decoded_k),
    .code_error, .disparity_error, .rd_out(decoded_rd)
  );

  task automatic decode_at(input int position, input logic rd, output logic [8:0] symbol, output logic bad,
                           output logic rd_next);
    for (int b = 0; b < 10; b++) decode_code[b] = line[position + b];
    decode_rd = rd;
    #1;
    symbol  = {decoded_k, decoded};
    bad     = code_error || disparity_error;
    rd_next = decoded_rd;
  endtask

  // First frame starting at or after a time, checked symbol by symbol. The delayed flag
  // (byte 47 bit 4) is returned, and compared only when it is known in advance.
  task automatic check_frame(input logic [383:0] expected, input bit flag_known, input realtime after,
                             output realtime start_time, output logic flag);
    int          start;
    logic [8:0]  symbol [51];
    logic        bad [51];
    logic        rd, rd_next;
    logic [15:0] crc;
    start = -1;
    rd = 1'b0;
    flag = 1'b0;
    for (int position = 0; position + 10 <= line.size() && start < 0; position++) begin
      if (bit_time[position] < after) continue;
      for (int try_rd = 0; try_rd < 2; try_rd++) begin
        decode_at(position, 1'(try_rd), symbol[0], bad[0], rd_next);
        if (!bad[0] && symbol[0] == {1'b1, K27_7} && start < 0) begin
          start = position;
          rd    = rd_next;
        end
      end
    end
    if (start < 0) begin
      $display("ERROR: no frame start after %0t", after);
      errors++;
      start_time = -1.0;
      return;
    end
    start_time = bit_time[start];
    for (int index = 0; index < 51; index++) begin
      decode_at(start + 10 * (index + 1), rd, symbol[index], bad[index], rd_next);
      rd = rd_next;
    end
    flag = symbol[47][4];
    if (!flag_known) expected[4] = flag;
    crc = crc16(expected);
    for (int index = 0; index < 51; index++) begin
      logic [8:0] want;
      if (index < 48)       want = {1'b0, expected[383 - 8 * index -: 8]};
      else if (index == 48) want = {1'b0, crc[15:8]};
      else if (index == 49) want = {1'b0, crc[7:0]};
      else                  want = {1'b1, K29_7};
      if (bad[index] || symbol[index] !== want) begin
        $display("ERROR: symbol %0d is %h%s, expected %h", index + 1, symbol[index], bad[index] ? " (code error)" : "",
                 want);
        errors++;
      end
    end
  endtask

  // One closed slot for pair 0, with random sums and masks
  slot_t next_slot = 24'h000100;

  task automatic close(input logic [15:0] tick, output logic [383:0] expected);
    logic [287:0] regions;
    @(posedge sys40);
    close_valid <= 1'b1;
    close_slot  <= next_slot;
    close_late  <= MAX_LANES'($urandom);
    close_dead  <= MAX_LANES'($urandom);
    close_tick  <= tick;
    @(posedge sys40);
    close_valid  <= 1'b0;
    result_valid <= 1'b1;
    for (int region = 0; region < REGIONS; region++) begin
      result_count[region] <= 16'($urandom);
      result_tot[region]   <= 20'($urandom);
    end
    @(posedge sys40);
    result_valid <= 1'b0;
    for (int region = 0; region < REGIONS; region++)
      regions[287 - 36 * region -: 36] = {result_count[region], result_tot[region]};
    expected = {close_slot, regions, 6'd0, close_late, 6'd0, close_dead, 8'h00};
    next_slot = next_slot + 24'd4;
  endtask

  // Scheduled instant: the sys40 edge of the closing tick plus the latency, less the part of
  // the packer's pipeline that belongs to the receive side. The rest, 26 quarter ticks
  // from the due time to the first bit at the pin, was measured here at divider phase 0.
  localparam int TX_QUARTERS = 26;

  function automatic realtime scheduled(input logic [15:0] tick);
    return tick_time[int'(16'(tick + latency))] - 6250.0 * (u_frame.PIPELINE_QUARTERS - TX_QUARTERS);
  endfunction

  // Start instant. The pair knows the pin time of each symbol to a quarter tick, so an
  // on-time frame starts less than a symbol after a fixed offset from its scheduled
  // instant, and that offset moves only with the divider phase. The offset seen at each
  // phase of the 125 ns grid is kept, and a later start at that phase must carry the
  // delayed flag.
  localparam longint  GRID = 125000;

  realtime earliest = 1.0e9, latest = -1.0e9;
  realtime on_time_offset [longint];
  int      delayed_frames = 0, frames = 0;

  function automatic longint grid_phase(input realtime instant);
    return longint'(instant) % GRID;
  endfunction

  task automatic on_time(input int trial, input logic [15:0] tick);
    logic [383:0] expected;
    realtime      due_time, start_time, offset;
    logic         flag;
    close(tick, expected);
    repeat (110) @(posedge sys40);
    due_time = scheduled(tick);
    check_frame(expected, 1'b1, due_time - 4.0 * SYMBOL, start_time, flag);
    frames++;
    offset = start_time - due_time;
    if (offset < earliest) earliest = offset;
    if (offset > latest) latest = offset;
    if (flag) begin
      $display("ERROR: on-time frame %0d carries the delayed flag", trial);
      errors++;
    end
    if (on_time_offset.exists(grid_phase(due_time)) && on_time_offset[grid_phase(due_time)] != offset) begin
      $display("ERROR: frame %0d starts %0.3f ns after its scheduled instant, %0.3f ns at the same phase before",
               trial, offset / 1000.0, on_time_offset[grid_phase(due_time)] / 1000.0);
      errors++;
    end
    on_time_offset[grid_phase(due_time)] = offset;
    $display("frame %0d: first bit %0.3f ns after the scheduled instant", trial, offset / 1000.0);
  endtask

  // Two frames on the pair, the second scheduled a given number of ticks after the first
  task automatic pair_of_frames(input int apart);
    logic [383:0] first, second;
    logic [15:0]  tick;
    realtime      first_start, second_start, offset, due_time;
    logic         first_flag, second_flag, late;
    tick = free_ticks[15:0] + 16'd4;
    close(tick, first);
    while (int'($signed(16'(free_ticks[15:0] - tick))) < apart - 2) @(posedge sys40);
    close(16'(tick + apart), second);
    repeat (220) @(posedge sys40);
    check_frame(first, 1'b1, scheduled(tick) - 4.0 * SYMBOL, first_start, first_flag);
    check_frame(second, 1'b0, first_start + 51.5 * SYMBOL, second_start, second_flag);
    frames += 2;
    due_time = scheduled(16'(tick + apart));
    offset = second_start - due_time;
    late = offset > on_time_offset[grid_phase(due_time)];
    if (second_flag) delayed_frames++;
    $display("frames %0d ticks apart: second starts %0.3f ns after its scheduled instant, %0.1f symbols after the first%s",
             apart, offset / 1000.0, (second_start - first_start) / SYMBOL, second_flag ? ", delayed" : "");
    if (second_flag != late || offset < on_time_offset[grid_phase(due_time)]) begin
      $display("ERROR: second frame %s the delayed flag", second_flag ? "has" : "lacks");
      errors++;
    end
    if (late && second_start - first_start != 52.0 * SYMBOL) begin
      $display("ERROR: delayed frame does not follow the previous K29.7");
      errors++;
    end
    if (apart >= 64 && offset > 2.0 * SYMBOL + 1.0) begin
      $display("ERROR: frame starts more than two symbols after its scheduled instant");
      errors++;
    end
  endtask

  initial begin
    logic [383:0] expected;
    realtime      start_time;
    logic         flag;
    int           word80_shift;
    if (!$value$plusargs("shift=%d", word80_shift)) word80_shift = 0;

    repeat (40) @(posedge sys40);
    rst_sys40 = 1'b0;
    repeat (word80_shift) @(posedge word80);
    rst_word80 = 1'b0;
    repeat (200) @(posedge sys40);

    // Every phase of the tick against the symbol grid, several times
    for (int trial = 0; trial < 40; trial++) on_time(trial, free_ticks[15:0] + 16'(trial % 7));
    $display("on-time frames start %0.3f to %0.3f ns after their scheduled instants", earliest / 1000.0,
             latest / 1000.0);
    if (latest - earliest > SYMBOL - 6250.0) begin
      $display("ERROR: on-time starts spread over %0.3f ns, a symbol less a quarter tick is the most",
               (latest - earliest) / 1000.0);
      errors++;
    end

    // Frame spacing on one pair: 65 ticks is one frame, 64 leaves it 25 ns short
    for (int apart = 60; apart <= 66; apart++) pair_of_frames(apart);
    pair_of_frames(20);

    // A frame that reaches the pair after its scheduled instant
    latency = 16'd2;
    start_time = $realtime;
    close(free_ticks[15:0], expected);
    expected[4] = 1'b1;
    repeat (120) @(posedge sys40);
    check_frame(expected, 1'b1, start_time, start_time, flag);
    frames++;
    delayed_frames++;
    latency = 16'd40;

    repeat (10) @(posedge sys40);
    if (frames_sent != 32'(frames) || frames_delayed != 32'(delayed_frames)) begin
      $display("ERROR: %0d frames sent and %0d delayed, expected %0d and %0d", frames_sent, frames_delayed, frames,
               delayed_frames);
      errors++;
    end
    if (errors == 0) $display("PASS tb_primitive_tx");
    else             $display("FAIL tb_primitive_tx, %0d errors", errors);
    $finish;
  end
endmodule
