`timescale 1ps/1ps
// Network stack and register block, driven and checked at the RGMII pins
module tb_net;
  import daq_pkg::*;
  import reg_types_pkg::*;

  localparam logic [47:0] BOARD_MAC  = 48'h02_00_00_00_00_10;
  localparam logic [31:0] BOARD_IP   = 32'hC0A8_010A;
  localparam logic [15:0] EVENT_PORT = 16'd5000;
  localparam logic [15:0] REG_PORT   = 16'd5001;
  localparam int          MAX_FRAME  = 2048;

  typedef struct {
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
  } host_t;

  localparam host_t HOST_A = '{48'h02_AA_00_00_00_01, 32'hC0A8_0101, 16'd40000};
  localparam host_t HOST_B = '{48'h02_BB_00_00_00_02, 32'hC0A8_0102, 16'd40002};
  localparam host_t HOST_C = '{48'h02_CC_00_00_00_03, 32'hC0A8_0103, 16'd40004};

  // Clocks: core80, tx125 with its 90 degree copy, and the PHY's receive clock, 125 ppm fast
  // unless the low phase is set
  logic core80 = 1'b0, tx125 = 1'b0, rxc = 1'b0;
  always #6250 core80 = ~core80;
  initial forever #4000 tx125 = ~tx125;
  int rx_low_ps = 3999;
  initial begin
    if ($value$plusargs("rx_low_ps=%d", rx_low_ps)) ;
    #1300;
    forever begin
      #4000 rxc = 1'b1;
      #(rx_low_ps) rxc = 1'b0;
    end
  end

  logic core_rst = 1'b1, tx_rst = 1'b1, rx_rst = 1'b1;

  // Extractor streams
  logic [3:0]       dg_valid = '0, dg_ready, dg_first = '0, dg_last = '0;
  logic [3:0][31:0] dg_data = '0;
  logic [3:0][8:0]  dg_words = '0;

  // Register bus, settings and status
  logic        reg_req_valid, reg_req_write, reg_req_ready, reg_rsp_valid;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic [1:0]  reg_rsp_error;
  reg_settings_t settings;
  status_link_t  status_request, status_answer;
  logic          clock_loss_now = 1'b0;
  logic          clear_counters;
  logic [6:0]    domain_reset;
  logic          ecc_inject_done = 1'b0;
  logic          stat_req_valid, stat_rsp_valid = 1'b0;
  logic [4:0]    stat_req_lane;
  logic [3:0]    stat_req_index;
  logic [31:0]   stat_rsp_value = '0;
  logic [3:0]    stat_req_tag, stat_rsp_tag = '0;

  logic [15:0] credits;
  logic [31:0] datagrams_sent, events_sent, rx_bad_frames, register_requests, tx_lost_datagrams;

  // RGMII
  logic       rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n;
  logic [3:0] rgmii_txd;
  logic [3:0] rgmii_rxd = '0;
  logic       rgmii_rx_ctl = 1'b0;
  wire        mdio;

  net_top u_net (
    .core_clk(core80), .core_rst(core_rst), .tx_clk(tx125), .tx_rst(tx_rst),
    .rx_clk(rxc), .rx_rst(rx_rst), .eth_locked(1'b1), .clear_counters(clear_counters),
    .dg_valid(dg_valid), .dg_ready(dg_ready), .dg_data(dg_data), .dg_first(dg_first), .dg_last(dg_last),
    .dg_words(dg_words),
    .reg_req_valid(reg_req_valid), .reg_req_write(reg_req_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_req_ready(reg_req_ready), .reg_rsp_valid(reg_rsp_valid), .reg_rdata(reg_rdata),
    .reg_rsp_error(reg_rsp_error),
    .mac(settings.mac), .ip(settings.ip), .event_port(settings.event_port), .reg_port(settings.reg_port),
    .credits(credits), .datagrams_sent(datagrams_sent), .events_sent(events_sent),
    .rx_bad_frames(rx_bad_frames), .register_requests(register_requests), .tx_lost_datagrams(tx_lost_datagrams),
    .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_rxc(rxc), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
    .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n));

  registers #(.LANES(24), .VERSION_MAJOR(8'd1), .VERSION_MINOR(8'd0), .VERSION_PATCH(8'd0),
              .BUILD_STAMP(32'd0)) u_registers (
    .clk(core80), .rst(core_rst),
    .req_valid(reg_req_valid), .req_write(reg_req_write), .addr(reg_addr), .wdata(reg_wdata),
    .req_ready(reg_req_ready), .rsp_valid(reg_rsp_valid), .rdata(reg_rdata), .rsp_error(reg_rsp_error),
    .settings(settings), .clock_loss(clock_loss_now), .status_request(status_request),
    .status_answer(status_answer), .ecc_inject_done(ecc_inject_done),
    .clear_counters(clear_counters), .domain_reset(domain_reset),
    .stat_req_valid(stat_req_valid), .stat_req_lane(stat_req_lane), .stat_req_index(stat_req_index),
    .stat_req_tag(stat_req_tag), .stat_rsp_valid(stat_rsp_valid), .stat_rsp_value(stat_rsp_value),
    .stat_rsp_tag(stat_rsp_tag));

  // Status words: every level carries its own address, the network counters come from
  // net_top, and every other counter is a stand-in for its unit. A stand-in starts at
  // its address, zeroes on the clear pulse like the unit does, and while counting is
  // set steps by its word index each cycle, so a read of the wrong word shows.
  bit counting = 1'b0;

  function automatic logic [31:0] status_value(input logic [15:0] address);
    return 32'h5100_0000 | 32'(address);
  endfunction

  function automatic bit is_counter(input logic [15:0] address);
    case (address)
      16'h01C, 16'h218, 16'h21C, 16'h220, 16'h224, 16'h228, 16'h22C, 16'h230, 16'h234, 16'h238,
      16'h244, 16'h248, 16'h24C, 16'h250, 16'h254, 16'h260, 16'h268, 16'h26C, 16'h270, 16'h278,
      16'h27C, 16'h280: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  localparam int CLOCK_LOSS_WORD = 40;
  logic [31:0] unit_count [64];

  initial begin
    for (int word = 0; word < 64; word++) unit_count[word] = status_value(16'h200 + 16'(4 * word));
    unit_count[CLOCK_LOSS_WORD] = status_value(16'h01C);
  end

  always @(posedge core80) begin
    for (int word = 0; word < 64; word++) begin
      if (clear_counters)    unit_count[word] <= '0;
      else if (counting)     unit_count[word] <= unit_count[word] + 32'(word);
    end
  end

  // CLOCK_LOSSES is kept beyond the last counter of the array
  function automatic logic [31:0] reads_as(input logic [15:0] address);
    if (address == 16'h01C) return unit_count[CLOCK_LOSS_WORD];
    if (is_counter(address)) return unit_count[(address - 16'h200) >> 2];
    return status_value(address);
  endfunction

  // Status chain stand-in. Each read is answered 1 to 12 cycles after the register block
  // sends it, as a chain of slices may take, with the word as it stands in the answer cycle.
  localparam int STATUS_COUNT = 39;
  localparam logic [15:0] STATUS_MAP [STATUS_COUNT] = '{
    16'h010, 16'h014, 16'h018, 16'h01C, 16'h020, 16'h024,
    16'h200, 16'h204, 16'h208, 16'h20C, 16'h210, 16'h214, 16'h218, 16'h21C, 16'h220, 16'h224,
    16'h228, 16'h22C, 16'h230, 16'h234, 16'h238, 16'h23C, 16'h240, 16'h244, 16'h248, 16'h24C,
    16'h250, 16'h254, 16'h258, 16'h25C, 16'h260, 16'h264, 16'h268, 16'h26C, 16'h270,
    16'h274, 16'h278, 16'h27C, 16'h280};

  int chain_reads = 0, chain_strangers = 0, chain_overlaps = 0;

  function automatic logic [31:0] chain_value(input logic [15:0] address);
    case (address)
      16'h010: return 32'h0000_0035;
      16'h214: return 32'(credits);
      16'h23C: return events_sent;
      16'h240: return datagrams_sent;
      16'h258: return rx_bad_frames;
      16'h25C: return register_requests;
      16'h274: return tx_lost_datagrams;
      default: return reads_as(address);
    endcase
  endfunction

  initial begin
    status_answer = '0;
    forever begin
      @(posedge core80);
      if (status_request.valid) begin
        logic [15:0] address;
        address = {6'd0, status_request.word, 2'b00};
        chain_reads++;
        if (!(address inside {STATUS_MAP})) chain_strangers++;
        repeat ($urandom_range(0, 11)) begin
          @(posedge core80);
          if (status_request.valid) chain_overlaps++;
        end
        status_answer <= '{valid: 1'b1, word: address[9:2], taken: address inside {STATUS_MAP},
                           value: chain_value(address)};
        @(posedge core80);
        status_answer <= '0;
      end
    end
  end

  // Checking
  int  checks = 0, errors = 0;
  bit  broken = 0;

  function automatic void check(input bit ok, input string text);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 60) $display("FAIL tb_net: %s (at %0t ps)", text, $time);
    end
  endfunction

  // CRC-32 of IEEE 802.3, reflected, one byte at a time
  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input byte unsigned value);
    logic [31:0] c;
    c = crc ^ 32'(value);
    for (int b = 0; b < 8; b++) c = c[0] ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
    return c;
  endfunction

  // Ones' complement sum of 16-bit words
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + 16'(sum[16]);
  endfunction

  // Statistics bridge stand-in. Like the bridge, it takes a request only while idle and
  // echoes its tag. Lane 7 loses every request, as a reset of the bridge would, and
  // lane 9 answers after 300 cycles, after the register block has given up.
  int          stat_requests = 0;
  logic [4:0]  stat_last_lane;
  logic [3:0]  stat_last_index;

  function automatic logic [31:0] lane_counter(input logic [4:0] lane, input logic [3:0] index);
    return 32'hC0DE_0000 | {19'd0, lane, 4'd0, index};
  endfunction

  int stat_countdown = -1;
  logic [4:0] stat_lane;
  logic [3:0] stat_index, stat_tag;

  always @(posedge core80) begin
    stat_rsp_valid <= 1'b0;
    stat_rsp_value <= '0;
    if (stat_countdown > 0) stat_countdown <= stat_countdown - 1;
    if (stat_countdown == 0) begin
      stat_rsp_valid <= 1'b1;
      stat_rsp_value <= lane_counter(stat_lane, stat_index);
      stat_rsp_tag   <= stat_tag;
      stat_countdown <= -1;
    end
    if (stat_req_valid && stat_countdown < 0) begin
      stat_requests++;
      stat_last_lane = stat_req_lane;
      stat_last_index = stat_req_index;
      stat_lane <= stat_req_lane;
      stat_index <= stat_req_index;
      stat_tag <= stat_req_tag;
      stat_countdown <= (stat_req_lane == 5'd7) ? -1 : (stat_req_lane == 5'd9) ? 300 : 37;
    end
  end

  // Pulse counters for the register block's outputs
  int clear_pulses = 0;
  longint last_clear_cycle = -1000, clear_gap = 1000, core_cycle = 0;
  int reset_pulses [7];
  bit pulse_too_long = 1'b0;
  logic [6:0] previous_reset = '0;

  always @(posedge core80) begin
    if (!core_rst) begin
      core_cycle++;
      if (clear_counters) begin
        clear_pulses++;
        if (core_cycle - last_clear_cycle < clear_gap) clear_gap = core_cycle - last_clear_cycle;
        last_clear_cycle = core_cycle;
      end
      for (int bit_index = 0; bit_index < 7; bit_index++)
        if (domain_reset[bit_index] && !previous_reset[bit_index]) reset_pulses[bit_index]++;
      if (|(domain_reset & previous_reset)) pulse_too_long = 1'b1;
      previous_reset <= domain_reset;
    end
  end

  // Board transmit side: collect frames at the forwarded clock, low nibble on the rising edge
  typedef struct {
    int           length;
    byte unsigned data [MAX_FRAME];
    longint       start_ps;
  } wire_frame_t;

  localparam int RING = 64;

  // Frames by kind, kept as rings (queues of structs shared between processes are avoided)
  int          reply_tail = 0, event_tail = 0, arp_tail = 0, other_tail = 0;
  byte unsigned reply_payload [RING][MAX_FRAME];
  int          reply_length [RING];
  host_t       reply_to [RING];
  byte unsigned event_payload [RING][MAX_FRAME];
  int          event_length [RING];
  host_t       event_to [RING];
  byte unsigned arp_frame [RING][64];
  int          arp_length [RING];

  logic [47:0] board_mac_now = BOARD_MAC;
  logic [31:0] board_ip_now = BOARD_IP;
  logic [15:0] event_port_now = EVENT_PORT, reg_port_now = REG_PORT;

  wire_frame_t current;
  bit          receiving = 1'b0;
  logic [3:0]  low_nibble;
  longint      previous_end_ps = 0;
  int          frames_seen = 0, short_gaps = 0, nonzero_ids = 0;
  logic [15:0] first_id;

  // TXC centring: every TXC edge lies a quarter period (2.0 ns, within 0.5 ns) after
  // the last change of TXD and TX_CTL, as the interface document requires.
  longint last_tx_change_ps = 0;
  int     txc_edges = 0, txc_off_centre = 0;

  initial forever begin
    @(rgmii_txd or rgmii_tx_ctl);
    last_tx_change_ps = $time;
  end

  always @(rgmii_txc) begin
    if ($time > 0 && last_tx_change_ps > 0 && $time - last_tx_change_ps < 4000) begin
      txc_edges++;
      if ($time - last_tx_change_ps < 1500 || $time - last_tx_change_ps > 2500) txc_off_centre++;
    end
  end

  always @(posedge rgmii_txc) begin
    if (rgmii_tx_ctl) begin
      if (!receiving) begin
        receiving = 1'b1;
        current.length = 0;
        current.start_ps = $time;
      end
      low_nibble = rgmii_txd;
    end else if (receiving) begin
      receiving = 1'b0;
      if (frames_seen > 0 && current.start_ps - previous_end_ps < 96000) short_gaps++;
      previous_end_ps = $time;
      frames_seen++;
      take_frame(current);
    end
  end

  always @(negedge rgmii_txc) begin
    if (receiving && rgmii_tx_ctl && current.length < MAX_FRAME) begin
      current.data[current.length] = {rgmii_txd, low_nibble};
      current.length++;
    end
  end

  // Generic checks of every frame the board sends, then filing by kind
  function automatic void take_frame(input wire_frame_t frame);
    int          length, start, ip_length, udp_length;
    logic [31:0] crc, fcs;
    logic [15:0] ether_type, sum;
    logic [47:0] destination;
    host_t       target;

    for (int i = 0; i < 7; i++)
      check(frame.data[i] == 8'h55, $sformatf("preamble byte %0d is %h", i, frame.data[i]));
    check(frame.data[7] == 8'hD5, $sformatf("SFD is %h", frame.data[7]));
    start = 8;
    length = frame.length - start;
    check(length >= 64, $sformatf("frame of %0d bytes is below the minimum", length));
    check(length <= 1518, $sformatf("frame of %0d bytes is above the maximum", length));
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length - 4; i++) crc = crc32_step(crc, frame.data[start + i]);
    crc = ~crc;
    fcs = {frame.data[start + length - 1], frame.data[start + length - 2], frame.data[start + length - 3],
           frame.data[start + length - 4]};
    check(fcs == crc, $sformatf("FCS %h, expected %h", fcs, crc));

    for (int i = 0; i < 6; i++) destination[47 - i * 8 -: 8] = frame.data[start + i];
    begin
      logic [47:0] source;
      for (int i = 0; i < 6; i++) source[47 - i * 8 -: 8] = frame.data[start + 6 + i];
      check(source == board_mac_now, $sformatf("source MAC %h, the board's is %h", source, board_mac_now));
    end
    ether_type = {frame.data[start + 12], frame.data[start + 13]};

    if (ether_type == 16'h0806) begin
      for (int i = 0; i < 64 && i < length; i++) arp_frame[arp_tail % RING][i] = frame.data[start + i];
      arp_length[arp_tail % RING] = length;
      arp_tail++;
      return;
    end
    if (ether_type != 16'h0800) begin
      check(0, $sformatf("frame with ethertype %h", ether_type));
      other_tail++;
      return;
    end

    // IPv4 header without options
    start += 14;
    check(frame.data[start] == 8'h45, $sformatf("IPv4 version and length %h", frame.data[start]));
    check(frame.data[start + 1] == 8'h00, "IPv4 type of service is not 0");
    ip_length = {frame.data[start + 2], frame.data[start + 3]};
    if ({frame.data[start + 4], frame.data[start + 5]} != 16'h0000) begin
      if (nonzero_ids == 0) first_id = {frame.data[start + 4], frame.data[start + 5]};
      nonzero_ids++;
    end
    check({frame.data[start + 6], frame.data[start + 7]} == 16'h4000, "IPv4 flags are not don't-fragment alone");
    check(frame.data[start + 8] == 8'd64, $sformatf("TTL %0d", frame.data[start + 8]));
    check(frame.data[start + 9] == 8'd17, $sformatf("IPv4 protocol %0d", frame.data[start + 9]));
    sum = 16'h0000;
    for (int i = 0; i < 20; i += 2) sum = ones_add(sum, {frame.data[start + i], frame.data[start + i + 1]});
    check(sum == 16'hFFFF, $sformatf("IPv4 header checksum does not add up (%h)", sum));
    check({frame.data[start + 12], frame.data[start + 13], frame.data[start + 14], frame.data[start + 15]} ==
          board_ip_now, $sformatf("source IP %h, the board's is %h",
          {frame.data[start + 12], frame.data[start + 13], frame.data[start + 14], frame.data[start + 15]}, board_ip_now));
    target.mac = destination;
    target.ip = {frame.data[start + 16], frame.data[start + 17], frame.data[start + 18], frame.data[start + 19]};

    // UDP
    start += 20;
    udp_length = {frame.data[start + 4], frame.data[start + 5]};
    target.port = {frame.data[start + 2], frame.data[start + 3]};
    check(udp_length == ip_length - 20, $sformatf("UDP length %0d in an IPv4 datagram of %0d", udp_length, ip_length));
    check(14 + ip_length + 4 == length || (14 + ip_length < 60 && length == 64),
          $sformatf("IPv4 length %0d in a frame of %0d bytes", ip_length, length));
    check({frame.data[start + 6], frame.data[start + 7]} == 16'h0000, "UDP checksum is not 0");
    start += 8;
    if ({frame.data[start - 8], frame.data[start - 7]} == reg_port_now) begin
      for (int i = 0; i < udp_length - 8; i++) reply_payload[reply_tail % RING][i] = frame.data[start + i];
      reply_length[reply_tail % RING] = udp_length - 8;
      reply_to[reply_tail % RING] = target;
      reply_tail++;
    end else if ({frame.data[start - 8], frame.data[start - 7]} == event_port_now) begin
      for (int i = 0; i < udp_length - 8; i++) event_payload[event_tail % RING][i] = frame.data[start + i];
      event_length[event_tail % RING] = udp_length - 8;
      event_to[event_tail % RING] = target;
      event_tail++;
    end else begin
      check(0, $sformatf("UDP datagram from port %0d", {frame.data[start - 8], frame.data[start - 7]}));
      other_tail++;
    end
  endfunction

  // Host transmit side: RXC edge aligned, low nibble with the rising edge
  byte unsigned out_frame [MAX_FRAME];
  int           out_length;

  task automatic transmit(input int length);
    byte unsigned octet;
    @(posedge rxc);
    for (int i = -8; i < length; i++) begin
      octet = (i < -1) ? 8'h55 : (i == -1) ? 8'hD5 : out_frame[i];
      rgmii_rxd = octet[3:0];
      rgmii_rx_ctl = 1'b1;
      @(negedge rxc);
      rgmii_rxd = octet[7:4];
      @(posedge rxc);
    end
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd = '0;
    repeat (16) @(posedge rxc);
  endtask

  // Appends the FCS, good or spoiled, later length bytes
  function automatic int add_fcs(input int length, input bit bad);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) crc = crc32_step(crc, out_frame[i]);
    crc = ~crc ^ 32'(bad);
    for (int i = 0; i < 4; i++) out_frame[length + i] = crc[i * 8 +: 8];
    return length + 4;
  endfunction

  function automatic void put_ethernet(input logic [47:0] destination, input logic [47:0] source,
                                       input logic [15:0] ether_type);
    for (int i = 0; i < 6; i++) begin
      out_frame[i] = destination[47 - i * 8 -: 8];
      out_frame[6 + i] = source[47 - i * 8 -: 8];
    end
    out_frame[12] = ether_type[15:8];
    out_frame[13] = ether_type[7:0];
  endfunction

  // UDP datagram from a host to the board; returns the frame length with FCS
  byte unsigned payload [MAX_FRAME];

  function automatic int build_udp(input host_t host, input logic [15:0] port, input int payload_length,
                                   input bit bad_fcs, input bit bad_checksum, input logic [47:0] to_mac,
                                   input logic [31:0] to_ip);
    logic [15:0] sum, total;
    int          length;
    put_ethernet(to_mac, host.mac, 16'h0800);
    total = 16'(20 + 8 + payload_length);
    out_frame[14] = 8'h45;
    out_frame[15] = 8'h00;
    {out_frame[16], out_frame[17]} = total;
    {out_frame[18], out_frame[19]} = 16'h1234;
    {out_frame[20], out_frame[21]} = 16'h4000;
    out_frame[22] = 8'd64;
    out_frame[23] = 8'd17;
    {out_frame[24], out_frame[25]} = 16'h0000;
    {out_frame[26], out_frame[27], out_frame[28], out_frame[29]} = host.ip;
    {out_frame[30], out_frame[31], out_frame[32], out_frame[33]} = to_ip;
    sum = 16'h0000;
    for (int i = 14; i < 34; i += 2) sum = ones_add(sum, {out_frame[i], out_frame[i + 1]});
    {out_frame[24], out_frame[25]} = ~sum ^ 16'(bad_checksum);
    {out_frame[34], out_frame[35]} = host.port;
    {out_frame[36], out_frame[37]} = port;
    {out_frame[38], out_frame[39]} = 16'(8 + payload_length);
    {out_frame[40], out_frame[41]} = 16'h0000;
    for (int i = 0; i < payload_length; i++) out_frame[42 + i] = payload[i];
    length = 42 + payload_length;
    while (length < 60) out_frame[length++] = 8'h00;
    return add_fcs(length, bad_fcs);
  endfunction

  task automatic send_udp(input host_t host, input logic [15:0] port, input int payload_length);
    transmit(build_udp(host, port, payload_length, 1'b0, 1'b0, board_mac_now, board_ip_now));
  endtask

  task automatic send_credit(input host_t host, input logic [31:0] magic, input logic [31:0] count,
                             input int length);
    {payload[0], payload[1], payload[2], payload[3]} = magic;
    {payload[4], payload[5], payload[6], payload[7]} = count;
    for (int i = 8; i < 16; i++) payload[i] = 8'hEE;
    send_udp(host, EVENT_PORT, length);
  endtask

  task automatic send_arp(input host_t host, input logic [31:0] target_ip);
    put_ethernet(48'hFFFF_FFFF_FFFF, host.mac, 16'h0806);
    {out_frame[14], out_frame[15]} = 16'h0001;
    {out_frame[16], out_frame[17]} = 16'h0800;
    out_frame[18] = 8'd6;
    out_frame[19] = 8'd4;
    {out_frame[20], out_frame[21]} = 16'h0001;
    for (int i = 0; i < 6; i++) out_frame[22 + i] = host.mac[47 - i * 8 -: 8];
    {out_frame[28], out_frame[29], out_frame[30], out_frame[31]} = host.ip;
    for (int i = 0; i < 6; i++) out_frame[32 + i] = 8'h00;
    {out_frame[38], out_frame[39], out_frame[40], out_frame[41]} = target_ip;
    for (int i = 42; i < 60; i++) out_frame[i] = 8'h00;
    transmit(add_fcs(60, 1'b0));
  endtask

  // Register requests: words in, reply words out
  logic [31:0] request [200];
  logic [31:0] reply [200];
  int          reply_words;

  task automatic register_exchange(input host_t host, input int words, input bit reply_expected,
                                   input string what);
    int first_tail, waited;
    for (int i = 0; i < words; i++)
      {payload[i * 4], payload[i * 4 + 1], payload[i * 4 + 2], payload[i * 4 + 3]} = request[i];
    first_tail = reply_tail;
    send_udp(host, REG_PORT, words * 4);
    waited = 0;
    while (reply_tail == first_tail && waited < 4000) begin
      @(posedge core80);
      waited++;
    end
    reply_words = 0;
    if (!reply_expected) begin
      check(reply_tail == first_tail, $sformatf("%s: a reply came", what));
      return;
    end
    check(reply_tail != first_tail, $sformatf("%s: no reply", what));
    if (reply_tail == first_tail) return;
    check(reply_tail == first_tail + 1, $sformatf("%s: %0d replies", what, reply_tail - first_tail));
    check(reply_to[first_tail % RING] == host, $sformatf("%s: reply sent to %h %h %0d", what,
          reply_to[first_tail % RING].mac, reply_to[first_tail % RING].ip, reply_to[first_tail % RING].port));
    check(reply_length[first_tail % RING] % 4 == 0, $sformatf("%s: reply of %0d bytes", what, reply_length[first_tail % RING]));
    reply_words = reply_length[first_tail % RING] / 4;
    for (int i = 0; i < reply_words && i < 200; i++)
      reply[i] = {reply_payload[first_tail % RING][i * 4], reply_payload[first_tail % RING][i * 4 + 1],
                  reply_payload[first_tail % RING][i * 4 + 2], reply_payload[first_tail % RING][i * 4 + 3]};
  endtask

  // A request of operations: each is op, address and data
  logic [7:0]  op_code [64];
  logic [15:0] op_address [64];
  logic [31:0] op_data [64];
  int          op_count;
  logic [31:0] sequence_number = 32'h0000_1000;

  task automatic add_op(input logic [7:0] code, input logic [15:0] address, input logic [31:0] data);
    op_code[op_count] = code;
    op_address[op_count] = address;
    op_data[op_count] = data;
    op_count++;
  endtask

  task automatic run_ops(input host_t host, input string what);
    sequence_number++;
    request[0] = sequence_number;
    for (int i = 0; i < op_count; i++) begin
      request[1 + i * 2] = {op_code[i], 8'h00, op_address[i]};
      request[2 + i * 2] = op_data[i];
    end
    register_exchange(host, 1 + op_count * 2, 1'b1, what);
    if (reply_words == 0) return;
    check(reply_words == 2 + op_count * 2, $sformatf("%s: reply of %0d words for %0d operations", what, reply_words, op_count));
    check(reply[0] == sequence_number, $sformatf("%s: reply sequence %h", what, reply[0]));
  endtask

  // Status of operation i and the data it returned
  function automatic logic [7:0] op_status(input int i);
    return reply[2 + i * 2][23:16];
  endfunction

  function automatic logic [31:0] op_result(input int i);
    return reply[3 + i * 2];
  endfunction

  task automatic expect_op(input int i, input logic [7:0] status_code, input bit check_data, input logic [31:0] data,
                           input string what);
    if (reply_words < 4 + i * 2) return;
    check(reply[2 + i * 2] == {op_code[i], status_code, op_address[i]},
          $sformatf("%s: operation %0d echoed as %h, expected %h", what, i, reply[2 + i * 2],
                    {op_code[i], status_code, op_address[i]}));
    if (check_data)
      check(op_result(i) == data, $sformatf("%s: operation %0d at %h gave %h, expected %h", what, i, op_address[i],
                                           op_result(i), data));
  endtask

  // Register map with defaults and a value to write, and what it reads back as
  typedef struct {
    logic [15:0] address;
    logic [31:0] default_value;
    logic [31:0] written;
    logic [31:0] read_back;
  } rw_register_t;

  localparam int RW_COUNT = 22;
  rw_register_t rw_map [RW_COUNT] = '{
    '{16'h00C, 32'h0000_0001, 32'h0000_0000, 32'h0000_0000},
    '{16'h028, 32'h0000_0000, 32'hDEAD_BEEF, 32'hDEAD_BEEF},
    '{16'h100, 32'h00FF_FFFF, 32'h00A5_A5A5, 32'h00A5_A5A5},
    '{16'h104, 32'd80,        32'd123,       32'd123},
    '{16'h108, 32'd880,       32'd1000,      32'd1000},
    '{16'h10C, 32'd4000,      32'd5000,      32'd5000},
    '{16'h110, 32'd100,       32'd77,        32'd77},
    '{16'h114, 32'd1600000,   32'd1000000,   32'd1000000},
    '{16'h118, 32'd1800000,   32'd1700000,   32'd1700000},
    '{16'h11C, 32'd512,       32'd600,       32'd600},
    '{16'h120, 32'd256,       32'd300,       32'd300},
    '{16'h124, 32'd128,       32'd100,       32'd100},
    '{16'h128, 32'd1024,      32'd1500,      32'd1500},
    '{16'h12C, 32'h1A48_9200, 32'h1234_5678, 32'h1234_5678},
    '{16'h130, 32'h36B6_C91B, 32'h0ABC_DEF1, 32'h0ABC_DEF1},
    '{16'h134, 32'h0003_BFFE, 32'h0002_AAAA, 32'h0002_AAAA},
    '{16'h138, 32'd800000,    32'd900000,    32'd900000},
    '{16'h140, 32'h0000_0200, 32'h0000_0200, 32'h0000_0200},
    '{16'h144, 32'h0000_0010, 32'h0000_0010, 32'h0000_0010},
    '{16'h148, 32'hC0A8_010A, 32'hC0A8_010A, 32'hC0A8_010A},
    '{16'h14C, 32'h1388_1389, 32'h1388_1389, 32'h1388_1389},
    '{16'h150, 32'h0000_0000, 32'h0000_0005, 32'h0000_0005}};

  // Read-only registers and what they read
  localparam int RO_COUNT = 42;
  localparam logic [15:0] RO_MAP [RO_COUNT] = '{
    16'h000, 16'h004, 16'h008, 16'h010, 16'h014, 16'h018, 16'h01C, 16'h020, 16'h024,
    16'h200, 16'h204, 16'h208, 16'h20C, 16'h210, 16'h214, 16'h218, 16'h21C, 16'h220, 16'h224,
    16'h228, 16'h22C, 16'h230, 16'h234, 16'h238, 16'h23C, 16'h240, 16'h244, 16'h248, 16'h24C,
    16'h250, 16'h254, 16'h258, 16'h25C, 16'h260, 16'h264, 16'h268, 16'h26C, 16'h270,
    16'h274, 16'h278, 16'h27C, 16'h280};

  // Expected value of a read-only register, and whether this harness can know it
  function automatic bit ro_expected(input logic [15:0] address, output logic [31:0] value);
    case (address)
      16'h000: value = 32'h5056_4451;
      16'h004: value = 32'h0100_0018;
      16'h008: value = 32'h0000_0000;
      16'h010: value = {24'd0, clock_loss_now, 7'h35};
      16'h214: value = 32'(credits);
      16'h23C: value = events_sent;
      16'h240: value = datagrams_sent;
      16'h258: value = rx_bad_frames;
      16'h25C: value = register_requests;
      16'h274: value = tx_lost_datagrams;
      default: value = reads_as(address);
    endcase
    return 1'b1;
  endfunction

  // Extractor stand-ins: rings of whole datagrams, offered word by word
  localparam int DG_RING = 16;
  logic [31:0] dg_memory [4][DG_RING][368];
  int          dg_length [4][DG_RING];
  int          dg_head [4], dg_tail [4], dg_position [4];
  logic [3:0]  dg_taken = '0;

  initial
    for (int e = 0; e < 4; e++) begin
      dg_head[e] = 0;
      dg_tail[e] = 0;
      dg_position[e] = 0;
    end

  always @(negedge core80) dg_taken <= dg_valid & dg_ready;

  always @(posedge core80) begin
    for (int e = 0; e < 4; e++) begin
      if (dg_taken[e]) begin
        if (dg_position[e] == dg_length[e][dg_head[e] % DG_RING] - 1) begin
          dg_position[e] = 0;
          dg_head[e]++;
        end else dg_position[e]++;
      end
      dg_valid[e] <= dg_head[e] != dg_tail[e];
      dg_data[e]  <= dg_memory[e][dg_head[e] % DG_RING][dg_position[e]];
      dg_first[e] <= dg_position[e] == 0;
      dg_last[e]  <= dg_position[e] == dg_length[e][dg_head[e] % DG_RING] - 1;
      dg_words[e] <= 9'(dg_length[e][dg_head[e] % DG_RING]);
    end
  end

  // Datagrams offered, by event number, to match against what the host receives
  localparam int OFFERS = 64;
  logic [31:0] offered [OFFERS][368];
  int          offered_length [OFFERS];
  int          offered_extractor [OFFERS];
  localparam logic [31:0] FIRST_EVENT = 32'h0000_0100;
  logic [31:0] next_event = FIRST_EVENT;
  int          events_checked = 0;
  int          next_sequence = 0;
  int          event_head = 0;
  int          last_event_of [4];

  function automatic logic [31:0] offer(input int extractor, input int event_words, input bit last);
    int length;
    logic [31:0] number;
    number = next_event;
    next_event++;
    length = 5 + event_words;
    dg_memory[extractor][dg_tail[extractor] % DG_RING][0] = {8'hE1, 8'h00, last, 7'h00, 8'h00};
    dg_memory[extractor][dg_tail[extractor] % DG_RING][1] = number;
    dg_memory[extractor][dg_tail[extractor] % DG_RING][2] = $urandom;
    dg_memory[extractor][dg_tail[extractor] % DG_RING][3] = {16'd200, 16'h0000};
    dg_memory[extractor][dg_tail[extractor] % DG_RING][4] = $urandom & 32'h00FF_FFFF;
    for (int i = 5; i < length; i++) dg_memory[extractor][dg_tail[extractor] % DG_RING][i] = $urandom;
    dg_length[extractor][dg_tail[extractor] % DG_RING] = length;
    for (int i = 0; i < length; i++) offered[number - FIRST_EVENT][i] = dg_memory[extractor][dg_tail[extractor] % DG_RING][i];
    offered_length[number - FIRST_EVENT] = length;
    offered_extractor[number - FIRST_EVENT] = extractor;
    dg_tail[extractor]++;
    return number;
  endfunction

  // Checks every event datagram received since the last call, all to one destination
  task automatic check_events(input host_t destination, input string what);
    while (event_head != event_tail) begin
      logic [31:0] words [368];
      int          count, number;
      count = event_length[event_head % RING] / 4;
      for (int i = 0; i < count && i < 368; i++)
        words[i] = {event_payload[event_head % RING][i * 4], event_payload[event_head % RING][i * 4 + 1],
                    event_payload[event_head % RING][i * 4 + 2], event_payload[event_head % RING][i * 4 + 3]};
      number = int'(words[1] - FIRST_EVENT);
      check(event_to[event_head % RING] == destination,
            $sformatf("%s: event %0h sent to %h %h %0d", what, words[1], event_to[event_head % RING].mac,
                      event_to[event_head % RING].ip, event_to[event_head % RING].port));
      if (number < 0 || number >= OFFERS || offered_length[number] == 0)
        check(0, $sformatf("%s: event %0h never offered or sent twice", what, words[1]));
      else begin
        check(count == offered_length[number], $sformatf("%s: event %0h of %0d words, offered %0d", what, words[1],
                                                          count, offered_length[number]));
        for (int i = 0; i < count && i < offered_length[number]; i++) begin
          logic [31:0] want;
          want = offered[number][i];
          if (i == 3) want[15:0] = 16'(next_sequence);
          check(words[i] == want, $sformatf("%s: event %0h word %0d is %h, expected %h", what, words[1], i, words[i], want));
        end
        check(number > last_event_of[offered_extractor[number]],
              $sformatf("%s: event %0h of extractor %0d out of order", what, words[1], offered_extractor[number]));
        last_event_of[offered_extractor[number]] = number;
        offered_length[number] = 0;
      end
      next_sequence++;
      events_checked++;
      event_head++;
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core80);
  endtask

  // Waits until the event stream has gone quiet
  task automatic settle();
    int last;
    do begin
      last = event_tail;
      wait_core(2000);
    end while (event_tail != last);
  endtask

  initial begin
    logic [31:0] value, earlier, later;
    int          tail, chain_before;
    broken = $test$plusargs("break");
    for (int e = 0; e < 4; e++) last_event_of[e] = -1;
    for (int i = 0; i < OFFERS; i++) offered_length[i] = 0;

    repeat (4) @(posedge core80);
    core_rst <= 1'b0;
    @(posedge tx125);
    tx_rst <= 1'b0;
    @(posedge rxc);
    rx_rst <= 1'b0;
    wait_core(1000);
    check(mdc == 1'b0, "MDC is not held low");
    check(mdio === 1'bz, "MDIO is not released");
    check(phy_reset_n == 1'b1, "PHY reset not released with PLL_ETH locked");

    // ARP for the board, then for another address
    tail = arp_tail;
    send_arp(HOST_A, BOARD_IP);
    wait_core(400);
    check(arp_tail == tail + 1, $sformatf("%0d ARP replies to a request for the board", arp_tail - tail));
    if (arp_tail == tail + 1) begin
      byte unsigned want [42];
      want = '{8'h02, 8'hAA, 8'h00, 8'h00, 8'h00, 8'h01,  8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h10,
               8'h08, 8'h06, 8'h00, 8'h01, 8'h08, 8'h00, 8'h06, 8'h04, 8'h00, 8'h02,
               8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h10,  8'hC0, 8'hA8, 8'h01, 8'h0A,
               8'h02, 8'hAA, 8'h00, 8'h00, 8'h00, 8'h01,  8'hC0, 8'hA8, 8'h01, 8'h01};
      check(arp_length[tail % RING] == 64, $sformatf("ARP reply of %0d bytes, expected 64 with padding", arp_length[tail % RING]));
      for (int i = 0; i < 42; i++)
        check(arp_frame[tail % RING][i] == want[i], $sformatf("ARP reply byte %0d is %h, expected %h", i,
                                                               arp_frame[tail % RING][i], want[i]));
    end
    tail = arp_tail;
    send_arp(HOST_A, 32'hC0A8_010B);
    wait_core(400);
    check(arp_tail == tail, "ARP request for another address answered");

    // Register protocol: one read
    op_count = 0;
    add_op(8'd1, 16'h000, 32'hFFFF_FFFF);
    run_ops(HOST_A, "ID read");
    check(reply_words < 2 || reply[1] == 32'd0, $sformatf("ID read status %h", reply[1]));
    expect_op(0, 8'd0, 1'b1, 32'h5056_4451 ^ 32'(broken), "ID read");
    check(reply_words == 0 || 14 + 20 + 8 + reply_words * 4 < 60, "short reply is not short enough to test padding");

    // Defaults of every RW register, none of them over the status chain
    chain_before = chain_reads;
    op_count = 0;
    for (int i = 0; i < RW_COUNT; i++) add_op(8'd1, rw_map[i].address, 32'd0);
    add_op(8'd1, 16'h02C, 32'd0);
    run_ops(HOST_A, "defaults");
    for (int i = 0; i < RW_COUNT; i++) expect_op(i, 8'd0, 1'b1, rw_map[i].default_value, "defaults");
    expect_op(RW_COUNT, 8'd0, 1'b1, 32'd0, "defaults");
    check(chain_reads == chain_before, $sformatf("%0d status chain reads for settings", chain_reads - chain_before));

    // Write every RW register, then read them back in a second request
    op_count = 0;
    for (int i = 0; i < RW_COUNT; i++) add_op(8'd2, rw_map[i].address, rw_map[i].written);
    run_ops(HOST_A, "writes");
    check(reply_words < 2 || reply[1] == 32'd0, $sformatf("writes status %h", reply[1]));
    for (int i = 0; i < RW_COUNT; i++) expect_op(i, 8'd0, 1'b1, rw_map[i].written, "writes");
    op_count = 0;
    for (int i = 0; i < RW_COUNT; i++) add_op(8'd1, rw_map[i].address, 32'd0);
    run_ops(HOST_A, "read back");
    for (int i = 0; i < RW_COUNT; i++) expect_op(i, 8'd0, 1'b1, rw_map[i].read_back, "read back");
    check(settings.accept_requests == 1'b0 && settings.scratch == 32'hDEAD_BEEF && settings.lane_enable == 26'h0A5A5A5 &&
          settings.tolerance == 16'd123 && settings.cap == 16'd1000 && settings.dead_timeout == 16'd5000 &&
          settings.latency == 16'd77 && settings.retention == 32'd1000000 && settings.expiry == 32'd1700000 &&
          settings.pool_low_mark == 13'd600 && settings.pool_busy_mark == 13'd300 &&
          settings.pool_critical_mark == 13'd100 && settings.busy_queue_level == 12'd1500 &&
          settings.region_map == {18'h2AAAA, 30'h0ABCDEF1, 30'h12345678} && settings.refuse_time == 32'd900000 &&
          settings.ecc_inject == 4'h5, "settings outputs do not follow the writes");

    // Clipping of LATENCY and RETENTION, CONTROL bit 1 reads back 0, ECC_INJECT arm clears
    op_count = 0;
    add_op(8'd2, 16'h110, 32'd200);
    add_op(8'd1, 16'h110, 32'd0);
    add_op(8'd2, 16'h110, 32'd10);
    add_op(8'd1, 16'h110, 32'd0);
    add_op(8'd2, 16'h114, 32'd2000000);
    add_op(8'd1, 16'h114, 32'd0);
    add_op(8'd2, 16'h00C, 32'd1);
    add_op(8'd1, 16'h00C, 32'd0);
    add_op(8'd2, 16'h150, 32'h0000_000D);
    add_op(8'd1, 16'h150, 32'd0);
    run_ops(HOST_A, "clipping");
    expect_op(1, 8'd0, 1'b1, 32'd116, "LATENCY above the maximum");
    expect_op(3, 8'd0, 1'b1, 32'd50, "LATENCY below the minimum");
    expect_op(5, 8'd0, 1'b1, 32'd1600000, "RETENTION above the maximum");
    expect_op(7, 8'd0, 1'b1, 32'd1, "CONTROL");
    expect_op(9, 8'd0, 1'b1, 32'h0000_000D, "ECC_INJECT armed");
    @(posedge core80);
    ecc_inject_done <= 1'b1;
    @(posedge core80);
    ecc_inject_done <= 1'b0;
    op_count = 0;
    add_op(8'd1, 16'h150, 32'd0);
    run_ops(HOST_A, "ECC_INJECT after the error went in");
    expect_op(0, 8'd0, 1'b1, 32'h0000_0005, "ECC_INJECT after the error went in");

    // Read-only registers read their inputs and refuse writes
    chain_before = chain_reads;
    op_count = 0;
    for (int i = 0; i < RO_COUNT; i++) add_op(8'd1, RO_MAP[i], 32'd0);
    run_ops(HOST_A, "read-only reads");
    for (int i = 0; i < RO_COUNT; i++) begin
      bit known;
      known = ro_expected(RO_MAP[i], value);
      expect_op(i, 8'd0, known, value, "read-only reads");
    end
    check(chain_reads - chain_before == STATUS_COUNT,
          $sformatf("%0d status chain reads for %0d status words", chain_reads - chain_before, STATUS_COUNT));
    chain_before = chain_reads;
    op_count = 0;
    for (int i = 0; i < RO_COUNT; i++) add_op(8'd2, RO_MAP[i], 32'h0BAD_0000 | 32'(i));
    run_ops(HOST_A, "read-only writes");
    check(chain_reads == chain_before, $sformatf("%0d status chain reads for refused writes", chain_reads - chain_before));
    check(reply_words < 2 || reply[1] == 32'd3, $sformatf("read-only writes status %h", reply[1]));
    for (int i = 0; i < RO_COUNT; i++) expect_op(i, 8'd3, 1'b0, 32'd0, "read-only writes");
    op_count = 0;
    add_op(8'd1, 16'h000, 32'd0);
    add_op(8'd1, 16'h004, 32'd0);
    add_op(8'd1, 16'h200, 32'd0);
    run_ops(HOST_A, "read-only after writes");
    expect_op(0, 8'd0, 1'b1, 32'h5056_4451, "read-only after writes");
    expect_op(1, 8'd0, 1'b1, 32'h0100_0018, "read-only after writes");
    expect_op(2, 8'd0, 1'b1, status_value(16'h200), "read-only after writes");

    // Every error code in one request; the status word holds the first failing code
    op_count = 0;
    add_op(8'd1, 16'h000, 32'd0);            // 0 done
    add_op(8'd3, 16'h028, 32'h1111_1111);    // 1 bad operation
    add_op(8'd1, 16'h3FC, 32'd0);            // 2 unmapped
    add_op(8'd2, 16'h000, 32'h2222_2222);    // 3 read only
    add_op(8'd1, 16'h028, 32'd0);            // 4 SCRATCH unchanged
    add_op(8'd2, 16'h029, 32'h3333_3333);    // 5 unaligned
    add_op(8'd1, 16'h5C0, 32'd0);            // 6 lane 7 counter 0, no answer
    add_op(8'd1, 16'h4D0, 32'd0);            // 7 lane 3 counter 4
    add_op(8'd1, 16'h4E4, 32'd0);            // 8 lane 3 counter 9, not mapped
    add_op(8'd1, 16'h1000, 32'd0);           // 9 lane 48 counter 0, beyond the build
    add_op(8'd1, 16'hA00, 32'd0);            // 10 lane 24 counter 0, beyond the build
    add_op(8'd1, 16'h9FC, 32'd0);            // 11 lane 23 counter 15, STATE
    add_op(8'd0, 16'h028, 32'd0);            // 12 bad operation 0
    run_ops(HOST_A, "error codes");
    check(reply_words < 2 || reply[1] == 32'd1, $sformatf("error codes status %h, expected 1", reply[1]));
    expect_op(0, 8'd0, 1'b1, 32'h5056_4451, "error codes");
    expect_op(1, 8'd1, 1'b0, 32'd0, "error codes");
    expect_op(2, 8'd2, 1'b1, 32'd0, "error codes");
    expect_op(3, 8'd3, 1'b0, 32'd0, "error codes");
    expect_op(4, 8'd0, 1'b1, 32'hDEAD_BEEF, "error codes");
    expect_op(5, 8'd2, 1'b0, 32'd0, "error codes");
    expect_op(6, 8'd2, 1'b1, 32'hDEAD_DEAD, "error codes");
    expect_op(7, 8'd0, 1'b1, lane_counter(5'd3, 4'd4) ^ 32'(broken), "error codes");
    expect_op(8, 8'd2, 1'b1, 32'd0, "error codes");
    expect_op(9, 8'd2, 1'b1, 32'd0, "error codes");
    expect_op(10, 8'd2, 1'b1, 32'd0, "error codes");
    expect_op(11, 8'd0, 1'b1, lane_counter(5'd23, 4'd15) ^ 32'(broken), "error codes");
    expect_op(12, 8'd1, 1'b0, 32'd0, "error codes");
    check(stat_last_lane == 5'd23 && stat_last_index == 4'd15,
          $sformatf("last bridge request lane %0d counter %0d", stat_last_lane, stat_last_index));
    check(stat_requests == 3, $sformatf("%0d bridge requests, expected 3", stat_requests));
    op_count = 0;
    add_op(8'd1, 16'h028, 32'd0);
    add_op(8'd1, 16'h000, 32'd0);
    add_op(8'd1, 16'h00C, 32'd0);
    run_ops(HOST_A, "after the failures");
    expect_op(0, 8'd0, 1'b1, 32'hDEAD_BEEF, "after the failures");
    expect_op(1, 8'd0, 1'b1, 32'h5056_4451, "after the failures");
    expect_op(2, 8'd0, 1'b1, 32'd1, "after the failures");

    // An answer that comes after the give-up is not taken for the next lane read
    value = stat_requests;
    op_count = 0;
    add_op(8'd1, 16'h648, 32'd0);            // lane 9 counter 2, answers too late
    add_op(8'd1, 16'h4D4, 32'd0);            // lane 3 counter 5
    add_op(8'd1, 16'h4D0, 32'd0);            // lane 3 counter 4
    run_ops(HOST_A, "late lane answer");
    expect_op(0, 8'd2, 1'b1, 32'hDEAD_DEAD, "late lane answer");
    expect_op(1, 8'd0, 1'b1, lane_counter(5'd3, 4'd5) ^ 32'(broken), "late lane answer");
    expect_op(2, 8'd0, 1'b1, lane_counter(5'd3, 4'd4), "late lane answer");
    check(stat_requests == value + 3, $sformatf("%0d bridge requests taken for three reads", stat_requests - value));

    // 64 operations: write and read back SCRATCH, the later value stays
    op_count = 0;
    for (int i = 0; i < 32; i++) begin
      add_op(8'd2, 16'h028, 32'hA000_0000 + 32'(i));
      add_op(8'd1, 16'h028, 32'd0);
    end
    run_ops(HOST_B, "64 operations");
    for (int i = 0; i < 64; i++) expect_op(i, 8'd0, 1'b1, 32'hA000_0000 + 32'(i / 2), "64 operations");

    // Malformed lengths: only the sequence number and status 4, nothing runs
    request[0] = 32'h0000_7001;
    register_exchange(HOST_A, 1, 1'b1, "no operations");
    check(reply_words == 2 && reply[0] == 32'h0000_7001 && reply[1] == 32'd4,
          $sformatf("no operations: %0d words, %h %h", reply_words, reply[0], reply[1]));
    request[0] = 32'h0000_7002;
    request[1] = {8'd2, 8'd0, 16'h028};
    request[2] = 32'h5555_5555;
    request[3] = {8'd1, 8'd0, 16'h028};
    register_exchange(HOST_A, 4, 1'b1, "half an operation");
    check(reply_words == 2 && reply[0] == 32'h0000_7002 && reply[1] == 32'd4,
          $sformatf("half an operation: %0d words, %h %h", reply_words, reply[0], reply[1]));
    request[0] = 32'h0000_7003;
    for (int i = 0; i < 65; i++) begin
      request[1 + i * 2] = {8'd2, 8'd0, 16'h028};
      request[2 + i * 2] = 32'h6666_6666;
    end
    register_exchange(HOST_A, 131, 1'b1, "65 operations");
    check(reply_words == 2 && reply[0] == 32'h0000_7003 && reply[1] == 32'd4,
          $sformatf("65 operations: %0d words, %h %h", reply_words, reply[0], reply[1]));
    op_count = 0;
    add_op(8'd1, 16'h028, 32'd0);
    run_ops(HOST_A, "after malformed requests");
    expect_op(0, 8'd0, 1'b1, 32'hA000_001F, "after malformed requests");

    // Replay: the same sequence number gets the previous reply and runs nothing again, from
    // the same host, after a malformed request (which is not remembered), and from another host
    op_count = 0;
    add_op(8'd2, 16'h028, 32'h0000_0031);
    add_op(8'd1, 16'h25C, 32'd0);
    run_ops(HOST_A, "replayed request");
    begin
      logic [31:0] first_reply [8];
      int          first_words;
      logic [31:0] replayed_sequence;
      first_words = reply_words;
      for (int i = 0; i < 8; i++) first_reply[i] = reply[i];
      replayed_sequence = sequence_number;
      for (int round = 0; round < 3; round++) begin
        string name;
        name = round == 0 ? "replay to the same host" : round == 1 ? "replay to another host" :
               "replay after a malformed request";
        if (round == 2) begin
          request[0] = replayed_sequence + 1;
          request[1] = {8'd2, 8'd0, 16'h028};
          register_exchange(HOST_A, 2, 1'b1, "malformed between");
          check(reply_words == 2 && reply[1] == 32'd4, $sformatf("malformed between: %0d words, status %h",
                                                                 reply_words, reply[1]));
        end
        request[0] = replayed_sequence;
        request[1] = {8'd2, 8'd0, 16'h028};
        request[2] = 32'h0000_0032 + 32'(round);
        request[3] = {8'd1, 8'd0, 16'h25C};
        request[4] = 32'd0;
        register_exchange(round == 1 ? HOST_C : HOST_A, 5, 1'b1, name);
        check(reply_words == first_words, $sformatf("%s: %0d words, first reply %0d", name, reply_words, first_words));
        for (int i = 0; i < first_words && i < 8; i++)
          check(reply[i] == first_reply[i], $sformatf("%s: word %0d is %h, first reply %h", name, i, reply[i], first_reply[i]));
      end
      earlier = first_reply[5];
    end
    op_count = 0;
    add_op(8'd1, 16'h028, 32'd0);
    add_op(8'd1, 16'h25C, 32'd0);
    run_ops(HOST_A, "after the replays");
    expect_op(0, 8'd0, 1'b1, 32'h0000_0031, "after the replays");
    later = op_result(1);
    check(later - earlier == 32'd5, $sformatf("REGISTER_REQUESTS went from %0d to %0d over five requests", earlier, later));

    // Bad frames are dropped and counted, frames for others are dropped silently. Each
    // carries its own write to SCRATCH, so a frame that got through shows in the read.
    for (int kind = 0; kind < 7; kind++) begin
      string name;
      logic [47:0] to_mac;
      logic [31:0] to_ip;
      logic [15:0] port;
      int          length;
      name = kind == 0 ? "bad FCS" : kind == 1 ? "bad IPv4 header checksum" : kind == 2 ? "runt of 44 bytes" :
             kind == 3 ? "giant of 1520 bytes" : kind == 4 ? "another MAC" : kind == 5 ? "another IP" : "another port";
      earlier = rx_bad_frames;
      tail = reply_tail;
      request[0] = 32'h0000_8000 + 32'(kind);
      request[1] = {8'd2, 8'd0, 16'h028};
      request[2] = 32'h0000_BAD0 + 32'(kind);
      for (int i = 0; i < 3; i++)
        {payload[i * 4], payload[i * 4 + 1], payload[i * 4 + 2], payload[i * 4 + 3]} = request[i];
      to_mac = kind == 4 ? 48'h02_00_00_00_00_99 : board_mac_now;
      to_ip = kind == 5 ? 32'hC0A8_0163 : board_ip_now;
      port = kind == 6 ? 16'd5002 : REG_PORT;
      length = build_udp(HOST_A, port, 12, kind == 0, kind == 1, to_mac, to_ip);
      if (kind == 2) length = add_fcs(40, 1'b0);
      if (kind == 3) begin
        for (int i = 42; i < 1516; i++) out_frame[i] = 8'h22;
        length = add_fcs(1516, 1'b0);
      end
      transmit(length);
      wait_core(400);
      check(reply_tail == tail, $sformatf("%s: the board replied with %0d bytes, status word %h", name,
            reply_length[tail % RING], {reply_payload[tail % RING][4], reply_payload[tail % RING][5],
            reply_payload[tail % RING][6], reply_payload[tail % RING][7]}));
      check(rx_bad_frames - earlier == (kind < 4 ? 32'd1 : 32'd0),
            $sformatf("%s: %0d bad frames counted", name, rx_bad_frames - earlier));
    end
    earlier = rx_bad_frames;
    op_count = 0;
    add_op(8'd1, 16'h028, 32'd0);
    add_op(8'd1, 16'h258, 32'd0);
    run_ops(HOST_A, "after bad frames");
    expect_op(0, 8'd0, 1'b1, 32'h0000_0031, "after bad frames");
    expect_op(1, 8'd0, 1'b1, earlier, "after bad frames");

    // CONTROL bit 1 clears the counters, the clock-loss bit of STATUS included
    @(posedge core80);
    clock_loss_now <= 1'b1;
    wait_core(4);
    clock_loss_now <= 1'b0;
    op_count = 0;
    add_op(8'd1, 16'h010, 32'd0);
    run_ops(HOST_A, "clock loss seen");
    expect_op(0, 8'd0, 1'b1, 32'h0000_00B5, "clock loss seen");
    value = clear_pulses;
    op_count = 0;
    add_op(8'd2, 16'h00C, 32'h0000_0003);
    run_ops(HOST_A, "clear counters");
    wait_core(20);
    check(clear_pulses == value + 1, $sformatf("%0d clear pulses for one write", clear_pulses - value));
    op_count = 0;
    add_op(8'd1, 16'h010, 32'd0);
    add_op(8'd1, 16'h258, 32'd0);
    add_op(8'd1, 16'h00C, 32'd0);
    run_ops(HOST_A, "after the clear");
    expect_op(0, 8'd0, 1'b1, 32'h0000_0035, "after the clear");
    expect_op(1, 8'd0, 1'b1, 32'd0, "after the clear");
    expect_op(2, 8'd0, 1'b1, 32'd1, "after the clear");

    // Every counter reads 0 after the clear and counts on, and the levels and pointers
    // keep their values. The stand-ins stand still while they are read.
    op_count = 0;
    for (int i = 0; i < RO_COUNT; i++) add_op(8'd1, RO_MAP[i], 32'd0);
    run_ops(HOST_A, "every register after the clear");
    for (int i = 0; i < RO_COUNT; i++) begin
      bit known;
      known = ro_expected(RO_MAP[i], value);
      if (is_counter(RO_MAP[i])) check(value == 32'd0, $sformatf("%h reads %h after the clear", RO_MAP[i], value));
      else if (RO_MAP[i] inside {16'h200, 16'h204, 16'h208, 16'h20C, 16'h210, 16'h264})
        check(value == status_value(RO_MAP[i]), $sformatf("level %h changed by the clear", RO_MAP[i]));
      expect_op(i, 8'd0, known, value, "every register after the clear");
    end
    @(posedge core80);
    counting <= 1'b1;
    wait_core(10);
    counting <= 1'b0;
    op_count = 0;
    for (int i = 0; i < RO_COUNT; i++) add_op(8'd1, RO_MAP[i], 32'd0);
    run_ops(HOST_A, "every register counting on");
    for (int i = 0; i < RO_COUNT; i++) begin
      bit known;
      known = ro_expected(RO_MAP[i], value);
      if (is_counter(RO_MAP[i]) && RO_MAP[i] != 16'h01C)
        check(value == 32'(10 * ((RO_MAP[i] - 16'h200) >> 2)), $sformatf("%h reads %h after ten counts", RO_MAP[i], value));
      expect_op(i, 8'd0, known, value, "every register counting on");
    end

    // Two clears in one request leave as two pulses, far enough apart for the toggle
    // crossings into sys40 and the word80 sides
    value = clear_pulses;
    clear_gap = 1000;
    op_count = 0;
    add_op(8'd2, 16'h00C, 32'h0000_0003);
    add_op(8'd2, 16'h00C, 32'h0000_0003);
    add_op(8'd2, 16'h00C, 32'h0000_0003);
    run_ops(HOST_A, "three clears");
    wait_core(60);
    check(clear_pulses == value + 3, $sformatf("%0d clear pulses for three writes", clear_pulses - value));
    check(clear_gap >= 16, $sformatf("clear pulses %0d cycles apart", clear_gap));

    // DOMAIN_RESET: one pulse on each bit written, none elsewhere, reads 0. Bits 3 and 4
    // are not wired to any reset here, so the reply still comes.
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      int counts [7];
      for (int i = 0; i < 7; i++) counts[i] = reset_pulses[i];
      op_count = 0;
      add_op(8'd2, 16'h02C, 32'd1 << bit_index);
      add_op(8'd1, 16'h02C, 32'd0);
      run_ops(HOST_A, "DOMAIN_RESET");
      expect_op(1, 8'd0, 1'b1, 32'd0, "DOMAIN_RESET");
      wait_core(20);
      for (int i = 0; i < 7; i++)
        check(reset_pulses[i] - counts[i] == (i == bit_index ? 1 : 0),
              $sformatf("writing DOMAIN_RESET bit %0d gave %0d pulses on bit %0d", bit_index,
                        reset_pulses[i] - counts[i], i));
    end
    check(!pulse_too_long, "a DOMAIN_RESET pulse lasted more than one cycle");

    // Event datagrams: nothing leaves earlier the first credit datagram
    value = offer(0, 3, 1'b1);
    wait_core(2000);
    check(event_tail == 0, "event datagram sent earlier any credit");
    check(credits == 16'd0, $sformatf("credits %0d earlier any grant", credits));

    // Two credits from host A release two of three datagrams
    value = offer(1, 10, 1'b0);
    value = offer(2, 0, 1'b1);
    send_credit(HOST_A, 32'hC100_0000, 32'd2, 8);
    wait_core(3000);
    check(event_tail == 2, $sformatf("%0d datagrams sent against two credits", event_tail));
    check(credits == 16'd0, $sformatf("credits %0d after two datagrams", credits));
    check_events(HOST_A, "credit from host A");

    // Ignored credit datagrams: wrong word 0, too short
    send_credit(HOST_C, 32'hC200_0000, 32'd5, 8);
    send_credit(HOST_C, 32'hC100_0000, 32'd5, 6);
    wait_core(2000);
    check(credits == 16'd0 && event_tail == 2, $sformatf("ignored credit datagrams gave %0d credits", credits));

    // A grant of 0 moves the destination, a grant of 1 releases the third
    send_credit(HOST_B, 32'hC100_0000, 32'd0, 8);
    wait_core(1000);
    check(event_tail == 2, "datagram sent on a grant of 0");
    send_credit(HOST_B, 32'hC100_0000, 32'd1, 16);
    wait_core(2000);
    check(event_tail == 3, $sformatf("%0d datagrams after the third credit", event_tail));
    check_events(HOST_B, "credit from host B");

    // All four extractors at once, with the largest datagram, against plenty of credit
    send_credit(HOST_A, 32'hC100_0000, 32'd100, 8);
    wait_core(200);
    check(credits == 16'd100, $sformatf("credits %0d after a grant of 100", credits));
    for (int round = 0; round < 3; round++)
      for (int e = 0; e < 4; e++) value = offer(e, (e == 2 && round == 1) ? 363 : $urandom_range(0, 40), round == 2);
    settle();
    check(event_tail == 15, $sformatf("%0d datagrams after twelve more", event_tail));
    check_events(HOST_A, "four extractors");
    check(credits == 16'd88, $sformatf("credits %0d after twelve of 100", credits));
    check(datagrams_sent == 32'd15, $sformatf("DATAGRAMS_SENT %0d", datagrams_sent));
    check(events_sent == 32'd6, $sformatf("EVENTS_SENT %0d for six datagrams with the last flag", events_sent));

    // Saturation at 65535
    send_credit(HOST_A, 32'hC100_0000, 32'd65000, 8);
    send_credit(HOST_A, 32'hC100_0000, 32'd1000, 8);
    wait_core(200);
    check(credits == 16'd65535, $sformatf("credits %0d after saturation", credits));
    op_count = 0;
    add_op(8'd1, 16'h214, 32'd0);
    run_ops(HOST_A, "CREDITS");
    expect_op(0, 8'd0, 1'b1, 32'd65535, "CREDITS");

    // A new board address applies from the next frame, and the reply that set it leaves
    // with the old one
    op_count = 0;
    add_op(8'd2, 16'h148, 32'hC0A8_0114);
    add_op(8'd2, 16'h144, 32'h0000_0020);
    run_ops(HOST_A, "new address");
    board_mac_now = 48'h02_00_00_00_00_20;
    board_ip_now = 32'hC0A8_0114;
    op_count = 0;
    add_op(8'd1, 16'h148, 32'd0);
    run_ops(HOST_A, "at the new address");
    expect_op(0, 8'd0, 1'b1, 32'hC0A8_0114, "at the new address");
    tail = arp_tail;
    send_arp(HOST_A, 32'hC0A8_0114);
    wait_core(400);
    check(arp_tail == tail + 1, "no ARP reply at the new address");

    check(nonzero_ids == 0, $sformatf("%0d frames with an IPv4 identification other than 0, the first %h",
                                      nonzero_ids, first_id));
    check(short_gaps == 0, $sformatf("%0d interframe gaps below 12 bytes", short_gaps));
    check(txc_edges > 1000 && txc_off_centre == 0,
          $sformatf("%0d of %0d TXC edges not 1.5-2.5 ns after the data", txc_off_centre, txc_edges));
    check(other_tail == 0, $sformatf("%0d frames of an unexpected kind", other_tail));
    check(chain_strangers == 0, $sformatf("%0d status chain reads of words outside the status map", chain_strangers));
    check(chain_overlaps == 0, $sformatf("%0d status chain reads sent before the previous answer", chain_overlaps));
    $display("tb_net: %0d frames from the board, %0d event datagrams checked", frames_seen, events_checked);
    if (errors == 0) $display("PASS tb_net: %0d checks", checks);
    else $fatal(1, "FAIL tb_net: %0d of %0d checks failed", errors, checks);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL tb_net: time-out");
  end
endmodule
