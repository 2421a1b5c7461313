// Debug bench for sram_ctrl with the NoBL model and board delays
`timescale 1ns / 1ps

module tb_sram_ctrl;
  // Board and I/O delays in ns (assumed figures, overridden per corner)
  parameter real T_ODDR     = 4.0;    // sram100 edge to pad through ODDRX1F
  parameter real T_ENABLE   = 5.0;    // sram100_rd edge to pad enable from a fabric register
  parameter real T_TRACE    = 0.5;    // one way
  parameter real RD_PHASE   = 6.875;  // sram100_rd lag, 247.5 degrees
  parameter int  LIMIT      = 12;     // reads outstanding per port
  parameter int  SEED       = 7;

  localparam logic [20:0] WRITE_BASE = 21'h0A_0000;

  // Clocks
  logic core_clk = 1'b0, sram_clk = 1'b0, sram_rd_clk = 1'b0;
  always #6.25 core_clk = !core_clk;
  always #5.0  sram_clk = !sram_clk;
  initial begin
    #(RD_PHASE);
    forever #5.0 sram_rd_clk = !sram_rd_clk;
  end

  // Resets rise after time 0 so that the asynchronous reset edge is seen
  logic core_rst = 1'b0, sram_rst = 1'b0;
  initial #1 {core_rst, sram_rst} = 2'b11;

  // DUT
  logic             wr_valid, wr_ready;
  logic [20:0]      wr_addr;
  logic [35:0]      wr_data;
  logic [31:0]      retired_count;
  logic [3:0]       rd_valid, rd_ready, rsp_valid;
  logic [3:0][20:0] rd_addr;
  logic [3:0][35:0] rsp_data;
  logic [31:0]      words_written, words_read, busy_cycles, cycles;

  logic        pin_clk, pin_cen_n, pin_ce_n, pin_we_n, pin_adv_ld, pin_oe_n, pin_bw_n, pin_zz, pin_mode;
  logic [20:0] pin_a;
  wire  [35:0] fpga_dq, sram_dq;

  sram_ctrl dut (.clear_counters(1'b0), 
    .core_clk, .core_rst, .sram_clk, .sram_rst, .sram_rd_clk,
    .wr_valid, .wr_ready, .wr_addr, .wr_data, .retired_count,
    .rd_valid, .rd_ready, .rd_addr, .rsp_valid, .rsp_data,
    .words_written, .words_read, .busy_cycles, .cycles,
    .sram_clk_out(pin_clk), .sram_a(pin_a), .sram_dq(fpga_dq),
    .sram_cen_n(pin_cen_n), .sram_ce_n(pin_ce_n), .sram_we_n(pin_we_n), .sram_adv_ld(pin_adv_ld),
    .sram_oe_n(pin_oe_n), .sram_bw_n(pin_bw_n), .sram_zz(pin_zz), .sram_mode(pin_mode)
  );

  // Board, with transport delays so that no clock pulse is swallowed
  logic        board_clk, board_ce_n, board_we_n;
  logic [20:0] board_a;
  logic [35:0] fpga_drive, sram_drive;

  always @(pin_clk)  board_clk  <= #(T_ODDR + T_TRACE) pin_clk;
  always @(pin_a)    board_a    <= #(T_ODDR + T_TRACE) pin_a;
  always @(pin_ce_n) board_ce_n <= #(T_ODDR + T_TRACE) pin_ce_n;
  always @(pin_we_n) board_we_n <= #(T_ODDR + T_TRACE) pin_we_n;

  // Write data leaves through ODDRX1F, its enable from a fabric register,
  // both on sram100_rd
  for (genvar i = 0; i < 36; i++) begin : g_wire
    logic data_late, enable_late;
    wire  sram_bit = (u_sram.out_enable && !u_sram.oe_n) ? u_sram.out_data[i] : 1'bz;
    always @(dut.u_phy.g_data[i].data_out) data_late   <= #(T_ODDR + T_TRACE) dut.u_phy.g_data[i].data_out;
    always @(dut.u_phy.drive)              enable_late <= #(T_ENABLE + T_TRACE) dut.u_phy.drive;
    always @(data_late or enable_late) fpga_drive[i] = enable_late ? data_late : 1'bz;
    always @(sram_bit) sram_drive[i] <= #(T_TRACE) sram_bit;
  end

  assign sram_dq = fpga_drive;
  assign fpga_dq = sram_drive;

  sram_nobl u_sram (
    .clk(board_clk), .a(board_a), .dq(sram_dq), .cen_n(pin_cen_n), .ce_n(board_ce_n),
    .we_n(board_we_n), .adv_ld(pin_adv_ld), .oe_n(pin_oe_n), .bw_n(pin_bw_n), .zz(pin_zz), .mode(pin_mode)
  );

  // Shadow of what the writer sent
  logic [35:0] shadow [65536];
  int          write_index;
  int          errors;
  int          checked;
  int          write_percent, read_percent;
  bit          readers_on;

  // Writer
  always @(posedge core_clk) begin
    if (core_rst) begin
      wr_valid    <= 1'b0;
      write_index <= 0;
    end else begin
      if (wr_valid && wr_ready) begin
        shadow[write_index[15:0]] = wr_data;
        write_index <= write_index + 1;
      end
      if (!wr_valid || wr_ready) begin
        if ($urandom_range(99) < write_percent && write_index + (wr_valid ? 1 : 0) < 65000) begin
          wr_valid <= 1'b1;
          wr_addr  <= WRITE_BASE + 21'(write_index + (wr_valid ? 1 : 0));
          wr_data  <= {$urandom, $urandom} & 36'hF_FFFF_FFFF;
        end else begin
          wr_valid <= 1'b0;
        end
      end
    end
  end

  // Retired count never runs ahead of the array
  logic [31:0] last_retired;
  bit          expect_restart = 1'b0;
  always @(posedge core_clk) begin
    if (core_rst) last_retired <= 0;
    else begin
      if (retired_count != last_retired) begin
        if (retired_count < last_retired && expect_restart) begin
          // count restarted
        end else if (retired_count < last_retired || retired_count > write_index) begin
          errors++;
          $display("%t ERROR retired count %0d after %0d, %0d writes accepted", $realtime, retired_count, last_retired, write_index);
        end else if (!u_sram.written(WRITE_BASE + 21'(retired_count - 1))) begin
          errors++;
          $display("%t ERROR retired word %0d not yet in the SRAM", $realtime, retired_count - 1);
        end
      end
      last_retired <= retired_count;
    end
  end

  // Readers, each with its own expectation ring
  int          outstanding [4];
  logic [15:0] expected_index [4][32];
  int          head [4], tail [4];
  int          max_latency;
  realtime     issued_at [4][32];
  int          responses;

  for (genvar p = 0; p < 4; p++) begin : g_reader
    always @(posedge core_clk) begin
      int index;
      if (core_rst) begin
        rd_valid[p]    <= 1'b0;
        outstanding[p] = 0;
        head[p]        = 0;
        tail[p]        = 0;
      end else begin
        if (rsp_valid[p]) begin
          if (outstanding[p] == 0) begin
            errors++;
            $display("%t ERROR port %0d response without a request", $realtime, p);
          end else begin
            index = expected_index[p][tail[p]];
            if (rsp_data[p] !== shadow[index]) begin
              errors++;
              if (errors < 20)
                $display("%t ERROR port %0d word %0d read %h expected %h", $realtime, p, index, rsp_data[p], shadow[index]);
            end
            if (int'(($realtime - issued_at[p][tail[p]]) / 12.5) > max_latency)
              max_latency = int'(($realtime - issued_at[p][tail[p]]) / 12.5);
            checked++;
            tail[p]        = (tail[p] + 1) % 32;
            outstanding[p] = outstanding[p] - 1;
          end
        end
        if (rd_valid[p] && rd_ready[p]) begin
          expected_index[p][head[p]] = 16'(rd_addr[p] - WRITE_BASE);
          issued_at[p][head[p]]      = $realtime;
          head[p]        = (head[p] + 1) % 32;
          outstanding[p] = outstanding[p] + 1;
        end
        if (!rd_valid[p] || rd_ready[p]) begin
          if (readers_on && retired_count > 0 && outstanding[p] < LIMIT
              && $urandom_range(999) < read_percent) begin
            // Mostly recent words, sometimes any retired word
            if ($urandom_range(3) == 0) index = $urandom_range(retired_count - 1);
            else index = retired_count - 1 - $urandom_range(retired_count > 32 ? 31 : retired_count - 1);
            rd_valid[p] <= 1'b1;
            rd_addr[p]  <= WRITE_BASE + 21'(index);
          end else begin
            rd_valid[p] <= 1'b0;
          end
        end
      end
    end
  end

  // Ports must refuse while either domain is in reset. Checked between
  // edges, because ready falls at once when a reset is asserted.
  always @(negedge core_clk) begin
    if ((core_rst || sram_rst || dut.engine_rst) && (wr_ready || rd_ready != 0) && $realtime > 100) begin
      errors++;
      $display("%t ERROR a port is ready during reset", $realtime);
    end
  end

  // Bus use
  int turnarounds, write_cycles, read_cycles;
  always @(posedge sram_clk) begin
    if (dut.turnaround) turnarounds++;
    if (dut.issue_write) write_cycles++;
    if (dut.issue_read) read_cycles++;
  end

  task automatic wait_core(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic drain;
    readers_on    = 1'b0;
    write_percent = 0;
    wait_core(200);
  endtask

  task automatic measure(input string name, input int core_cycles);
    logic [31:0] busy0, cycles0, written0, read0;
    int          turn0, max_level;
    busy0    = busy_cycles;
    cycles0  = cycles;
    written0 = words_written;
    read0    = words_read;
    turn0    = turnarounds;
    max_level = 0;
    repeat (core_cycles) begin
      @(posedge core_clk);
      if (dut.write_level > max_level) max_level = dut.write_level;
    end
    $display("RESULT %-22s cycles %6d  writes %6d  reads %6d  busy %6d  turnarounds %5d  efficiency %5.1f %%  write FIFO peak %0d",
             name, cycles - cycles0, words_written - written0, words_read - read0, busy_cycles - busy0,
             turnarounds - turn0, 100.0 * (busy_cycles - busy0) / (cycles - cycles0), max_level);
  endtask

  task automatic release_resets;
    sram_rst = 1'b0;
    core_rst = 1'b0;
  endtask

  int seed_value = SEED;

  initial begin
    void'($urandom(seed_value));
    errors        = 0;
    checked       = 0;
    max_latency   = 0;
    readers_on    = 1'b0;
    write_percent = 0;
    read_percent  = 0;
    wr_valid      = 1'b0;
    rd_valid      = '0;

    #200;
    release_resets;
    wait_core(20);

    // Random mixed traffic
    write_percent = 50;
    read_percent  = 150;
    readers_on    = 1'b1;
    wait_core(4000);
    measure("random", 4000);

    // Saturated bus, every source always offering
    write_percent = 100;
    read_percent  = 1000;
    wait_core(500);
    measure("saturated", 8000);

    // Saturated bus with writes below the urgent level
    write_percent = 70;
    read_percent  = 1000;
    wait_core(500);
    measure("saturated, writes 56 M/s", 8000);

    // Sustained load of 40 M writes and about 9.2 M reads a second
    write_percent = 50;
    read_percent  = 29;
    wait_core(500);
    measure("sustained", 8000);

    // Writes alone, then reads alone
    readers_on    = 1'b0;
    write_percent = 100;
    wait_core(500);
    measure("writes only", 2000);
    write_percent = 0;
    readers_on    = 1'b1;
    read_percent  = 1000;
    wait_core(300);
    measure("reads only", 2000);
    drain;
    $display("phase traffic: %0d reads checked, %0d errors, longest read %0d core cycles", checked, errors, max_latency);

    // sram100 reset alone in mid-traffic, with the sources held on through it
    write_percent = 60;
    read_percent  = 300;
    readers_on    = 1'b1;
    wait_core(1000);
    @(posedge sram_clk);
    sram_rst = 1'b1;
    core_rst = 1'b1;   // the reset of sram100 extends to core80
    repeat (20) @(posedge sram_clk);
    sram_rst = 1'b0;
    @(posedge core_clk);
    core_rst = 1'b0;
    wait_core(3000);
    drain;
    $display("phase sram100 reset: %0d reads checked, %0d errors", checked, errors);

    // core80 reset alone in mid-traffic
    write_percent = 60;
    read_percent  = 300;
    readers_on    = 1'b1;
    wait_core(1000);
    @(posedge core_clk);
    core_rst = 1'b1;
    wait_core(10);
    core_rst = 1'b0;
    wait_core(3000);
    drain;
    $display("phase core80 reset: %0d reads checked, %0d errors", checked, errors);

    // sram100 reset with core80 held running, to see the ports refuse
    write_percent = 60;
    readers_on    = 1'b0;
    wait_core(200);
    // The count starts again from zero here, as it would with core80 reset
    expect_restart = 1'b1;
    @(posedge sram_clk);
    sram_rst = 1'b1;
    repeat (30) @(posedge sram_clk);
    sram_rst = 1'b0;
    wait_core(200);
    drain;
    expect_restart = 1'b0;

    u_sram.report();
    if (u_sram.contentions != 0 || u_sram.timing_violations != 0 || u_sram.unknown_inputs != 0) errors++;
    if (u_sram.unwritten_reads != 0) errors++;
    if (checked < 1000) begin
      errors++;
      $display("ERROR only %0d reads checked", checked);
    end
    $display("write cycles %0d, read cycles %0d, turnarounds %0d", write_cycles, read_cycles, turnarounds);
    if (errors == 0) $display("PASS tb_sram_ctrl T_ODDR=%0.1f T_ENABLE=%0.1f RD_PHASE=%0.3f", T_ODDR, T_ENABLE, RD_PHASE);
    else             $display("FAIL tb_sram_ctrl with %0d errors", errors);
    $finish;
  end
endmodule
