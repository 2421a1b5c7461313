// Debug bench for the network stack and the register block against the host model
`timescale 1ps/1ps
module tb_net #(
  // Host data launched this long after RXC; 2 ns stands for the input delay of the zero-delay
  // cell model, 0 is the edge-aligned PHY for delay models that delay
  parameter int HOST_SKEW_PS = 2000
);
  import reg_types_pkg::*;

  // Clocks
  logic core_clk = 1'b0, tx_clk = 1'b0;
  always #6250 core_clk = ~core_clk;
  always #4000 tx_clk = ~tx_clk;

  // Resets, one per domain, released synchronously
  logic board_reset = 1'b1;
  logic tx_reset_request = 1'b0, rx_reset_request = 1'b0, core_reset_request = 1'b0;
  logic core_rst, tx_rst, rx_rst;
  logic [6:0] domain_reset;
  logic [7:0] tx_stretch, rx_stretch;

  always_ff @(posedge core_clk) begin
    tx_stretch <= domain_reset[RESET_TX125] ? 8'hFF : {tx_stretch[6:0], 1'b0};
    rx_stretch <= domain_reset[RESET_RX125] ? 8'hFF : {rx_stretch[6:0], 1'b0};
  end

  logic rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl, mdc, phy_reset_n;
  logic [3:0] rgmii_txd, rgmii_rxd;
  wire mdio;

  reset_sync u_core_reset (.clk(core_clk), .arst(board_reset | core_reset_request), .rst(core_rst));
  reset_sync u_tx_reset (.clk(tx_clk), .arst(board_reset | tx_reset_request | tx_stretch[7]), .rst(tx_rst));
  reset_sync u_rx_reset (.clk(rgmii_rxc), .arst(board_reset | rx_reset_request | rx_stretch[7]), .rst(rx_rst));

  // Extractor sources
  logic [3:0]       dg_valid, dg_ready, dg_first, dg_last;
  logic [3:0][31:0] dg_data;
  logic [3:0][8:0]  dg_words;

  logic [31:0] source_words [4][$];
  int          source_lengths [4][$];
  int          source_position [4] = '{0, 0, 0, 0};
  bit          source_stalls = 1'b1;

  for (genvar s = 0; s < 4; s++) begin : g_source
    bit gap;
    always_ff @(posedge core_clk) gap <= source_stalls && ($urandom_range(0, 7) == 0);
    assign dg_valid[s] = source_lengths[s].size() != 0 && !gap;
    assign dg_data[s]  = (source_lengths[s].size() != 0) ? source_words[s][source_position[s]] : 32'd0;
    assign dg_first[s] = source_position[s] == 0;
    assign dg_last[s]  = source_lengths[s].size() != 0 && source_position[s] == source_lengths[s][0] - 1;
    assign dg_words[s] = (source_lengths[s].size() != 0) ? 9'(source_lengths[s][0]) : 9'd0;
    always @(posedge core_clk) begin
      if (dg_valid[s] && dg_ready[s]) begin
        if (dg_last[s]) begin
          for (int i = 0; i < source_lengths[s][0]; i++) void'(source_words[s].pop_front());
          void'(source_lengths[s].pop_front());
          source_position[s] <= 0;
        end else begin
          source_position[s] <= source_position[s] + 1;
        end
      end
    end
  end

  // Datagrams the host should see, per source
  logic [31:0] expected [4][$];
  int          expected_lengths [4][$];

  task automatic queue_datagram(input int s, input int words, input bit last, input int event_number,
                                input bit sent = 1'b1);
    logic [31:0] w;
    for (int i = 0; i < words; i++) begin
      unique case (i)
        0: w = {8'hE1, 8'(s), last, 15'd0};
        1: w = 32'(event_number);
        2: w = 32'h1000_0000 + 32'(event_number);
        3: w = {16'd256, 16'hFFFF};
        4: w = 32'h0;
        default: w = {8'(s), 8'(event_number), 16'(i)};
      endcase
      source_words[s].push_back(w);
      if (sent) expected[s].push_back(w);
    end
    source_lengths[s].push_back(words);
    if (sent) expected_lengths[s].push_back(words);
  endtask

  // Lane statistics bridge
  logic       stat_req_valid, stat_rsp_valid;
  logic [4:0] stat_req_lane;
  logic [3:0] stat_req_index;
  logic [31:0] stat_rsp_value;
  bit          bridge_alive = 1'b1;
  bit          lane0_late = 1'b0;

  // Like the real bridge, it ignores a request while an answer is owed and takes a new one in
  // the cycle after its answer
  int          stat_countdown = -1;
  logic [4:0]  stat_lane;
  logic [3:0]  stat_index;

  initial begin
    stat_rsp_valid = 1'b0;
    stat_rsp_value = '0;
  end

  always @(posedge core_clk) begin
    stat_rsp_valid <= 1'b0;
    if (stat_countdown > 0) stat_countdown <= stat_countdown - 1;
    if (stat_countdown == 0) begin
      stat_rsp_valid <= 1'b1;
      stat_rsp_value <= {8'hA5, 3'd0, stat_lane, 4'd0, stat_index, 8'h5A};
      stat_countdown <= -1;
    end
    if (stat_req_valid && bridge_alive && stat_countdown < 0) begin
      stat_lane      <= stat_req_lane;
      stat_index     <= stat_req_index;
      stat_countdown <= (lane0_late && stat_req_lane == 5'd0) ? 299 : $urandom_range(0, 38);
    end
  end

  // Device under test
  logic        req_valid, req_write, req_ready, rsp_valid, clear_counters;
  logic [15:0] addr;
  logic [31:0] wdata, rdata;
  logic [1:0]  rsp_error;
  reg_settings_t settings;
  status_link_t  status_request, status_answer;
  logic [15:0] credits;
  logic [31:0] datagrams_sent, events_sent, rx_bad_frames, register_requests, tx_lost_datagrams;

  net_top dut (
    .core_clk, .core_rst, .tx_clk, .tx_rst, .rx_clk(rgmii_rxc), .rx_rst,
    .eth_locked(1'b1), .clear_counters,
    .dg_valid, .dg_ready, .dg_data, .dg_first, .dg_last, .dg_words,
    .reg_req_valid(req_valid), .reg_req_write(req_write), .reg_addr(addr), .reg_wdata(wdata),
    .reg_req_ready(req_ready), .reg_rsp_valid(rsp_valid), .reg_rdata(rdata), .reg_rsp_error(rsp_error),
    .mac(settings.mac), .ip(settings.ip), .event_port(settings.event_port), .reg_port(settings.reg_port),
    .credits, .datagrams_sent, .events_sent, .rx_bad_frames, .register_requests, .tx_lost_datagrams,
    .status_in(status_request), .status_out(status_answer),
    .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl, .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl,
    .mdc, .mdio, .phy_reset_n);

  registers #(.LANES(24)) u_registers (
    .clk(core_clk), .rst(core_rst),
    .req_valid, .req_write, .addr, .wdata, .req_ready, .rsp_valid, .rdata, .rsp_error,
    .settings, .clock_loss(1'b0), .status_request, .status_answer, .ecc_inject_done(1'b0), .clear_counters,
    .domain_reset,
    .stat_req_valid, .stat_req_lane, .stat_req_index, .stat_rsp_valid, .stat_rsp_value);

  real host_ppm;
  initial if (!$value$plusargs("ppm=%f", host_ppm)) host_ppm = 100.0;

  rgmii_host #(.RX_SKEW_PS(HOST_SKEW_PS)) u_host (
    .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl, .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl);

  // Checks
  int errors = 0;

  task automatic fail(input string why);
    errors++;
    $display("tb_net: FAIL at %0t ps: %s", $time, why);
  endtask

  // Every event datagram is matched against its source's expectations. Inside a reset window
  // datagrams may go missing; they are skipped by event number and must show as sequence gaps.
  int events_checked = 0;
  int events_skipped = 0;
  int sequence_gaps  = 0;
  bit loss_allowed   = 1'b0;
  logic [15:0] next_sequence = 16'd0;

  always @(u_host.event_seen) begin
    automatic int s = int'(u_host.last_event[0][23:16]);
    automatic int words = u_host.last_event.size();
    automatic logic [15:0] received_sequence = u_host.last_event[3][15:0];
    if (s > 3 || expected_lengths[s].size() == 0) begin
      fail($sformatf("unexpected event datagram from source %0d", s));
    end else begin
      while (loss_allowed && expected_lengths[s].size() > 1 && expected[s][1] != u_host.last_event[1]) begin
        for (int i = 0; i < expected_lengths[s][0]; i++) void'(expected[s].pop_front());
        void'(expected_lengths[s].pop_front());
        events_skipped++;
      end
      if (received_sequence != next_sequence) begin
        if (!loss_allowed) fail($sformatf("sequence %0d, expected %0d", received_sequence, next_sequence));
        sequence_gaps += int'(received_sequence - next_sequence);
      end
      if (expected_lengths[s][0] != words) begin
        fail($sformatf("source %0d datagram of %0d words, expected %0d", s, words, expected_lengths[s][0]));
      end else begin
        for (int i = 0; i < words; i++) begin
          automatic logic [31:0] want = expected[s][i];
          if (i == 3) want[15:0] = received_sequence;
          if (u_host.last_event[i] !== want)
            fail($sformatf("source %0d word %0d is %h, expected %h", s, i, u_host.last_event[i], want));
        end
      end
      for (int i = 0; i < expected_lengths[s][0]; i++) void'(expected[s].pop_front());
      void'(expected_lengths[s].pop_front());
      next_sequence = received_sequence + 16'd1;
      events_checked++;
    end
  end

  // Register requests, polled for their reply
  int replies_before;

  task automatic expect_reply(input logic [31:0] want [$], input string what);
    longint deadline;
    deadline = $time + 64'd50_000_000;
    while (u_host.register_replies == replies_before && $time < deadline) #100_000;
    if (u_host.register_replies == replies_before) begin
      fail($sformatf("%s: no reply", what));
    end else if (u_host.last_reply.size() != want.size()) begin
      fail($sformatf("%s: reply of %0d words, expected %0d", what, u_host.last_reply.size(), want.size()));
    end else begin
      foreach (want[i])
        if (u_host.last_reply[i] !== want[i])
          fail($sformatf("%s: reply word %0d is %h, expected %h", what, i, u_host.last_reply[i], want[i]));
    end
    replies_before = u_host.register_replies;
  endtask

  task automatic check_read(input logic [15:0] a, input logic [31:0] value, input logic [7:0] code);
    u_host.reg_read(a);
    expect_reply('{u_host.reg_sequence, 32'(code), {8'd1, code, a}, value}, $sformatf("read %h", a));
  endtask

  task automatic check_write(input logic [15:0] a, input logic [31:0] value, input logic [7:0] code);
    u_host.reg_write(a, value);
    expect_reply('{u_host.reg_sequence, 32'(code), {8'd2, code, a}, value}, $sformatf("write %h", a));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_events(input int count, input int timeout_us);
    longint deadline;
    deadline = $time + longint'(timeout_us) * 1_000_000;
    while (events_checked < count && $time < deadline) #100_000;
    if (events_checked < count)
      fail($sformatf("%0d of %0d event datagrams after %0d us", events_checked, count, timeout_us));
  endtask

  // Scenario
  initial begin
    u_host.ppm = host_ppm;
    replies_before = 0;
    #300_000;
    board_reset = 1'b0;

    // The receive delays take about 2.6 us to reach their tap
    #5_000_000;

    // ARP
    u_host.send_arp_request(32'hC0A8_010A);
    u_host.send_arp_request(32'hC0A8_0163);
    #20_000_000;
    if (u_host.arp_replies != 1) fail($sformatf("%0d ARP replies, expected 1", u_host.arp_replies));

    // Plain registers
    check_read(ADDR_ID, 32'h5056_4451, 8'd0);
    check_read(ADDR_VERSION, 32'h0001_0018, 8'd0);
    check_write(ADDR_SCRATCH, 32'h1234_5678, 8'd0);
    check_read(ADDR_SCRATCH, 32'h1234_5678, 8'd0);
    check_read(ADDR_LATENCY, 32'd100, 8'd0);
    check_write(ADDR_LATENCY, 32'd500, 8'd0);
    check_read(ADDR_LATENCY, 32'(daq_pkg::MAX_LATENCY), 8'd0);
    check_write(ADDR_ID, 32'd1, 8'd3);
    check_read(16'h0FC, 32'd0, 8'd2);
    check_write(16'h0FC, 32'd7, 8'd2);

    // Lane counters through the bridge, then with the bridge silent
    check_read(16'h400 + 16'h40 * 3 + 16'd8, {8'hA5, 3'd0, 5'd3, 4'd0, 4'd2, 8'h5A}, 8'd0);
    check_read(16'h400 + 16'h40 * 23 + 16'd60, {8'hA5, 3'd0, 5'd23, 4'd0, 4'd15, 8'h5A}, 8'd0);
    check_read(16'h400 + 16'h40 * 24, 32'd0, 8'd2);
    check_read(16'h400 + 16'd40, 32'd0, 8'd2);
    bridge_alive = 1'b0;
    check_read(16'h400, 32'hDEAD_DEAD, 8'd2);
    bridge_alive = 1'b1;

    // Lane 0 answers after the give-up, while the next read waits for its own answer
    lane0_late = 1'b1;
    u_host.reg_sequence = u_host.reg_sequence + 32'd1;
    u_host.payload = '{u_host.reg_sequence, {8'd1, 8'd0, 16'h400}, 32'd0, {8'd1, 8'd0, 16'h4C8}, 32'd0};
    u_host.send_register_payload();
    expect_reply('{u_host.reg_sequence, 32'd2, {8'd1, 8'd2, 16'h400}, 32'hDEAD_DEAD,
                   {8'd1, 8'd0, 16'h4C8}, {8'hA5, 3'd0, 5'd3, 4'd0, 4'd2, 8'h5A}}, "late lane answer");
    lane0_late = 1'b0;

    // Several operations, a bad one among them, and the status of the first failure
    begin
      logic [31:0] request [$];
      logic [31:0] sequence_number;
      sequence_number = u_host.reg_sequence + 32'd100;
      u_host.reg_sequence = sequence_number;
      request = '{sequence_number, {8'd2, 8'd0, ADDR_SCRATCH}, 32'hCAFE_0001,
                  {8'd7, 8'd0, ADDR_SCRATCH}, 32'h0000_0002,
                  {8'd2, 8'd0, ADDR_BUILD}, 32'h0000_0003,
                  {8'd1, 8'd0, ADDR_SCRATCH}, 32'h0};
      u_host.payload = request;
      u_host.send_register_payload();
      expect_reply('{sequence_number, 32'd1, {8'd2, 8'd0, ADDR_SCRATCH}, 32'hCAFE_0001,
                     {8'd7, 8'd1, ADDR_SCRATCH}, 32'h0000_0002,
                     {8'd2, 8'd3, ADDR_BUILD}, 32'h0000_0003,
                     {8'd1, 8'd0, ADDR_SCRATCH}, 32'hCAFE_0001}, "four operations");

      // The same sequence number with other content is answered from the last reply, not run
      request[2] = 32'hBAD0_BAD0;
      u_host.payload = request;
      u_host.send_register_payload();
      expect_reply('{sequence_number, 32'd1, {8'd2, 8'd0, ADDR_SCRATCH}, 32'hCAFE_0001,
                     {8'd7, 8'd1, ADDR_SCRATCH}, 32'h0000_0002,
                     {8'd2, 8'd3, ADDR_BUILD}, 32'h0000_0003,
                     {8'd1, 8'd0, ADDR_SCRATCH}, 32'hCAFE_0001}, "replay");
      check_read(ADDR_SCRATCH, 32'hCAFE_0001, 8'd0);

      // Malformed length
      u_host.reg_sequence = u_host.reg_sequence + 32'd1;
      u_host.payload = '{u_host.reg_sequence, {8'd1, 8'd0, ADDR_ID}};
      u_host.send_register_payload();
      expect_reply('{u_host.reg_sequence, 32'd4}, "malformed");
    end

    // A frame with a bad FCS is counted and not run
    begin
      logic [31:0] previous_bad;
      previous_bad = rx_bad_frames;
      u_host.reg_sequence = u_host.reg_sequence + 32'd1;
      u_host.payload = '{u_host.reg_sequence, {8'd2, 8'd0, ADDR_SCRATCH}, 32'd9};
      u_host.send_bad_register_payload();
      #20_000_000;
      if (rx_bad_frames != previous_bad + 32'd1) fail($sformatf("rx_bad_frames %0d, expected %0d", rx_bad_frames, previous_bad + 1));
      check_read(ADDR_SCRATCH, 32'hCAFE_0001, 8'd0);
    end

    // Events wait for credits
    for (int n = 0; n < 12; n++) queue_datagram(n % 4, 5 + (n * 37) % 364, n % 3 == 2, n);
    queue_datagram(1, 368, 1'b1, 12);
    queue_datagram(2, 4, 1'b1, 13, 1'b0);
    queue_datagram(2, 5, 1'b1, 14);
    #30_000_000;
    if (datagrams_sent != 0) fail($sformatf("%0d datagrams sent without credit", datagrams_sent));
    u_host.send_credit(5);
    wait_events(5, 400);
    #30_000_000;
    if (events_checked != 5) fail($sformatf("%0d datagrams after 5 credits", events_checked));
    check_read(ADDR_CREDITS, 32'd0, 8'd0);
    u_host.send_credit(70000);
    wait_events(14, 1000);
    check_read(ADDR_CREDITS, 32'd65535 - 32'd9, 8'd0);
    check_read(ADDR_DATAGRAMS_SENT, 32'd14, 8'd0);
    if (tx_lost_datagrams != 32'd1) fail($sformatf("tx_lost_datagrams %0d after a short datagram", tx_lost_datagrams));

    // Register replies overtake a stream of event datagrams
    for (int n = 0; n < 16; n++) queue_datagram(n % 4, 368, 1'b1, 100 + n);
    #10_000_000;
    check_read(ADDR_ID, 32'h5056_4451, 8'd0);
    if (events_checked > 20) fail($sformatf("register reply came after %0d of 30 datagrams", events_checked));
    wait_events(30, 2000);

    // Transmit reset through DOMAIN_RESET while datagrams flow. Frames in flight are lost,
    // so the host may see up to two broken frames and gaps in the sequence numbers.
    begin
      int bad_before;
      bad_before = u_host.bad_frames;
      loss_allowed = 1'b1;
      for (int n = 0; n < 16; n++) queue_datagram(n % 4, 300, 1'b1, 200 + n);
      #20_000_000;
      u_host.reg_write(ADDR_DOMAIN_RESET, 32'h20);
      #200_000_000;
      replies_before = u_host.register_replies;
      u_host.reg_resend();
      expect_reply('{u_host.reg_sequence, 32'd0, {8'd2, 8'd0, ADDR_DOMAIN_RESET}, 32'h20}, "reset replay");
      for (int n = 0; n < 8; n++) queue_datagram(n % 4, 20, 1'b1, 300 + n);
      #100_000_000;
      loss_allowed = 1'b0;
      if (u_host.bad_frames - bad_before > 2) fail($sformatf("%0d bad frames in the transmit reset", u_host.bad_frames - bad_before));
      bad_before = u_host.bad_frames;
      u_host.bad_frames = 0;
      $display("tb_net: transmit reset lost %0d datagrams, %0d counted in tx_lost_datagrams, %0d broken frames",
               sequence_gaps, tx_lost_datagrams, bad_before);
      if (events_skipped != sequence_gaps)
        fail($sformatf("%0d datagrams skipped but %0d sequence numbers missing", events_skipped, sequence_gaps));
      if (datagrams_sent + tx_lost_datagrams != 32'(events_checked + sequence_gaps + 1))
        fail($sformatf("board took %0d datagrams, host accounts for %0d", datagrams_sent + tx_lost_datagrams,
                       events_checked + sequence_gaps));
      for (int n = 0; n < 4; n++)
        if (expected_lengths[n].size() != 0) fail($sformatf("source %0d has %0d datagrams left", n, expected_lengths[n].size()));
    end

    // Receive reset in the middle of a long request, which is lost, then the first request after it
    begin
      logic [31:0] request [$];
      u_host.reg_sequence = u_host.reg_sequence + 32'd1;
      request.push_back(u_host.reg_sequence);
      for (int n = 0; n < 64; n++) begin
        request.push_back({8'd2, 8'd0, ADDR_SCRATCH});
        request.push_back(32'hDEAD_0000 + 32'(n));
      end
      replies_before = u_host.register_replies;
      u_host.payload = request;
      u_host.send_register_payload();
      #2_000_000;
      rx_reset_request = 1'b1;
      #100_000;
      rx_reset_request = 1'b0;
      #20_000_000;
      if (u_host.register_replies != replies_before) fail("a request cut by the receive reset was answered");
      check_read(ADDR_SCRATCH, 32'hCAFE_0001, 8'd0);
    end

    // Core reset while a request arrives; the settings return to their defaults
    begin
      int bad_before;
      bad_before = u_host.bad_frames;
      u_host.reg_write(ADDR_SCRATCH, 32'h0000_0055);
      #1_000_000;
      core_reset_request = 1'b1;
      #200_000;
      core_reset_request = 1'b0;
      #30_000_000;
      replies_before = u_host.register_replies;
      check_read(ADDR_SCRATCH, 32'd0, 8'd0);
      check_read(ADDR_CREDITS, 32'd0, 8'd0);
      if (u_host.bad_frames - bad_before > 1) fail($sformatf("%0d bad frames in the core reset", u_host.bad_frames - bad_before));
      u_host.bad_frames = bad_before;
    end

    // Counters clear
    check_write(ADDR_CONTROL, 32'h3, 8'd0);
    check_read(ADDR_REGISTER_REQUESTS, 32'd1, 8'd0);

    #50_000_000;
    $display("tb_net: %0d event datagrams checked, %0d register replies, %0d bad frames at the host",
             events_checked, u_host.register_replies, u_host.bad_frames);
    if (u_host.bad_frames != 0) fail("host saw bad frames");
    if (errors == 0) $display("tb_net: PASS");
    else $display("tb_net: %0d failures", errors);
    $finish;
  end
endmodule
