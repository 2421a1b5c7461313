// Network stack without its pads: MACs, FIFOs, parser, register protocol and event builder
module net_stack (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        tx_clk,
  input  logic        tx_rst,
  input  logic        tx_ready,         // TXC runs
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        clear_counters,

  input  logic [3:0]        dg_valid,
  output logic [3:0]        dg_ready,
  input  logic [3:0][31:0]  dg_data,
  input  logic [3:0]        dg_first,
  input  logic [3:0]        dg_last,
  input  logic [3:0][8:0]   dg_words,

  output logic        reg_req_valid,
  output logic        reg_req_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_req_ready,
  input  logic        reg_rsp_valid,
  input  logic [31:0] reg_rdata,
  input  logic [1:0]  reg_rsp_error,

  input  logic [47:0] mac,
  input  logic [31:0] ip,
  input  logic [15:0] event_port,
  input  logic [15:0] reg_port,

  output logic [15:0] credits,
  output logic [31:0] datagrams_sent,
  output logic [31:0] events_sent,
  output logic [31:0] rx_bad_frames,
  output logic [31:0] register_requests,
  output logic [31:0] tx_lost_datagrams,

  output logic [7:0]  tx_byte,
  output logic        tx_en,
  input  logic [7:0]  rx_byte,
  input  logic        rx_dv,
  input  logic        rx_er
);
  localparam int RX_FIFO_DEPTH      = 1024;
  localparam int TX_FIFO_DEPTH      = 1024;
  localparam int CONTROL_FIFO_DEPTH = 512;

  // FIFO outputs left open: spare levels, spare entry bits and the token payload
  /* verilator lint_off UNUSEDSIGNAL */
  logic        mac_copy_busy, rx_write_full, token_unused, token_full;
  logic [$clog2(RX_FIFO_DEPTH):0] rx_read_level;
  logic [$clog2(TX_FIFO_DEPTH):0] frame_write_level, frame_read_level;
  logic [4:0]  token_read_level, control_token_read_level;
  logic        control_token_unused, control_token_full;
  logic [$clog2(CONTROL_FIFO_DEPTH):0] control_write_level, control_read_level;
  logic [35:0] rx_data, word_data, control_word_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Partner resets seen from core80
  // tx_down takes one stage more than the event FIFOs' own pause, so the builder
  // never resumes writing before they take words again.
  logic tx_down, rx_down;
  reset_sync #(.STAGES(4)) u_tx_down (.clk(core_clk), .arst(tx_rst), .rst(tx_down));
  reset_sync u_rx_down (.clk(core_clk), .arst(rx_rst), .rst(rx_down));

  logic core_down_tx, core_down_rx;
  reset_sync u_core_down_tx (.clk(tx_clk), .arst(core_rst), .rst(core_down_tx));
  reset_sync u_core_down_rx (.clk(rx_clk), .arst(core_rst), .rst(core_down_rx));

  // Board MAC address into rx125, sent again whenever the last copy has arrived
  logic        mac_copy_pulse;
  logic [47:0] mac_copy, rx_mac;
  cdc_bus #(.WIDTH(48)) u_mac_copy (
    .src_clk(core_clk), .src_rst(core_rst), .src_send(1'b1), .src_data(mac), .src_busy(mac_copy_busy),
    .dst_clk(rx_clk), .dst_rst(rx_rst), .dst_pulse(mac_copy_pulse), .dst_data(mac_copy));

  always_ff @(posedge rx_clk) begin
    if (rx_rst) rx_mac <= '0;
    else if (mac_copy_pulse) rx_mac <= mac_copy;
  end

  // Receive MAC and its FIFO into core80
  logic        rx_write;
  logic [35:0] rx_write_data;
  logic [$clog2(RX_FIFO_DEPTH):0] rx_write_level;
  logic        rx_bad_toggle;

  net_rx_mac #(.FIFO_DEPTH(RX_FIFO_DEPTH)) u_rx_mac (
    .clk(rx_clk), .rst(rx_rst), .core_down(core_down_rx), .rx_byte(rx_byte), .rx_dv(rx_dv), .rx_er(rx_er), .mac(rx_mac),
    .wr_en(rx_write), .wr_data(rx_write_data), .wr_level(rx_write_level), .bad_toggle(rx_bad_toggle));

  logic        rx_valid, rx_ready;

  async_fifo #(.WIDTH(36), .DEPTH(RX_FIFO_DEPTH)) u_rx_fifo (
    .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_en(rx_write), .wr_data(rx_write_data),
    .wr_full(rx_write_full), .wr_level(rx_write_level),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_valid(rx_valid), .rd_data(rx_data), .rd_ready(rx_ready),
    .rd_level(rx_read_level));

  // Bad frames, one toggle each
  logic rx_bad_sync, rx_bad_seen;
  cdc_sync u_bad_sync (.clk(core_clk), .rst(core_rst), .d(rx_bad_toggle), .q(rx_bad_sync));

  always_ff @(posedge core_clk) begin
    if (core_rst || rx_down) begin
      rx_bad_seen <= 1'b0;
    end else begin
      rx_bad_seen <= rx_bad_sync;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) rx_bad_frames <= '0;
    else if (clear_counters) rx_bad_frames <= '0;
    else if (rx_bad_sync != rx_bad_seen && !rx_down) rx_bad_frames <= rx_bad_frames + 32'd1;
  end

  // Parser
  logic        arp_pending, arp_taken;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic        credit_valid;
  logic [31:0] credit_count;
  logic [47:0] credit_mac;
  logic [31:0] credit_ip;
  logic [15:0] credit_port;
  logic        engine_idle, buffer_write, request_valid;
  logic [7:0]  buffer_index;
  logic [31:0] buffer_data, request_sequence, request_ip;
  logic [15:0] request_bytes, request_port;
  logic [47:0] request_mac;

  net_rx_parse u_parse (
    .clk(core_clk), .rst(core_rst), .rx_down(rx_down),
    .in_valid(rx_valid), .in_kind(rx_data[35:34]), .in_data(rx_data[31:0]), .in_ready(rx_ready),
    .mac(mac), .ip(ip), .event_port(event_port), .reg_port(reg_port),
    .arp_pending(arp_pending), .arp_mac(arp_mac), .arp_ip(arp_ip), .arp_taken(arp_taken),
    .credit_valid(credit_valid), .credit_count(credit_count), .credit_mac(credit_mac),
    .credit_ip(credit_ip), .credit_port(credit_port),
    .engine_idle(engine_idle), .buffer_write(buffer_write), .buffer_index(buffer_index),
    .buffer_data(buffer_data), .request_valid(request_valid), .request_sequence(request_sequence),
    .request_bytes(request_bytes), .request_mac(request_mac), .request_ip(request_ip),
    .request_port(request_port));

  // Register protocol
  logic        reply_valid, reply_done, reply_read;
  logic [7:0]  reply_words, reply_index;
  logic [47:0] reply_mac, reply_from_mac;
  logic [31:0] reply_ip, reply_from_ip, reply_data;
  logic [15:0] reply_port, reply_from_port;

  net_reg_proto u_reg_proto (
    .clk(core_clk), .rst(core_rst), .clear_counters(clear_counters),
    .engine_idle(engine_idle), .buffer_write(buffer_write), .buffer_index(buffer_index),
    .buffer_data(buffer_data), .request_valid(request_valid), .request_sequence(request_sequence),
    .request_bytes(request_bytes), .request_mac(request_mac), .request_ip(request_ip),
    .request_port(request_port), .mac(mac), .ip(ip), .reg_port(reg_port),
    .reg_req_valid(reg_req_valid), .reg_req_write(reg_req_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_req_ready(reg_req_ready), .reg_rsp_valid(reg_rsp_valid),
    .reg_rdata(reg_rdata), .reg_rsp_error(reg_rsp_error),
    .reply_valid(reply_valid), .reply_words(reply_words), .reply_mac(reply_mac), .reply_ip(reply_ip),
    .reply_port(reply_port), .reply_from_mac(reply_from_mac), .reply_from_ip(reply_from_ip),
    .reply_from_port(reply_from_port), .reply_done(reply_done), .reply_read(reply_read),
    .reply_index(reply_index), .reply_data(reply_data),
    .register_requests(register_requests));

  // Event builder, frame FIFO and control FIFO into tx125
  // The event frame and token FIFOs keep their words through a tx125 reset, so
  // only the datagram on the wire is lost. The MAC reports it into core80.
  logic        frame_write, frame_full, token_write, token_room;
  logic        event_lost, event_lost_core;
  logic        control_write, control_full, control_token_write, control_token_room;
  logic [35:0] frame_data;
  logic [10:0] frame_space;

  event_builder u_builder (
    .clk(core_clk), .rst(core_rst), .tx_down(tx_down), .clear_counters(clear_counters),
    .dg_valid(dg_valid), .dg_ready(dg_ready), .dg_data(dg_data), .dg_first(dg_first),
    .dg_last(dg_last), .dg_words(dg_words),
    .mac(mac), .ip(ip), .event_port(event_port),
    .credit_valid(credit_valid), .credit_count(credit_count), .credit_mac(credit_mac),
    .credit_ip(credit_ip), .credit_port(credit_port),
    .arp_pending(arp_pending), .arp_mac(arp_mac), .arp_ip(arp_ip), .arp_taken(arp_taken),
    .reply_valid(reply_valid), .reply_words(reply_words), .reply_mac(reply_mac), .reply_ip(reply_ip),
    .reply_port(reply_port), .reply_from_mac(reply_from_mac), .reply_from_ip(reply_from_ip),
    .reply_from_port(reply_from_port), .reply_done(reply_done), .reply_read(reply_read),
    .reply_index(reply_index), .reply_data(reply_data),
    .fifo_write(frame_write), .fifo_data(frame_data), .fifo_full(frame_full), .fifo_space(frame_space),
    .token_write(token_write), .token_room(token_room),
    .control_write(control_write), .control_full(control_full),
    .control_token_write(control_token_write), .control_token_room(control_token_room),
    .tx_lost(event_lost_core),
    .credits(credits), .datagrams_sent(datagrams_sent), .events_sent(events_sent),
    .tx_lost_datagrams(tx_lost_datagrams));

  cdc_pulse u_event_lost (
    .src_clk(tx_clk), .src_rst(core_down_tx), .src_pulse(event_lost),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(event_lost_core));

  logic        word_valid, word_ready, token_valid, token_ready;

  async_fifo #(.WIDTH(36), .DEPTH(TX_FIFO_DEPTH), .KEEP_ON_READ_RESET(1'b1)) u_frame_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_en(frame_write), .wr_data(frame_data),
    .wr_full(frame_full), .wr_level(frame_write_level),
    .rd_clk(tx_clk), .rd_rst(tx_rst), .rd_valid(word_valid), .rd_data(word_data), .rd_ready(word_ready),
    .rd_level(frame_read_level));

  always_ff @(posedge core_clk) frame_space <= 11'(TX_FIFO_DEPTH) - 11'(frame_write_level);

  logic [4:0] token_write_level, control_token_write_level;

  // Token room one cycle old, with one entry spare for the token the builder may just have posted
  always_ff @(posedge core_clk) begin
    token_room         <= !core_rst && token_write_level <= 5'd14;
    control_token_room <= !core_rst && control_token_write_level <= 5'd14;
  end

  async_fifo #(.WIDTH(1), .DEPTH(16), .KEEP_ON_READ_RESET(1'b1)) u_token_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_en(token_write), .wr_data(1'b1),
    .wr_full(token_full), .wr_level(token_write_level),
    .rd_clk(tx_clk), .rd_rst(tx_rst), .rd_valid(token_valid), .rd_data(token_unused),
    .rd_ready(token_ready), .rd_level(token_read_level));

  logic control_word_valid, control_word_ready, control_token_valid, control_token_ready;

  async_fifo #(.WIDTH(36), .DEPTH(CONTROL_FIFO_DEPTH)) u_control_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_en(control_write), .wr_data(frame_data),
    .wr_full(control_full), .wr_level(control_write_level),
    .rd_clk(tx_clk), .rd_rst(tx_rst), .rd_valid(control_word_valid), .rd_data(control_word_data),
    .rd_ready(control_word_ready), .rd_level(control_read_level));

  async_fifo #(.WIDTH(1), .DEPTH(16)) u_control_token_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_en(control_token_write), .wr_data(1'b1),
    .wr_full(control_token_full), .wr_level(control_token_write_level),
    .rd_clk(tx_clk), .rd_rst(tx_rst), .rd_valid(control_token_valid), .rd_data(control_token_unused),
    .rd_ready(control_token_ready), .rd_level(control_token_read_level));

  net_tx_mac u_tx_mac (
    .clk(tx_clk), .rst(tx_rst), .core_down(core_down_tx), .line_ready(tx_ready), .event_lost(event_lost),
    .token_valid(token_valid), .token_ready(token_ready),
    .word_valid(word_valid), .word_last(word_data[35]), .word_data(word_data[31:0]), .word_ready(word_ready),
    .control_token_valid(control_token_valid), .control_token_ready(control_token_ready),
    .control_word_valid(control_word_valid), .control_word_last(control_word_data[35]),
    .control_word_data(control_word_data[31:0]), .control_word_ready(control_word_ready),
    .tx_byte(tx_byte), .tx_en(tx_en));
endmodule
