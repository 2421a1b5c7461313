// Window extractor. It takes one request at a time, reads the slot entries
// of the window's slots, walks the first slot's page chain into a local page
// list and binary-searches that slot for the first hit at or after the window
// start. It then reads on through the chain until a hit lies beyond the window
// or the last slot's end address is reached, and sends the hits as event words
// in datagrams that are offered only once they are whole in the fragment buffer.
// Probe results are reused and reads in flight are rationed, so a request never
// reads more than SEARCH_PROBES + 1 words that are not hits.
module window_extractor
  import daq_pkg::*;
#(
  parameter int INDEX           = 0,
  parameter int MAX_OUTSTANDING = 8,
  parameter int LIST_PAGES      = 32
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        req_valid,
  output logic        req_ready,
  input  request_t    req,
  input  answer_t     req_status,
  input  slot_t       req_first,
  input  slot_t       req_last,

  output logic        done_valid,
  output slot_t       done_first,
  output slot_t       done_last,
  input  logic        abort,

  output logic        slot_rd_valid,
  input  logic        slot_rd_ready,
  output slot_t       slot_rd_slot,
  input  logic        slot_rsp_valid,
  input  logic [20:0] slot_rsp_start,
  input  logic [20:0] slot_rsp_end,
  input  logic [25:0] slot_rsp_mask,
  input  logic        slot_rsp_gap,
  input  logic        slot_rsp_error,

  output logic        next_rd_valid,
  input  logic        next_rd_ready,
  output logic [12:0] next_rd_page,
  input  logic        next_rsp_valid,
  input  logic [12:0] next_rsp_page,
  input  logic        next_rsp_error,

  output logic        sram_rd_valid,
  input  logic        sram_rd_ready,
  output logic [20:0] sram_rd_addr,
  input  logic        sram_rsp_valid,
  input  logic [35:0] sram_rsp_data,

  output logic        dg_valid,
  input  logic        dg_ready,
  output logic [31:0] dg_data,
  output logic        dg_first,
  output logic        dg_last,
  output logic [8:0]  dg_words
);
  localparam int BUFFER_WORDS = FRAGMENT_WORDS;
  localparam int EVENT_LIMIT  = DGRAM_MAX_EVENT_WORDS;
  localparam int LIST_BITS    = $clog2(LIST_PAGES);
  localparam int OUT_BITS     = $clog2(MAX_OUTSTANDING + 1);
  localparam int EXTRA_READS  = SEARCH_PROBES + 1;

  typedef enum logic [3:0] {
    IDLE, SLOT_REQUEST, SLOT_WAIT, WALK_REQUEST, WALK_WAIT,
    PROBE_REQUEST, PROBE_WAIT, OPEN, READ, CLOSE, FINISH
  } state_t;

  state_t state;

  // Request in hand
  logic [31:0] event_number, window_start;
  logic [15:0] window_length;
  slot_t       first_slot, last_slot;
  logic        is_data;
  logic        flag_expired, flag_invalid, flag_aborted, flag_gap, flag_ecc;
  logic [25:0] lane_mask;
  logic        abort_seen, no_data, done_sent;

  assign req_ready = state == IDLE;

  // Slot entries
  logic        second_slot;
  logic [20:0] first_start, first_end;

  // Page list of the first slot
  logic [12:0]          page_list [LIST_PAGES];
  logic [LIST_BITS-1:0] list_count, list_index_read;
  logic [12:0]          list_page;

  assign list_page = page_list[list_index_read];

  // Search over the first slot, positions counted from its start address
  logic [12:0] low, high, middle, slot_words;
  logic [13:0] position;
  logic        high_in_window, safe_known, reaches_slot_end;
  logic [12:0] safe_position, safe_span;

  assign safe_span = safe_known && high_in_window ? safe_position - low : 13'd0;

  assign slot_words = {list_count, first_end[7:0]} - 13'(first_start[7:0]);
  assign middle     = 13'((14'(low) + 14'(high)) >> 1);

  // Time of a word relative to the window start. Every word read lies
  // within two slots of the start, so ten bits give its exact distance.
  logic signed [9:0] distance;
  logic              before_start, after_end;

  assign distance     = $signed(sram_rsp_data[9:0] - window_start[9:0]);
  assign before_start = distance < 0;
  assign after_end    = !before_start && 16'(distance) >= window_length;

  wire unused_coarse = ^sram_rsp_data[11:10];

  // Response stage. The comparison against the window is registered before
  // the read loop uses it, because the window registers and the SRAM response
  // FIFO are placed far apart and the path did not meet core80 in one cycle.
  // A word in this stage still counts as outstanding.
  logic        response_valid, response_before, response_after;
  logic [31:0] response_word;

  // Read stream
  logic [12:0]           read_page;
  logic [7:0]            read_offset;
  logic [LIST_BITS-1:0]  read_index;
  logic                  beyond_list, address_ready;
  logic [12:0]           following_page;
  logic                  following_known, link_busy;
  logic                  stop_found, end_reached;
  logic [OUT_BITS-1:0]   outstanding;
  logic                  sram_pending;
  logic [20:0]           sram_address, stop_address;

  // A request may spend EXTRA_READS reads on words that are not hits, probes
  // included. Words the search has already placed inside the window
  // (safe_left) are free. Past them every read in flight is charged to slack,
  // and each hit that comes back pays one read back.
  logic [13:0]           slack;
  logic [12:0]           safe_left;
  logic                  issue_read, read_credit;

  // Datagram under construction
  logic [10:0] datagram_base, write_pointer, header_pointer;
  logic [8:0]  datagram_events;
  logic [7:0]  fragment;
  logic [2:0]  header_word;
  logic        final_datagram;

  logic        buffer_write, buffer_room, commit;
  logic [10:0] buffer_address;
  logic [31:0] buffer_data;

  function automatic logic [10:0] advance(input logic [10:0] pointer, input logic [9:0] amount);
    logic [11:0] sum;
    sum = 12'(pointer) + 12'(amount);
    return sum >= 12'(BUFFER_WORDS) ? 11'(sum - 12'(BUFFER_WORDS)) : 11'(sum);
  endfunction

  // Header words
  logic [31:0] header;
  always_comb begin
    case (header_word)
      3'd0:    header = {EVENT_TYPE, fragment, final_datagram, flag_expired, flag_invalid, flag_aborted,
                         lane_mask != 0, flag_ecc, flag_gap, 1'b0, 8'h00};
      3'd1:    header = event_number;
      3'd2:    header = window_start;
      3'd3:    header = {window_length, 16'h0000};
      default: header = {6'd0, lane_mask};
    endcase
  end

  // Which list entry the single read port serves
  always_comb begin
    case (state)
      PROBE_REQUEST: list_index_read = LIST_BITS'((14'(first_start[7:0]) + 14'(middle)) >> 8);
      PROBE_WAIT:    list_index_read = LIST_BITS'(position >> 8);
      default:       list_index_read = read_index + 1'b1;
    endcase
  end

  // Event word from an SRAM word
  logic [31:0] event_word;
  assign event_word = {sram_rsp_data[35:31], sram_rsp_data[30:25], sram_rsp_data[24:17],
                       8'(distance), sram_rsp_data[16:12]};

  always_ff @(posedge clk) begin
    if (rst) response_valid <= 1'b0;
    else     response_valid <= sram_rsp_valid;
    response_before <= before_start;
    response_after  <= after_end;
    response_word   <= event_word;
  end

  // Reads may be issued while the datagram has room for their words. A full
  // datagram gets one more read, so that we know whether it is the last one;
  // an event word from that read is carried into the next datagram.
  logic        carry_valid;
  logic [31:0] carry_word;
  logic        datagram_full, can_issue;

  assign datagram_full = datagram_events == 9'(EVENT_LIMIT);
  assign can_issue = state == READ && !sram_pending && address_ready && !stop_found && !end_reached
                     && !abort_seen && outstanding < OUT_BITS'(MAX_OUTSTANDING) && slack != 0
                     && (10'(datagram_events) + 10'(outstanding) < 10'(EVENT_LIMIT)
                         || (datagram_full && outstanding == 0 && !carry_valid));

  assign issue_read  = can_issue && {read_page, read_offset} != stop_address;
  assign read_credit = state == READ && response_valid && !stop_found && !response_after && safe_left == 0;

  // A link read may go out in the very cycle that the close test passes, so
  // that cycle is not quiet. Its reply is taken only in READ, and one left in
  // flight would hang the next request.
  logic link_request, read_quiet;
  assign link_request = state == READ && !following_known && !link_busy && beyond_list && !abort_seen;
  assign read_quiet   = outstanding == 0 && !sram_pending && !link_busy && !link_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      done_valid     <= 1'b0;
      slot_rd_valid  <= 1'b0;
      next_rd_valid  <= 1'b0;
      sram_pending   <= 1'b0;
      outstanding    <= '0;
      link_busy      <= 1'b0;
      abort_seen     <= 1'b0;
      done_sent      <= 1'b0;
      datagram_base  <= '0;
      buffer_write   <= 1'b0;
      commit         <= 1'b0;
      carry_valid    <= 1'b0;
    end else begin
      done_valid   <= 1'b0;
      buffer_write <= 1'b0;
      commit       <= 1'b0;

      if (abort && state != IDLE && is_data) abort_seen <= 1'b1;

      // SRAM request handshake
      if (sram_pending && sram_rd_ready) sram_pending <= 1'b0;

      // Page-table handshakes
      if (slot_rd_valid && slot_rd_ready) slot_rd_valid <= 1'b0;
      if (next_rd_valid && next_rd_ready) next_rd_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (req_valid) begin
            event_number  <= req.event_number;
            window_start  <= req.start;
            window_length <= req.length;
            first_slot    <= req_first;
            last_slot     <= req_last;
            is_data       <= req_status == ANSWER_DATA;
            flag_expired  <= req_status == ANSWER_EXPIRED;
            flag_invalid  <= req_status == ANSWER_INVALID;
            flag_aborted  <= req_status == ANSWER_ABORTED;
            flag_gap      <= 1'b0;
            flag_ecc      <= 1'b0;
            lane_mask     <= '0;
            abort_seen    <= 1'b0;
            done_sent     <= 1'b0;
            no_data       <= req_status != ANSWER_DATA;
            second_slot   <= 1'b0;
            fragment      <= '0;
            stop_found    <= 1'b0;
            end_reached   <= 1'b0;
            carry_valid   <= 1'b0;
            slack         <= 14'(EXTRA_READS);
            safe_known    <= 1'b0;
            high_in_window   <= 1'b0;
            reaches_slot_end <= 10'(req.start[7:0]) + 10'(req.length[8:0]) >= 10'd256;
            if (req_status == ANSWER_DATA) state <= SLOT_REQUEST;
            else                           state <= OPEN;
          end
        end

        // Slot entries, first then last
        SLOT_REQUEST: begin
          if (abort_seen) begin
            no_data <= 1'b1;
            state   <= OPEN;
          end else begin
            slot_rd_valid <= 1'b1;
            slot_rd_slot  <= second_slot ? last_slot : first_slot;
            state         <= SLOT_WAIT;
          end
        end

        SLOT_WAIT: begin
          if (slot_rsp_valid) begin
            lane_mask <= lane_mask | slot_rsp_mask;
            if (slot_rsp_gap)   flag_gap <= 1'b1;
            if (slot_rsp_error) flag_ecc <= 1'b1;
            if (!second_slot) begin
              first_start <= slot_rsp_start;
              first_end   <= slot_rsp_end;
            end
            stop_address <= slot_rsp_end;

            if (slot_rsp_error || abort_seen) begin
              no_data <= 1'b1;
              state   <= OPEN;
            end else if (!second_slot && last_slot != first_slot) begin
              second_slot <= 1'b1;
              state       <= SLOT_REQUEST;
            end else begin
              page_list[0] <= second_slot ? first_start[20:8] : slot_rsp_start[20:8];
              list_count   <= '0;
              state        <= WALK_REQUEST;
            end
          end
        end

        // First slot's chain, from its start page to its end page
        WALK_REQUEST: begin
          if (page_list[list_count] == first_end[20:8]) begin
            low   <= '0;
            high  <= slot_words;
            state <= PROBE_REQUEST;

            // A window that runs to the end of its first slot takes every
            // word from the lower bound on, so those reads are all safe
            if (reaches_slot_end) begin
              safe_known    <= 1'b1;
              safe_position <= slot_words - 1'b1;
            end
          end else if (list_count == LIST_BITS'(LIST_PAGES - 1) || abort_seen) begin
            flag_ecc <= !abort_seen;
            no_data  <= 1'b1;
            state    <= OPEN;
          end else begin
            next_rd_valid <= 1'b1;
            next_rd_page  <= page_list[list_count];
            state         <= WALK_WAIT;
          end
        end

        WALK_WAIT: begin
          if (next_rsp_valid) begin
            if (next_rsp_error) flag_ecc <= 1'b1;
            page_list[list_count + 1'b1] <= next_rsp_page;
            list_count <= list_count + 1'b1;
            state      <= WALK_REQUEST;
          end
        end

        // Lower bound of the window start in the first slot
        PROBE_REQUEST: begin
          if (abort_seen) begin
            no_data <= 1'b1;
            state   <= OPEN;
          end else if (low == high) begin
            // The word at the lower bound was the last probe that moved high,
            // unless high never moved. Its hit is taken as the carry, so the
            // read starts one word later.
            position      <= 14'(first_start[7:0]) + 14'(low) + 14'(high_in_window);
            read_index    <= LIST_BITS'((14'(first_start[7:0]) + 14'(low) + 14'(high_in_window)) >> 8);
            carry_valid   <= high_in_window;
            safe_left     <= safe_span;
            slack         <= slack + 14'(safe_span);
            state         <= OPEN;
          end else begin
            slack         <= slack - 1'b1;
            sram_pending  <= 1'b1;
            sram_address  <= {list_page, 8'(14'(first_start[7:0]) + 14'(middle))};
            position      <= 14'(first_start[7:0]) + 14'(middle);
            state         <= PROBE_WAIT;
          end
        end

        PROBE_WAIT: begin
          if (response_valid) begin
            if (response_before) begin
              low <= middle + 1'b1;
            end else begin
              high           <= middle;
              high_in_window <= !response_after;
              carry_word     <= response_word;
            end

            // Probes past the window end the read early, and the first
            // probe inside it marks how far reads are certain to be hits
            if (response_after) stop_address <= sram_address;
            if (!response_before && !response_after && !safe_known) begin
              safe_known    <= 1'b1;
              safe_position <= middle;
            end
            state <= PROBE_REQUEST;
          end
        end

        // Start a datagram once the buffer can take a whole one
        // Nothing is in flight here, so an aborted request releases its pins at
        // once rather than after the host has made room.
        OPEN: begin
          if (abort_seen && is_data && !done_sent) begin
            done_valid <= 1'b1;
            done_first <= first_slot;
            done_last  <= last_slot;
            done_sent  <= 1'b1;
          end

          if (buffer_room) begin
            write_pointer   <= advance(datagram_base, 10'(EVENT_HEADER_WORDS));
            datagram_events <= '0;
            if (carry_valid) begin
              buffer_write    <= 1'b1;
              buffer_address  <= advance(datagram_base, 10'(EVENT_HEADER_WORDS));
              buffer_data     <= carry_word;
              write_pointer   <= advance(datagram_base, 10'(EVENT_HEADER_WORDS + 1));
              datagram_events <= 9'd1;
              carry_valid     <= 1'b0;
            end
            if (no_data) begin
              final_datagram <= 1'b1;
              header_word    <= '0;
              header_pointer <= datagram_base;
              state          <= CLOSE;
            end else begin
              if (fragment == 0) begin
                read_page       <= page_list[read_index];
                read_offset     <= position[7:0];
                beyond_list     <= read_index == list_count;
                address_ready   <= 1'b1;
                following_known <= 1'b0;
              end
              state <= READ;
            end
          end
        end

        READ: begin
          // Next link of the page being read
          if (!following_known && !link_busy && !beyond_list) begin
            following_page  <= list_page;
            following_known <= 1'b1;
          end
          if (link_request) begin
            link_busy     <= 1'b1;
            next_rd_valid <= 1'b1;
            next_rd_page  <= read_page;
          end
          if (link_busy && next_rsp_valid) begin
            link_busy       <= 1'b0;
            following_page  <= next_rsp_page;
            following_known <= 1'b1;
            if (next_rsp_error) flag_ecc <= 1'b1;
          end

          // Issue
          if (can_issue) begin
            if (!issue_read) begin
              end_reached <= 1'b1;
            end else begin
              sram_pending <= 1'b1;
              sram_address <= {read_page, read_offset};
              read_offset  <= read_offset + 1'b1;
              if (read_offset == 8'hFF) begin
                if (following_known) begin
                  read_page       <= following_page;
                  read_index      <= read_index + 1'b1;
                  beyond_list     <= beyond_list || read_index + 1'b1 == list_count;
                  following_known <= 1'b0;
                end else begin
                  address_ready <= 1'b0;
                end
              end
            end
          end else if (!address_ready && following_known) begin
            read_page       <= following_page;
            read_index      <= read_index + 1'b1;
            beyond_list     <= beyond_list || read_index + 1'b1 == list_count;
            following_known <= 1'b0;
            address_ready   <= 1'b1;
          end

          // Responses, in order and never held back
          if (response_valid && !stop_found) begin
            if (response_after) begin
              stop_found <= 1'b1;
            end else if (!response_before && datagram_full) begin
              carry_valid <= 1'b1;
              carry_word  <= response_word;
            end else if (!response_before) begin
              buffer_write    <= 1'b1;
              buffer_address  <= write_pointer;
              buffer_data     <= response_word;
              write_pointer   <= advance(write_pointer, 10'd1);
              datagram_events <= datagram_events + 1'b1;
            end
          end

          outstanding <= outstanding + OUT_BITS'(issue_read) - OUT_BITS'(response_valid);
          slack       <= slack - 14'(issue_read) + 14'(read_credit);
          if (response_valid && safe_left != 0) safe_left <= safe_left - 1'b1;

          // Close when nothing is in flight
          if (read_quiet && !can_issue && !buffer_write) begin
            if (abort_seen || (!carry_valid && (stop_found || end_reached))) begin
              final_datagram <= 1'b1;
              header_word    <= '0;
              header_pointer <= datagram_base;
              state          <= CLOSE;
            end else if (carry_valid) begin
              final_datagram <= 1'b0;
              header_word    <= '0;
              header_pointer <= datagram_base;
              state          <= CLOSE;
            end
          end
        end

        CLOSE: begin
          buffer_write   <= 1'b1;
          buffer_address <= header_pointer;
          buffer_data    <= header;
          header_pointer <= advance(header_pointer, 10'd1);
          header_word    <= header_word + 1'b1;
          if (header_word == 3'd4) begin
            commit        <= 1'b1;
            datagram_base <= write_pointer;
            fragment      <= fragment + 1'b1;
            if (final_datagram) state <= FINISH;
            else                state <= OPEN;
          end
        end

        FINISH: begin
          done_valid <= is_data && !done_sent;
          done_first <= first_slot;
          done_last  <= last_slot;
          state      <= IDLE;
        end

        default: state <= IDLE;
      endcase

      if (abort_seen && is_data && state != IDLE) flag_aborted <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // Nothing of the last request may still be in flight
  always_ff @(posedge clk) begin
    if (!rst && state == IDLE && req_valid)
      assert (outstanding == 0 && !sram_pending && !link_busy && !next_rd_valid && !response_valid)
        else $error("window_extractor %0d: request taken with a read in flight", INDEX);
  end
`endif

  assign sram_rd_valid = sram_pending;
  assign sram_rd_addr  = sram_address;

  // The commit follows the last header write by one cycle
  logic [10:0] commit_base;
  logic [8:0]  commit_words;

  always_ff @(posedge clk) begin
    if (state == CLOSE && header_word == 3'd4) begin
      commit_base  <= datagram_base;
      commit_words <= 9'(EVENT_HEADER_WORDS) + datagram_events;
    end
  end

  fragment_buffer #(
    .WORDS(BUFFER_WORDS), .MAX_DATAGRAM(EVENT_HEADER_WORDS + EVENT_LIMIT)
  ) u_buffer (
    .clk, .rst,
    .wr_en(buffer_write), .wr_addr(buffer_address), .wr_data(buffer_data),
    .commit_valid(commit), .commit_base(commit_base), .commit_words(commit_words), .room(buffer_room),
    .dg_valid, .dg_ready, .dg_data, .dg_first, .dg_last, .dg_words
  );
endmodule
