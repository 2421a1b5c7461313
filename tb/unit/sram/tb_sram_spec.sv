// SRAM controller with the NoBL model on board-delayed pins
`timescale 1ns / 1ps

module tb_sram_spec;

  // Pin delays: ODDRX1F clock to pin plus trace out, trace back (assumed figures)
  parameter realtime OUT_DELAY = 4.5;
  parameter realtime IN_DELAY  = 0.5;
  parameter int      WRITES    = 6000;

  int errors = 0;
  bit break_one = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) $display("FAIL tb_sram_spec: %s", text);
    if (break_one) $fatal(1, "FAIL tb_sram_spec: stopped at the first error");
  endtask

  // Clocks: sram100_rd lags sram100 by 247.5 degrees, core80 is unrelated
  logic sram_clk = 0, sram_rd_clk = 0, core_clk = 0;
  logic sram_rst = 1, core_rst = 1;
  always #5.0 sram_clk = !sram_clk;
  always @(sram_clk) sram_rd_clk <= #6.875 sram_clk;
  initial begin
    #3.1;
    forever #6.25 core_clk = !core_clk;
  end

  longint core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // Controller
  logic             wr_valid = 0, wr_ready;
  logic [20:0]      wr_addr = '0;
  logic [35:0]      wr_data = '0;
  logic [31:0]      retired_count;
  logic [3:0]       rd_valid = '0, rd_ready;
  logic [3:0][20:0] rd_addr = '0;
  logic [3:0]       rsp_valid;
  logic [3:0][35:0] rsp_data;
  logic [31:0]      words_written, words_read, busy_cycles, cycles;

  wire        fpga_clk, fpga_cen_n, fpga_ce_n, fpga_we_n, fpga_adv_ld, fpga_oe_n, fpga_bw_n, fpga_zz, fpga_mode;
  wire [20:0] fpga_a;
  wire [35:0] fpga_dq;

  sram_ctrl dut (.clear_counters(1'b0), 
    .core_clk, .core_rst, .sram_clk, .sram_rst, .sram_rd_clk,
    .wr_valid, .wr_ready, .wr_addr, .wr_data, .retired_count,
    .rd_valid, .rd_ready, .rd_addr, .rsp_valid, .rsp_data,
    .words_written, .words_read, .busy_cycles, .cycles,
    .sram_clk_out(fpga_clk), .sram_a(fpga_a), .sram_dq(fpga_dq), .sram_cen_n(fpga_cen_n),
    .sram_ce_n(fpga_ce_n), .sram_we_n(fpga_we_n), .sram_adv_ld(fpga_adv_ld), .sram_oe_n(fpga_oe_n),
    .sram_bw_n(fpga_bw_n), .sram_zz(fpga_zz), .sram_mode(fpga_mode)
  );

  // Board, with transport delays so that the 5 ns clock pulses pass
  logic        board_clk = 0, board_cen_n = 1, board_ce_n = 1, board_we_n = 1, board_adv_ld = 0;
  logic        board_oe_n = 0, board_bw_n = 0, board_zz = 0, board_mode = 0;
  logic [20:0] board_a = '0;
  wire  [35:0] board_dq;

  always @(fpga_clk)    board_clk    <= #(OUT_DELAY) fpga_clk;
  always @(fpga_a)      board_a      <= #(OUT_DELAY) fpga_a;
  always @(fpga_cen_n)  board_cen_n  <= #(OUT_DELAY) fpga_cen_n;
  always @(fpga_ce_n)   board_ce_n   <= #(OUT_DELAY) fpga_ce_n;
  always @(fpga_we_n)   board_we_n   <= #(OUT_DELAY) fpga_we_n;
  always @(fpga_adv_ld) board_adv_ld <= #(OUT_DELAY) fpga_adv_ld;
  always @(fpga_oe_n)   board_oe_n   <= #(OUT_DELAY) fpga_oe_n;
  always @(fpga_bw_n)   board_bw_n   <= #(OUT_DELAY) fpga_bw_n;
  always @(fpga_zz)     board_zz     <= #(OUT_DELAY) fpga_zz;
  always @(fpga_mode)   board_mode   <= #(OUT_DELAY) fpga_mode;

  // The data lines carry each side's own drive to the other side with that
  // side's delay. A side's drive is what its net shows while the far side's
  // delayed copy is released.
  wire  [35:0] fpga_drive, sram_drive;
  logic [35:0] toward_sram = 'z, toward_fpga = 'z;
  for (genvar i = 0; i < 36; i++) begin : line
    assign fpga_drive[i] = (toward_fpga[i] === 1'bz) ? fpga_dq[i] : 1'bz;
    assign sram_drive[i] = (toward_sram[i] === 1'bz) ? board_dq[i] : 1'bz;
  end
  always @(fpga_drive) toward_sram <= #(OUT_DELAY) fpga_drive;
  always @(sram_drive) toward_fpga <= #(IN_DELAY) sram_drive;
  assign board_dq = toward_sram;
  assign fpga_dq  = toward_fpga;

  sram_nobl u_sram (
    .clk(board_clk), .a(board_a), .dq(board_dq), .cen_n(board_cen_n), .ce_n(board_ce_n), .we_n(board_we_n),
    .adv_ld(board_adv_ld), .oe_n(board_oe_n), .bw_n(board_bw_n), .zz(board_zz), .mode(board_mode)
  );

  // Bus accesses seen at the SRAM
  int unsigned bus_accesses = 0, bus_writes = 0, bus_reads = 0;
  int unsigned deep_accesses = 0, deep_writes = 0;
  bit          write_backlog_deep = 0;

  always @(posedge board_clk) begin
    if (board_ce_n === 1'b0) begin
      bus_accesses++;
      if (board_we_n === 1'b0) bus_writes++;
      else bus_reads++;
      if (write_backlog_deep) begin
        deep_accesses++;
        if (board_we_n === 1'b0) deep_writes++;
      end
    end
  end

  // Written words, in the order the controller took them
  logic [20:0] written_address [$];
  logic [35:0] written_data [$];
  int          writes_taken = 0;
  int          write_percent = 0;
  bit   [35:0] shadow [2**21];

  function automatic logic [20:0] sample_address(input int index);
    // Single-bit and single-zero addresses first, then a stride over the range
    if (index < 21) return 21'd1 << index;
    if (index < 42) return ~(21'd1 << (index - 21));
    if (index == 42) return '0;
    return 21'((longint'(index) * 524287 + 40961) % (1 << 21));
  endfunction

  function automatic logic [35:0] sample_data(input int index);
    if (index < 36) return 36'd1 << index;
    return {$urandom, $urandom} & 36'hF_FFFF_FFFF;
  endfunction

  int          write_limit = 0;

  always @(posedge core_clk) begin
    if (wr_valid && wr_ready) begin
      written_address.push_back(wr_addr);
      written_data.push_back(wr_data);
      writes_taken++;
    end
  end

  // Writer offers the next sample word and holds it until taken
  int offered_index = -1;
  always @(negedge core_clk) begin
    if (offered_index >= 0 && offered_index < writes_taken) begin
      wr_valid = 0;
      offered_index = -1;
    end
    if (offered_index < 0 && writes_taken < write_limit && ($urandom % 100) < write_percent) begin
      offered_index = writes_taken;
      wr_addr  = sample_address(offered_index);
      wr_data  = sample_data(offered_index);
      wr_valid = 1;
    end
  end

  // Readers
  int          read_percent [4] = '{0, 0, 0, 0};
  int          read_limit = 8;
  int          outstanding [4] = '{0, 0, 0, 0};
  int          outstanding_max = 0;
  logic [35:0] expected [4][64];
  logic [20:0] expected_address [4][64];
  int          head [4] = '{0, 0, 0, 0};
  bit          read_offered [4];
  int          responses = 0, reads_taken = 0;
  int          readback_next = 0, readback_end = 0;
  bit          readback_mode = 0;
  bit          expect_nothing [4] = '{0, 0, 0, 0};
  bit          first_compare_done = 0;

  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rd_valid[p] && rd_ready[p]) begin
        expected_address[p][(head[p] + outstanding[p]) % 64] = rd_addr[p];
        expected[p][(head[p] + outstanding[p]) % 64] = shadow[rd_addr[p]];
        outstanding[p]++;
        reads_taken++;
        if (outstanding[p] > outstanding_max) outstanding_max = outstanding[p];
        read_offered[p] = 0;
      end
      if (rsp_valid[p]) begin
        responses++;
        if (expect_nothing[p] || outstanding[p] == 0) begin
          fail($sformatf("port %0d: response %09h with no request outstanding", p, rsp_data[p]));
        end else begin
          logic [35:0] want;
          logic [20:0] address;
          want    = expected[p][head[p]];
          address = expected_address[p][head[p]];
          head[p] = (head[p] + 1) % 64;
          outstanding[p]--;
          if (break_one && !first_compare_done) want ^= 36'h1;
          first_compare_done = 1;
          if (rsp_data[p] !== want)
            fail($sformatf("port %0d: read of %06h returned %09h, expected %09h", p, address, rsp_data[p], want));
        end
      end
    end
  end

  bit preload_only = 1;
  localparam int PRELOAD_BASE = 21'h0F_0000;

  // Picks an address whose write the controller reports retired
  function automatic logic [20:0] retired_address();
    int count;
    count = int'(retired_count) < written_address.size() ? int'(retired_count) : written_address.size();
    if (count == 0 || preload_only) return 21'(PRELOAD_BASE + $urandom % 256);
    return written_address[$urandom % count];
  endfunction

  always @(negedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!read_offered[p]) rd_valid[p] = 0;
      if (!read_offered[p] && outstanding[p] < read_limit) begin
        if (readback_mode && readback_next < readback_end && (readback_next % 4) == p) begin
          rd_addr[p] = written_address[readback_next];
          rd_valid[p] = 1;
          read_offered[p] = 1;
          readback_next++;
        end else if (!readback_mode && ($urandom % 100) < read_percent[p]) begin
          rd_addr[p] = retired_address();
          rd_valid[p] = 1;
          read_offered[p] = 1;
        end
      end
    end
  end

  // Shadow follows the writes the controller has taken
  always @(posedge core_clk)
    if (wr_valid && wr_ready) shadow[wr_addr] = wr_data;

  // Retired count never runs ahead of the model
  int unsigned model_base = 0;
  logic [31:0] retired_before = 0;
  bit          in_reset_window = 0;

  always @(posedge core_clk) begin
    if (!core_rst && !in_reset_window) begin
      if (retired_count > u_sram.writes - model_base)
        fail($sformatf("retired_count %0d ahead of the %0d writes stored", retired_count, u_sram.writes - model_base));
      if (retired_count < retired_before)
        fail($sformatf("retired_count fell from %0d to %0d", retired_before, retired_count));
      retired_before = retired_count;
    end
  end

  // Waits until every read is answered and the count matches the model
  task automatic settle(input string name);
    longint limit;
    limit = core_cycle + 20000;
    while (core_cycle < limit) begin
      @(posedge core_clk);
      if (outstanding[0] + outstanding[1] + outstanding[2] + outstanding[3] == 0 && !wr_valid && rd_valid == 0
          && retired_count == u_sram.writes - model_base) break;
    end
    repeat (100) @(posedge core_clk);
    if (core_cycle >= limit)
      fail($sformatf("%s: not settled, %0d reads outstanding, retired_count %0d, model stored %0d", name,
                     outstanding[0] + outstanding[1] + outstanding[2] + outstanding[3], retired_count,
                     u_sram.writes - model_base));
  endtask

  // Counters against what the pins showed
  task automatic check_counters(input string name, input int unsigned accesses_base, input int unsigned reads_base,
                                input int unsigned writes_base);
    if (words_written != retired_count)
      fail($sformatf("%s: words_written %0d, retired_count %0d", name, words_written, retired_count));
    if (words_written != bus_writes - writes_base)
      fail($sformatf("%s: words_written %0d, %0d writes on the bus", name, words_written, bus_writes - writes_base));
    if (words_read != bus_reads - reads_base)
      fail($sformatf("%s: words_read %0d, %0d reads on the bus", name, words_read, bus_reads - reads_base));
    if (busy_cycles != bus_accesses - accesses_base)
      fail($sformatf("%s: busy_cycles %0d, %0d accesses on the bus", name, busy_cycles, bus_accesses - accesses_base));
    if (retired_count != u_sram.writes - model_base)
      fail($sformatf("%s: retired_count %0d, model stored %0d", name, retired_count, u_sram.writes - model_base));
  endtask

  initial begin
    realtime     start_time;
    logic [31:0] cycles_start, busy_start;
    real         efficiency;

    if ($test$plusargs("break")) break_one = 1;

    // Words the readers may use before the first write retires
    for (int i = 0; i < 256; i++) begin
      u_sram.poke(21'(PRELOAD_BASE + i), {4'hA, 32'(i * 7919)});
      shadow[PRELOAD_BASE + i] = {4'hA, 32'(i * 7919)};
    end

    repeat (8) @(posedge core_clk);
    sram_rst = 0;
    core_rst = 0;
    repeat (40) @(posedge core_clk);

    // Writes across the address range while four readers run
    write_percent = 70;
    write_limit   = WRITES;
    read_percent  = '{25, 25, 25, 25};
    repeat (200) @(posedge core_clk);
    preload_only = 0;
    while (writes_taken < WRITES) @(posedge core_clk);
    write_percent = 0;
    read_percent  = '{0, 0, 0, 0};
    settle("fill");
    check_counters("fill", 0, 0, 0);

    // Read back every word written, spread over the ports
    readback_end  = writes_taken;
    readback_next = 0;
    readback_mode = 1;
    while (readback_next < readback_end) @(posedge core_clk);
    readback_mode = 0;
    settle("read back");
    check_counters("read back", 0, 0, 0);
    foreach (written_address[i])
      if (u_sram.peek(written_address[i]) !== shadow[written_address[i]]) begin
        fail($sformatf("SRAM word %06h holds %09h, expected %09h", written_address[i],
                       u_sram.peek(written_address[i]), shadow[written_address[i]]));
        break;
      end

    // Saturated mixed load. Writes come at the full core80 rate, and the
    // store must still take about 70 M of them a second against four
    // saturating readers.
    cycles_start  = cycles;
    busy_start    = busy_cycles;
    write_limit   = writes_taken + 6000;
    write_percent = 100;
    read_percent  = '{100, 100, 100, 100};
    begin
      int     writes_start, reads_start;
      longint cycle_start;
      real    write_rate, read_rate;
      writes_start = writes_taken;
      reads_start  = reads_taken;
      cycle_start  = core_cycle;
      while (writes_taken < write_limit) begin
        @(posedge core_clk);
        write_backlog_deep = (writes_taken - int'(retired_count)) >= 200;
      end
      write_backlog_deep = 0;
      write_rate = 80.0 * real'(writes_taken - writes_start) / real'(core_cycle - cycle_start);
      read_rate  = 80.0 * real'(reads_taken - reads_start) / real'(core_cycle - cycle_start);
      efficiency = real'(busy_cycles - busy_start) / real'(cycles - cycles_start);
      write_percent = 0;
      read_percent  = '{0, 0, 0, 0};
      settle("saturated");
      check_counters("saturated", 0, 0, 0);
      $display("saturated load: writes %.1f M/s, reads %.1f M/s, bus efficiency %.3f over %0d cycles",
               write_rate, read_rate, efficiency, cycles - cycles_start);
      $display("saturated load: %0d of %0d accesses were writes while 200 or more writes waited",
               deep_writes, deep_accesses);
      if (efficiency < 0.70) fail($sformatf("bus efficiency %.3f under a saturated mixed load", efficiency));
      if (write_rate < 70.0) fail($sformatf("writes taken at %.1f M/s against saturating reads", write_rate));
      if (read_rate < 5.0) fail($sformatf("reads starved at %.1f M/s", read_rate));
    end

    // Cycle counter against time
    begin
      logic [31:0] cycles_then;
      realtime     then;
      cycles_then = cycles;
      then        = $realtime;
      repeat (1000) @(posedge core_clk);
      if ((cycles - cycles_then) < ($realtime - then) / 10.0 - 4 || (cycles - cycles_then) > ($realtime - then) / 10.0 + 4)
        fail($sformatf("cycles advanced %0d in %.1f ns", cycles - cycles_then, $realtime - then));
    end

    reset_test();

    if (u_sram.timing_violations != 0 || u_sram.contentions != 0 || u_sram.unknown_inputs != 0
        || u_sram.burst_commands != 0 || u_sram.unwritten_reads != 0) begin
      fail("the SRAM model reported errors");
      u_sram.report();
    end
    if (outstanding_max > read_limit) fail($sformatf("%0d reads outstanding on one port", outstanding_max));
    $display("%0d writes, %0d reads answered, %0d accesses on the bus", writes_taken, responses, bus_accesses);

    if (errors == 0) $display("PASS tb_sram_spec: OUT_DELAY %.2f ns", OUT_DELAY);
    else $display("FAIL tb_sram_spec: %0d errors", errors);
    $finish;
  end

  // sram100 alone in reset in mid-traffic, then an access in its first cycle back
  task automatic reset_test();
    longint      assert_cycle, release_cycle, take_cycle;
    int          handshakes_in_reset, pin_faults, first_write;
    int unsigned model_at_release;
    logic [31:0] retired_at_assert;
    logic [20:0] probe_address, known_address;
    logic [35:0] probe_data;

    write_limit   = writes_taken + 100000;
    write_percent = 50;
    read_percent  = '{60, 60, 60, 60};
    repeat (300) @(posedge core_clk);

    // Assert in mid-traffic, with requests left waiting at the ports
    @(negedge sram_clk);
    sram_rst = 1;
    in_reset_window = 1;
    retired_at_assert = retired_count;
    assert_cycle = core_cycle;
    handshakes_in_reset = 0;
    pin_faults = 0;
    fork
      begin
        repeat (4) @(posedge core_clk);
        for (int p = 0; p < 4; p++) expect_nothing[p] = 1;
        while (sram_rst) begin
          @(posedge core_clk);
          if ((wr_valid && wr_ready) || (rd_valid & rd_ready) != 0) handshakes_in_reset++;
        end
      end
      begin
        repeat (3) @(posedge sram_clk);
        while (sram_rst) begin
          @(posedge board_clk);
          #1;
          if (board_ce_n !== 1'b1 || fpga_drive !== {36{1'bz}}) pin_faults++;
        end
      end
      begin
        repeat (10) @(posedge sram_clk);
        write_percent = 0;
        read_percent  = '{0, 0, 0, 0};
        repeat (20) @(posedge sram_clk);
        @(negedge sram_clk);
        sram_rst = 0;
      end
    join
    release_cycle    = core_cycle;
    model_at_release = u_sram.writes;
    if (handshakes_in_reset != 0) fail($sformatf("%0d transfers taken while sram100 was in reset", handshakes_in_reset));
    if (pin_faults != 0) fail($sformatf("%0d SRAM cycles with the chip enabled or the bus driven in reset", pin_faults));

    // Reads taken before the reset are lost with it
    for (int p = 0; p < 4; p++) begin
      outstanding[p] = 0;
      expect_nothing[p] = 0;
    end

    // Offers left waiting are taken as soon as the ports open
    first_write = writes_taken;
    take_cycle = -1;
    while (core_cycle < release_cycle + 200) begin
      @(posedge core_clk);
      if (take_cycle < 0 && ((wr_valid && wr_ready) || (rd_valid & rd_ready) != 0)) take_cycle = core_cycle;
      if (!wr_valid && rd_valid == 0) break;
    end
    if (take_cycle < 0) fail("no transfer within 200 core cycles of the sram100 release");
    else $display("reset: ports open %0d core cycles after the release", take_cycle - release_cycle);

    // The count may restart from zero or run on, but never counts a lost write
    repeat (200) @(posedge core_clk);
    if (retired_count < retired_at_assert) model_base = model_at_release;
    retired_before  = retired_count;
    in_reset_window = 0;

    // A new write, then reads of it and of an old word on two ports
    probe_address = 21'h1A_5A5A;
    probe_data    = 36'hC_3C3C_3C3C;
    known_address = written_address[0];
    @(negedge core_clk);
    wr_addr  = probe_address;
    wr_data  = probe_data;
    wr_valid = 1;
    offered_index = writes_taken;
    write_limit = writes_taken + 1;
    while (u_sram.peek(probe_address) !== probe_data || retired_count != u_sram.writes - model_base) begin
      @(posedge core_clk);
      if (core_cycle > release_cycle + 3000) break;
    end
    @(negedge core_clk);
    read_offered[2] = 1;
    rd_addr[2]  = probe_address;
    rd_valid[2] = 1;
    read_offered[3] = 1;
    rd_addr[3]  = known_address;
    rd_valid[3] = 1;
    settle("after reset");
    if (u_sram.peek(probe_address) !== probe_data) fail("the write after the reset did not reach the SRAM");
    if (first_write < written_address.size()
        && u_sram.peek(written_address[first_write]) !== written_data[first_write])
      fail($sformatf("the write waiting through the reset (%06h) did not reach the SRAM", written_address[first_write]));
    $display("reset: retired_count %0d before, %0d after (%s)", retired_at_assert, retired_count,
             model_base != 0 ? "restarted" : "ran on");
  endtask

  initial begin
    #20ms;
    $display("FAIL tb_sram_spec: time-out");
    $finish;
  end

endmodule
