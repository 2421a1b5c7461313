// SRAM controller. Writes from the page writer and reads from the four
// extractors cross into sram100 through their own FIFOs. One arbiter issues
// at most one access a cycle, batching runs of reads and of writes and
// giving writes priority once their FIFO is half full. Read data
// returns in request order per port, and writes count as retired only once
// their data has been on the bus.
module sram_ctrl
  import reg_types_pkg::*;
#(
  parameter int WRITE_DEPTH    = 512,
  parameter int WRITE_URGENT   = 256,
  parameter int URGENT_DRAIN   = 64,
  parameter int RUN_LENGTH     = 16,
  parameter int REQUEST_DEPTH  = 16,
  parameter int RESPONSE_DEPTH = 16,
  parameter int READ_STAGES    = 5
) (
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             sram_clk,
  input  logic             sram_rst,
  input  logic             sram_rd_clk,

  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [20:0]      wr_addr,
  input  logic [35:0]      wr_data,
  output logic [31:0]      retired_count,

  input  logic [3:0]       rd_valid,
  output logic [3:0]       rd_ready,
  input  logic [3:0][20:0] rd_addr,
  output logic [3:0]       rsp_valid,
  output logic [3:0][35:0] rsp_data,

  output logic [31:0]      words_written,
  output logic [31:0]      words_read,
  output logic [31:0]      busy_cycles,
  output logic [31:0]      cycles,
  input  logic             clear_counters,
  input  status_link_t     status_in,
  output status_link_t     status_out,

  output logic             sram_clk_out,
  output logic [20:0]      sram_a,
  inout  wire  [35:0]      sram_dq,
  output logic             sram_cen_n,
  output logic             sram_ce_n,
  output logic             sram_we_n,
  output logic             sram_adv_ld,
  output logic             sram_oe_n,
  output logic             sram_bw_n,
  output logic             sram_zz,
  output logic             sram_mode
);
  localparam int WRITE_LEVEL_BITS = $clog2(WRITE_DEPTH) + 1;
  localparam int RUN_BITS         = $clog2(RUN_LENGTH) + 1;

  // A core80 reset also clears the sram100 side, so that no response of a
  // read issued before the reset reaches a port after it.
  logic engine_rst;
  reset_sync u_engine_reset (.clk(sram_clk), .arst(sram_rst | core_rst), .rst(engine_rst));

  // Write FIFO
  logic                        write_full, write_valid, write_pop;
  logic [56:0]                 write_head;
  logic [WRITE_LEVEL_BITS-1:0] write_level, unused_write_level_core;

  async_fifo #(.WIDTH(57), .DEPTH(WRITE_DEPTH)) u_write_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_en(wr_valid && wr_ready), .wr_data({wr_addr, wr_data}),
    .wr_full(write_full), .wr_level(unused_write_level_core),
    .rd_clk(sram_clk), .rd_rst(sram_rst), .rd_valid(write_valid), .rd_data(write_head),
    .rd_ready(write_pop), .rd_level(write_level)
  );

  // The FIFOs refuse while their own sides are in reset. This also holds
  // the ports until the arbiter has left reset.
  logic engine_rst_core;
  cdc_sync #(.RESET_VALUE(1'b1)) u_engine_reset_seen (.clk(core_clk), .rst(core_rst), .d(engine_rst), .q(engine_rst_core));

  assign wr_ready = !write_full && !engine_rst_core;

  // Read request and response FIFOs
  logic [3:0]       request_valid, request_pop, request_full;
  logic [3:0][20:0] request_addr;
  logic [3:0]       response_push, response_full;
  logic [35:0]      rdata;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [$clog2(REQUEST_DEPTH):0]  unused_request_level_core, unused_request_level;
    logic [$clog2(RESPONSE_DEPTH):0] unused_response_level_core, unused_response_level;

    async_fifo #(.WIDTH(21), .DEPTH(REQUEST_DEPTH)) u_request_fifo (
      .wr_clk(core_clk), .wr_rst(core_rst), .wr_en(rd_valid[p] && rd_ready[p]), .wr_data(rd_addr[p]),
      .wr_full(request_full[p]), .wr_level(unused_request_level_core),
      .rd_clk(sram_clk), .rd_rst(sram_rst), .rd_valid(request_valid[p]), .rd_data(request_addr[p]),
      .rd_ready(request_pop[p]), .rd_level(unused_request_level)
    );

    assign rd_ready[p] = !request_full[p] && !engine_rst_core;

    async_fifo #(.WIDTH(36), .DEPTH(RESPONSE_DEPTH)) u_response_fifo (
      .wr_clk(sram_clk), .wr_rst(sram_rst), .wr_en(response_push[p]), .wr_data(rdata),
      .wr_full(response_full[p]), .wr_level(unused_response_level),
      .rd_clk(core_clk), .rd_rst(core_rst), .rd_valid(rsp_valid[p]), .rd_data(rsp_data[p]),
      .rd_ready(1'b1), .rd_level(unused_response_level_core)
    );

    // synthesis translate_off
    always @(posedge sram_clk)
      if (response_push[p] && response_full[p] && !engine_rst)
        $error("sram_ctrl: port %0d response lost, too many reads outstanding", p);
    // synthesis translate_on
  end

  // Arbiter state
  logic                write_mode, last_write, last_read, urgent;
  logic [RUN_BITS-1:0] run;
  logic [1:0]          next_port;

  logic       any_read, run_done, choose_write, choose_read, turnaround;
  logic [3:0] grant;
  logic       issue_write, issue_read;
  logic [1:0] port;

  always_comb begin
    any_read     = |request_valid;
    run_done     = run >= RUN_BITS'(RUN_LENGTH);
    choose_write = write_valid && (urgent || !any_read || (write_mode ? !run_done : run_done));
    choose_read  = any_read && !choose_write;

    // One cycle is left idle whenever the bus changes direction. Our write
    // data and its enable leave on sram100_rd, so without it they would meet
    // the SRAM's read data on the bus in both directions.
    turnaround  = (choose_read && last_write) || (choose_write && last_read);
    issue_write = choose_write && !turnaround && !engine_rst;
    issue_read  = choose_read && !turnaround && !engine_rst;

    // Round robin from next_port, as a one-hot grant so that each pop is a
    // shallow function of the FIFO heads
    for (int p = 0; p < 4; p++) begin
      grant[p] = request_valid[p];
      for (int k = 1; k < 4; k++)
        if (k <= (p + 4 - int'(next_port)) % 4) grant[p] = grant[p] && !request_valid[(p + 4 - k) % 4];
    end
    port = {grant[3] || grant[2], grant[3] || grant[1]};

    write_pop   = issue_write;
    request_pop = issue_read ? grant : 4'd0;
  end

  always_ff @(posedge sram_clk) begin
    if (engine_rst) begin
      write_mode <= 1'b1;
      last_write <= 1'b0;
      last_read  <= 1'b0;
      run        <= '0;
      next_port  <= '0;
      urgent     <= 1'b0;
    end else begin
      // Urgency holds until the FIFO has drained by URGENT_DRAIN words, so
      // that urgent writes come in long runs and not one turnaround apart.
      if (write_level >= WRITE_LEVEL_BITS'(WRITE_URGENT))
        urgent <= 1'b1;
      else if (write_level < WRITE_LEVEL_BITS'(WRITE_URGENT - URGENT_DRAIN))
        urgent <= 1'b0;
      last_write <= issue_write;
      last_read  <= issue_read;

      if (issue_write) begin
        write_mode <= 1'b1;
        run        <= !write_mode ? RUN_BITS'(1) : run_done ? run : run + 1'b1;
      end else if (issue_read) begin
        write_mode <= 1'b0;
        run        <= write_mode ? RUN_BITS'(1) : run_done ? run : run + 1'b1;
        next_port  <= port + 1'b1;
      end else if (turnaround) begin
        write_mode <= choose_write;
        run        <= '0;
      end
    end
  end

  // Command register
  logic        cmd_valid, cmd_write;
  logic [20:0] cmd_addr;
  logic [35:0] cmd_wdata;
  logic [1:0]  cmd_port;

  always_ff @(posedge sram_clk) begin
    if (engine_rst) begin
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
    end else begin
      cmd_valid <= issue_write || issue_read;
      cmd_write <= issue_write;
    end
    cmd_addr  <= issue_write ? write_head[56:36] : request_addr[port];
    cmd_wdata <= write_head[35:0];
    cmd_port  <= port;
  end

  sram_phy u_phy (
    .clk(sram_clk), .rd_clk(sram_rd_clk),
    .cmd_valid(cmd_valid), .cmd_write(cmd_write), .cmd_addr(cmd_addr), .cmd_wdata(cmd_wdata),
    .rdata(rdata),
    .sram_clk_out(sram_clk_out), .sram_a(sram_a), .sram_dq(sram_dq),
    .sram_cen_n(sram_cen_n), .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n),
    .sram_adv_ld(sram_adv_ld), .sram_oe_n(sram_oe_n), .sram_bw_n(sram_bw_n),
    .sram_zz(sram_zz), .sram_mode(sram_mode)
  );

  // Read tags follow the command to the retimed read data. The five stages
  // are the ODDRX1F edge, two SRAM edges, the IDDRX1F output register and
  // the retiming register, so READ_STAGES changes with the capture phase.
  logic [READ_STAGES:1] tag_valid;
  logic [1:0]           tag_port [READ_STAGES:1];

  always_ff @(posedge sram_clk) begin
    if (engine_rst) tag_valid <= '0;
    else            tag_valid <= {tag_valid[READ_STAGES-1:1], cmd_valid && !cmd_write};
    tag_port[1] <= cmd_port;
    for (int s = 2; s <= READ_STAGES; s++) tag_port[s] <= tag_port[s-1];
  end

  always_comb
    for (int p = 0; p < 4; p++)
      response_push[p] = tag_valid[READ_STAGES] && tag_port[READ_STAGES] == 2'(p);

  // The SRAM has taken the write data at most 30.5 ns after the ODDRX1F
  // edge of its command, and the count moves 40 ns after it, so the count
  // never runs ahead of the array.
  logic [4:1] write_stage;

  always_ff @(posedge sram_clk) begin
    if (engine_rst) write_stage <= '0;
    else            write_stage <= {write_stage[3:1], cmd_valid && cmd_write};
  end

  // Counters, read in core80
  // The retired count feeds readability and is never cleared, so WORDS_WRITTEN
  // has a crossing of its own. The step counts restart with core80 alone, because
  // a step count that went back to zero under the core side would be added up as
  // a jump, so a reset of sram100 alone leaves the counters running on.
  logic count_rst;
  reset_sync u_count_reset (.clk(sram_clk), .arst(core_rst), .rst(count_rst));

  sram_count_cdc u_retired (.src_clk(sram_clk), .src_rst(count_rst), .increment(write_stage[4]),
                            .dst_clk(core_clk), .dst_rst(core_rst), .clear(1'b0), .count(retired_count));
  sram_count_cdc u_writes  (.src_clk(sram_clk), .src_rst(count_rst), .increment(write_stage[4]),
                            .dst_clk(core_clk), .dst_rst(core_rst), .clear(clear_counters), .count(words_written));
  sram_count_cdc u_reads   (.src_clk(sram_clk), .src_rst(count_rst), .increment(tag_valid[READ_STAGES]),
                            .dst_clk(core_clk), .dst_rst(core_rst), .clear(clear_counters), .count(words_read));
  sram_count_cdc u_busy    (.src_clk(sram_clk), .src_rst(count_rst), .increment(cmd_valid),
                            .dst_clk(core_clk), .dst_rst(core_rst), .clear(clear_counters), .count(busy_cycles));
  sram_count_cdc u_cycles  (.src_clk(sram_clk), .src_rst(count_rst), .increment(1'b1),
                            .dst_clk(core_clk), .dst_rst(core_rst), .clear(clear_counters), .count(cycles));

  // Status words
  status_slice #(.WORDS(4),
                 .ADDRESSES({ADDR_WORDS_WRITTEN, ADDR_WORDS_READ, ADDR_SRAM_BUSY_CYCLES, ADDR_SRAM_CYCLES})) u_status (
    .clk(core_clk), .rst(core_rst), .values({words_written, words_read, busy_cycles, cycles}),
    .chain_in(status_in), .chain_out(status_out));
endmodule
