// Event builder and frame writer on core80. It writes whole Ethernet frames into a FIFO
// and posts a token for each, so the transmit MAC never starts a frame it cannot finish.
// ARP and register replies go into their own control FIFO, which the MAC serves first at
// every frame boundary, and event datagrams into the frame FIFO. Datagrams are taken from
// the four extractors in turn, each against one host credit and only once the frame FIFO
// has room for all of it, so the builder never waits inside a datagram while a reply is
// due. A datagram gets the next sequence number in header word 3 and leaves from the event
// port toward the last credit sender. The board addresses are held for the whole frame, so
// a register write in the middle of one cannot split its header. A tx125 reset pauses an
// event datagram where it stands, because its FIFO keeps the words, and gives up a reply
// or ARP answer, because theirs is emptied.
module event_builder
  import daq_pkg::*;
  import net_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        tx_down,
  input  logic        tx_lost,         // an event datagram was cut on the wire
  input  logic        clear_counters,

  input  logic [3:0]        dg_valid,
  output logic [3:0]        dg_ready,
  input  logic [3:0][31:0]  dg_data,
  input  logic [3:0]        dg_first,
  input  logic [3:0]        dg_last,
  input  logic [3:0][8:0]   dg_words,

  input  logic [47:0] mac,
  input  logic [31:0] ip,
  input  logic [15:0] event_port,

  input  logic        credit_valid,
  input  logic [31:0] credit_count,
  input  logic [47:0] credit_mac,
  input  logic [31:0] credit_ip,
  input  logic [15:0] credit_port,

  input  logic        arp_pending,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,
  output logic        arp_taken,

  input  logic        reply_valid,
  input  logic [7:0]  reply_words,
  input  logic [47:0] reply_mac,
  input  logic [31:0] reply_ip,
  input  logic [15:0] reply_port,
  input  logic [47:0] reply_from_mac,
  input  logic [31:0] reply_from_ip,
  input  logic [15:0] reply_from_port,
  output logic        reply_done,
  output logic        reply_read,
  output logic [7:0]  reply_index,
  input  logic [31:0] reply_data,

  output logic        fifo_write,
  output logic [35:0] fifo_data,
  input  logic        fifo_full,
  input  logic [10:0] fifo_space,
  output logic        token_write,
  input  logic        token_room,

  output logic        control_write,
  input  logic        control_full,
  output logic        control_token_write,
  input  logic        control_token_room,

  output logic [15:0] credits,
  output logic [31:0] datagrams_sent,
  output logic [31:0] events_sent,
  output logic [31:0] tx_lost_datagrams
);
  typedef enum logic [3:0] {
    IDLE, CHECKSUM_SUMS, CHECKSUM_TOTAL, CHECKSUM_FOLD, HEADER,
    EVENT_BODY, REPLY_ADDRESS, REPLY_DATA, COMMIT, DRAIN
  } state_t;
  state_t state;

  typedef enum logic [1:0] {SOURCE_ARP, SOURCE_REPLY, SOURCE_EVENT} source_t;
  source_t source;

  logic [1:0]  turn;
  logic [8:0]  payload_words;
  logic [8:0]  word_index;
  logic [3:0]  header_index;
  logic [47:0] dest_mac;
  logic [31:0] dest_ip;
  logic [47:0] frame_mac;
  logic [31:0] frame_ip;
  logic [15:0] source_port, dest_port;
  logic [15:0] sequence_number;
  logic [17:0] sum_lengths, sum_addresses;
  logic [18:0] sum_total;
  logic [15:0] checksum;
  logic        source_done;      // the extractor has delivered its last word
  logic        last_fragment;
  logic        lost_on_drain;
  logic [15:0] datagram_sequence;

  // Event destination, learned from the last valid credit datagram
  logic [47:0] event_mac;
  logic [31:0] event_ip;
  logic [15:0] event_dest_port;

  logic [10:0] payload_bytes;
  logic [15:0] udp_length, ip_length;
  assign payload_bytes = {payload_words, 2'b00};
  assign udp_length    = 16'(payload_bytes) + 16'd8;
  assign ip_length     = 16'(payload_bytes) + 16'd28;

  // Header words, two pad bytes first
  logic [31:0] header_word;
  logic        arp_frame, control_frame, event_full, sink_full;
  assign arp_frame     = source == SOURCE_ARP;
  assign control_frame = source != SOURCE_EVENT;
  assign event_full    = fifo_full || tx_down;
  assign sink_full     = control_frame ? control_full || tx_down : event_full;

  always_comb begin
    unique case (header_index)
      4'd0:  header_word = {16'd0, dest_mac[47:32]};
      4'd1:  header_word = dest_mac[31:0];
      4'd2:  header_word = frame_mac[47:16];
      4'd3:  header_word = {frame_mac[15:0], arp_frame ? ETHERTYPE_ARP : ETHERTYPE_IPV4};
      4'd4:  header_word = arp_frame ? 32'h0001_0800 : {16'h4500, ip_length};
      4'd5:  header_word = arp_frame ? 32'h0604_0002 : 32'h0000_4000;
      4'd6:  header_word = arp_frame ? frame_mac[47:16] : {IP_TTL, IP_PROTO_UDP, checksum};
      4'd7:  header_word = arp_frame ? {frame_mac[15:0], frame_ip[31:16]} : frame_ip;
      4'd8:  header_word = arp_frame ? {frame_ip[15:0], dest_mac[47:32]} : dest_ip;
      4'd9:  header_word = arp_frame ? dest_mac[31:0] : {source_port, dest_port};
      default: header_word = arp_frame ? dest_ip : {udp_length, 16'd0};
    endcase
  end

  // Event payload, with the sequence number in word 3
  logic [31:0] source_word, event_word;
  logic        event_take;
  assign source_word = dg_data[turn];
  assign event_word  = source_done ? 32'd0
                     : (word_index == 9'd3) ? {source_word[31:16], datagram_sequence}
                     : source_word;
  assign event_take = state == EVENT_BODY && !event_full && (source_done || dg_valid[turn]);

  logic payload_end;
  assign payload_end = word_index == payload_words - 9'd1;

  always_comb begin
    dg_ready = '0;
    if (state == EVENT_BODY && !event_full && !source_done) dg_ready[turn] = 1'b1;
    if (state == DRAIN && !tx_down) dg_ready[turn] = 1'b1;
  end

  // Both FIFOs take the same data word
  logic word_write;

  always_comb begin
    word_write = 1'b0;
    fifo_data  = '0;
    unique case (state)
      HEADER: begin
        word_write = !sink_full;
        fifo_data  = {arp_frame && header_index == 4'(HEADER_WORDS - 1), 3'd0, header_word};
      end
      EVENT_BODY: begin
        word_write = event_take;
        fifo_data  = {payload_end, 3'd0, event_word};
      end
      REPLY_DATA: begin
        word_write = !sink_full;
        fifo_data  = {payload_end, 3'd0, reply_data};
      end
      default: ;
    endcase
  end

  assign fifo_write    = word_write && !control_frame;
  assign control_write = word_write && control_frame;

  assign reply_read  = state == REPLY_ADDRESS;
  assign reply_index = word_index[7:0];
  assign token_write         = state == COMMIT && !tx_down && !control_frame;
  assign control_token_write = state == COMMIT && !tx_down && control_frame;

  logic building, control_cut;
  assign building    = state != IDLE && state != COMMIT && state != DRAIN;
  assign control_cut = tx_down && building && control_frame;

  assign reply_done = source == SOURCE_REPLY && (state == COMMIT || control_cut);

  function automatic logic [15:0] fold(input logic [18:0] sum);
    logic [16:0] once;
    once = 17'(sum[15:0]) + 17'(sum[18:16]);
    return once[15:0] + 16'(once[16]);
  endfunction

  // Candidate datagram at the current turn
  logic datagram_bad;
  assign datagram_bad = !dg_first[turn] || dg_words[turn] < 9'(EVENT_HEADER_WORDS)
                        || dg_words[turn] > 9'(MAX_EVENT_WORDS);

  // Room for a datagram body after its header. The space is up to two cycles old, and each
  // of those cycles can have taken a word, so two words are kept back.
  logic [10:0] body_room;

  always_ff @(posedge clk) begin
    if (rst || fifo_space <= 11'(HEADER_WORDS + 2)) body_room <= '0;
    else                                             body_room <= fifo_space - 11'(HEADER_WORDS + 2);
  end

  logic start_arp, start_reply, start_event, start_drain;
  logic can_start, control_room, event_room;
  assign can_start    = state == IDLE && !tx_down;
  assign control_room = control_token_room;
  assign event_room   = token_room && body_room >= 11'(dg_words[turn]);
  assign start_arp    = can_start && control_room && arp_pending;
  assign start_reply  = can_start && control_room && !arp_pending && reply_valid;
  assign start_event  = can_start && event_room && !arp_pending && !reply_valid && dg_valid[turn]
                        && !datagram_bad && credits != 16'd0;
  assign start_drain = can_start && !arp_pending && !reply_valid && dg_valid[turn] && datagram_bad;
  assign arp_taken   = start_arp;

  // Credits
  logic [16:0] credits_added;
  assign credits_added = (credit_count > 32'd65535) ? 17'h1FFFF : {1'b0, credits} + 17'(credit_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits         <= '0;
      event_mac       <= '0;
      event_ip        <= '0;
      event_dest_port <= '0;
    end else begin
      if (credit_valid) begin
        event_mac       <= credit_mac;
        event_ip        <= credit_ip;
        event_dest_port <= credit_port;
        if (credits_added > 17'd65535)
          credits <= start_event ? 16'd65534 : 16'd65535;
        else
          credits <= credits_added[15:0] - {15'd0, start_event};
      end else if (start_event) begin
        credits <= credits - 16'd1;
      end
    end
  end

  // Frame sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= IDLE;
      source            <= SOURCE_ARP;
      turn              <= '0;
      payload_words     <= '0;
      word_index        <= '0;
      header_index      <= '0;
      dest_mac          <= '0;
      dest_ip           <= '0;
      frame_mac         <= '0;
      frame_ip          <= '0;
      source_port       <= '0;
      dest_port         <= '0;
      sequence_number   <= '0;
      datagram_sequence <= '0;
      sum_lengths       <= '0;
      sum_addresses     <= '0;
      sum_total         <= '0;
      checksum          <= '0;
      source_done       <= 1'b0;
      last_fragment     <= 1'b0;
      lost_on_drain     <= 1'b0;
      datagrams_sent    <= '0;
      events_sent       <= '0;
    end else begin
      if (clear_counters) begin
        datagrams_sent <= '0;
        events_sent    <= '0;
      end

      unique case (state)
        IDLE: begin
          header_index <= '0;
          word_index   <= '0;
          source_done  <= 1'b0;
          frame_mac    <= start_reply ? reply_from_mac : mac;
          frame_ip     <= start_reply ? reply_from_ip : ip;
          if (start_arp) begin
            source        <= SOURCE_ARP;
            dest_mac      <= arp_mac;
            dest_ip       <= arp_ip;
            payload_words <= '0;
            state         <= HEADER;
          end else if (start_reply) begin
            source        <= SOURCE_REPLY;
            dest_mac      <= reply_mac;
            dest_ip       <= reply_ip;
            source_port   <= reply_from_port;
            dest_port     <= reply_port;
            payload_words <= {1'b0, reply_words};
            state         <= CHECKSUM_SUMS;
          end else if (start_event) begin
            source          <= SOURCE_EVENT;
            dest_mac        <= event_mac;
            dest_ip         <= event_ip;
            source_port     <= event_port;
            dest_port       <= event_dest_port;
            payload_words     <= dg_words[turn];
            datagram_sequence <= sequence_number;
            sequence_number   <= sequence_number + 16'd1;
            state           <= CHECKSUM_SUMS;
          end else if (start_drain) begin
            lost_on_drain <= 1'b1;
            state         <= DRAIN;
          end else if (can_start && !arp_pending && !reply_valid && !dg_valid[turn]) begin
            turn <= turn + 2'd1;
          end
        end

        // IPv4 header checksum. The identification is 0, and the constant words 0x4500,
        // 0x4000 and 0x4011 add to 0xC511.
        CHECKSUM_SUMS: begin
          sum_lengths   <= 18'h0C511 + 18'(ip_length);
          sum_addresses <= 18'(frame_ip[31:16]) + 18'(frame_ip[15:0]) + 18'(dest_ip[31:16]) + 18'(dest_ip[15:0]);
          state         <= CHECKSUM_TOTAL;
        end
        CHECKSUM_TOTAL: begin
          sum_total <= 19'(sum_lengths) + 19'(sum_addresses);
          state     <= CHECKSUM_FOLD;
        end
        CHECKSUM_FOLD: begin
          checksum <= ~fold(sum_total);
          state    <= HEADER;
        end

        HEADER: begin
          if (!sink_full) begin
            header_index <= header_index + 4'd1;
            if (header_index == 4'(HEADER_WORDS - 1)) begin
              unique case (source)
                SOURCE_ARP:   state <= COMMIT;
                SOURCE_REPLY: state <= REPLY_ADDRESS;
                default:      state <= EVENT_BODY;
              endcase
            end
          end
        end

        EVENT_BODY: begin
          if (event_take) begin
            word_index <= word_index + 9'd1;
            if (word_index == 9'd0) last_fragment <= source_word[15];
            if (!source_done && dg_last[turn]) source_done <= 1'b1;
            if (payload_end) begin
              // Words beyond the count are drained after the frame is posted
              lost_on_drain <= 1'b0;
              state <= COMMIT;
            end
          end
        end

        REPLY_ADDRESS: state <= REPLY_DATA;
        REPLY_DATA: begin
          if (!sink_full) begin
            word_index <= word_index + 9'd1;
            if (payload_end) state <= COMMIT;
            else state <= REPLY_ADDRESS;
          end
        end

        COMMIT: begin
          if (control_frame) begin
            state <= IDLE;
          end else if (!tx_down) begin
            datagrams_sent <= (clear_counters ? 32'd0 : datagrams_sent) + 32'd1;
            if (last_fragment) events_sent <= (clear_counters ? 32'd0 : events_sent) + 32'd1;
            if (source_done) begin
              turn  <= turn + 2'd1;
              state <= IDLE;
            end else begin
              state <= DRAIN;
            end
          end
        end

        // Rest of a datagram that is not sent, taken only once no partner is in reset
        DRAIN: begin
          if (dg_valid[turn] && dg_last[turn] && !tx_down) begin
            lost_on_drain <= 1'b0;
            state <= IDLE;
            turn  <= turn + 2'd1;
          end
        end

        default: state <= IDLE;
      endcase

      // A tx125 reset empties the control FIFO, so a reply or ARP answer in progress is given up
      if (control_cut) state <= IDLE;
    end
  end

  // Datagrams lost to a tx125 reset, and malformed ones drained unsent
  logic drain_lost;
  assign drain_lost = state == DRAIN && lost_on_drain && dg_valid[turn] && dg_last[turn] && !tx_down;

  always_ff @(posedge clk) begin
    if (rst) tx_lost_datagrams <= '0;
    else     tx_lost_datagrams <= (clear_counters ? 32'd0 : tx_lost_datagrams) + 32'(tx_lost) + 32'(drain_lost);
  end
endmodule
