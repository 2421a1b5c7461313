// RGMII receive MAC on rx125. It strips the preamble, checks the FCS, the length and the
// IPv4 header checksum, and keeps frames addressed to the board or to broadcast. Kept frames
// go into the RX FIFO as words with two leading pad bytes, closed by an end entry that says
// whether the frame was good, so the core side can parse as the words arrive and act only
// on the end entry.
module net_rx_mac
  import net_pkg::*;
#(
  parameter int FIFO_DEPTH = 1024
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_down,

  input  logic [7:0]  rx_byte,
  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic [47:0] mac,

  output logic        wr_en,
  output logic [35:0] wr_data,
  input  logic [$clog2(FIFO_DEPTH):0] wr_level,

  output logic        bad_toggle
);
  // Room for the largest frame and its end entry, checked at the SFD
  localparam int FRAME_ROOM = (MAX_FRAME_BYTES + 2) / 4 + 3;
  localparam int LEVEL_BITS = $clog2(FIFO_DEPTH) + 1;
  localparam logic [LEVEL_BITS-1:0] ROOM_LIMIT = LEVEL_BITS'(FIFO_DEPTH - FRAME_ROOM);

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, SKIP, FLUSH_HOLD, FLUSH_PART, CLOSE} state_t;
  state_t state;

  logic [10:0] count;          // bytes after the SFD, FCS included
  logic [31:0] crc;
  logic [23:0] shift;
  logic [47:0] mac_left;       // board address bytes still to compare, first byte on top
  logic        dest_board, dest_broadcast, dest_ok;
  logic [31:0] word0_hold, word1_hold;
  logic        hold_pending;
  logic        keep;
  logic        coding_error;
  logic        too_long;

  // IPv4 header checksum, judged only for a header without options
  logic        ipv4_type, ipv4_plain;
  logic [19:0] header_sum;
  logic [16:0] header_fold;
  logic        header_bad;

  logic board_byte, broadcast_byte;
  assign board_byte     = rx_byte == mac_left[47:40];
  assign broadcast_byte = rx_byte == 8'hFF;

  logic [31:0] full_word;
  logic        word_done;
  assign full_word = {shift[23:0], rx_byte};
  assign word_done = count[1:0] == 2'd1;

  // Room for a frame, two cycles old, which is harmless because only the core side moves the
  // level meanwhile, and it only frees space
  logic [LEVEL_BITS-1:0] level;
  logic                  room;
  always_ff @(posedge clk) begin
    level <= wr_level;
    room  <= !rst && level <= ROOM_LIMIT;
  end

  logic frame_good;
  assign frame_good = crc == CRC_RESIDUE && !coding_error && !too_long && !header_bad
                      && count >= 11'(MIN_FRAME_BYTES);

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      count        <= '0;
      crc          <= '1;
      shift        <= '0;
      mac_left     <= '0;
      dest_board   <= 1'b0;
      dest_broadcast <= 1'b0;
      dest_ok      <= 1'b0;
      word0_hold   <= '0;
      word1_hold   <= '0;
      hold_pending <= 1'b0;
      keep         <= 1'b0;
      coding_error <= 1'b0;
      too_long     <= 1'b0;
      ipv4_type    <= 1'b0;
      ipv4_plain   <= 1'b0;
      header_sum   <= '0;
      header_fold  <= '0;
      header_bad   <= 1'b0;
      wr_en        <= 1'b0;
      wr_data      <= '0;
      bad_toggle   <= 1'b0;
    end else begin
      wr_en <= 1'b0;

      unique case (state)
        IDLE, PREAMBLE: begin
          count        <= '0;
          crc          <= '1;
          shift        <= '0;
          keep         <= 1'b0;
          hold_pending <= 1'b0;
          coding_error <= 1'b0;
          too_long     <= 1'b0;
          ipv4_type    <= 1'b0;
          ipv4_plain   <= 1'b0;
          header_sum   <= '0;
          header_bad   <= 1'b0;
          mac_left     <= mac;
          dest_board   <= 1'b1;
          dest_broadcast <= 1'b1;
          // A frame is taken only if the core side is out of reset at its SFD, so a
          // frame sent as core80 leaves reset is not lost to the few cycles the
          // release takes to reach rx125
          if (rx_dv) begin
            if (rx_byte == 8'h55 && !rx_er) begin
              state <= PREAMBLE;
            end else if (rx_byte == 8'hD5 && !rx_er && core_down) begin
              state <= SKIP;
            end else if (rx_byte == 8'hD5 && !rx_er) begin
              if (room) begin
                state <= DATA;
              end else begin
                bad_toggle <= ~bad_toggle;
                state      <= SKIP;
              end
            end else begin
              state <= SKIP;
            end
          end else begin
            state <= IDLE;
          end
        end

        // A core-side reset empties the FIFO under a frame, so the rest of it is not written
        DATA: begin
          if (core_down) begin
            state <= SKIP;
          end else if (rx_dv) begin
            crc   <= crc32_byte(crc, rx_byte);
            shift <= full_word[23:0];
            if (rx_er) coding_error <= 1'b1;
            if (count == 11'(MAX_FRAME_BYTES)) too_long <= 1'b1;
            else count <= count + 11'd1;
            if (count < 11'd6) begin
              mac_left       <= {mac_left[39:0], 8'd0};
              dest_board     <= dest_board && board_byte;
              dest_broadcast <= dest_broadcast && broadcast_byte;
            end

            // Bytes 14 to 33 are the IPv4 header, summed a 16-bit word at a time and folded
            // over the two bytes after it
            if (count == 11'd13) ipv4_type <= full_word[15:0] == ETHERTYPE_IPV4;
            if (count == 11'd14) ipv4_plain <= ipv4_type && rx_byte == 8'h45;
            if (count >= 11'd15 && count <= 11'd33 && count[0]) header_sum <= header_sum + 20'(full_word[15:0]);
            if (count == 11'd34) header_fold <= 17'(header_sum[15:0]) + 17'(header_sum[19:16]);
            if (count == 11'd35)
              header_bad <= ipv4_plain && (header_fold[15:0] + 16'(header_fold[16])) != 16'hFFFF;

            // The destination decides whether the first two words are written at all. The
            // decision is registered, so word 0 goes out one byte later than it could.
            if (count == 11'd1) word0_hold <= full_word;
            if (count == 11'd5) begin
              word1_hold <= full_word;
              dest_ok    <= (dest_board && board_byte) || (dest_broadcast && broadcast_byte);
            end
            if (count == 11'd6) begin
              keep <= dest_ok;
              if (dest_ok) begin
                wr_en        <= 1'b1;
                wr_data      <= {RX_WORD, 2'b00, word0_hold};
                hold_pending <= 1'b1;
              end
            end else if (hold_pending) begin
              wr_en        <= 1'b1;
              wr_data      <= {RX_WORD, 2'b00, word1_hold};
              hold_pending <= 1'b0;
            end else if (keep && word_done && !too_long && count > 11'd5) begin
              wr_en   <= 1'b1;
              wr_data <= {RX_WORD, 2'b00, full_word};
            end
          end else begin
            if (keep) state <= FLUSH_HOLD;
            else state <= IDLE;
          end
        end

        FLUSH_HOLD: begin
          if (hold_pending) begin
            wr_en        <= 1'b1;
            wr_data      <= {RX_WORD, 2'b00, word1_hold};
            hold_pending <= 1'b0;
          end
          state <= FLUSH_PART;
        end

        FLUSH_PART: begin
          // Bytes left over in the shift register, moved to the top of the word
          if (count[1:0] != 2'd2 && count > 11'd6 && !too_long) begin
            wr_en <= 1'b1;
            unique case (count[1:0])
              2'd3:    wr_data <= {RX_WORD, 2'b00, shift[7:0], 24'd0};
              2'd0:    wr_data <= {RX_WORD, 2'b00, shift[15:0], 16'd0};
              default: wr_data <= {RX_WORD, 2'b00, shift[23:0], 8'd0};
            endcase
          end
          state <= CLOSE;
        end

        CLOSE: begin
          wr_en   <= 1'b1;
          wr_data <= {frame_good ? RX_END_GOOD : RX_END_BAD, 23'd0, count};
          if (!frame_good) bad_toggle <= ~bad_toggle;
          state   <= IDLE;
        end

        SKIP: if (!rx_dv && !core_down) state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end
endmodule
