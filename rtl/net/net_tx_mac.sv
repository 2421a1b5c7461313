// RGMII transmit MAC on tx125. A frame starts only once the core side has written all of it
// into its FIFO and posted a token, so the FIFO never runs dry in mid-frame unless the core
// side is reset. That case ends the frame with a wrong FCS so the host drops it. Control
// frames (ARP and register replies) have their own FIFO and go first at every boundary.
// The event FIFOs keep their frames through a tx125 reset, so after one the MAC reads
// past the rest of the event frame it was sending and reports that frame as lost.
module net_tx_mac
  import net_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        core_down,
  input  logic        line_ready,      // TXC runs, held low after every reset until its delay is set
  output logic        event_lost,      // one cycle, in reset, for an event frame cut by it

  input  logic        token_valid,
  output logic        token_ready,

  input  logic        word_valid,
  input  logic        word_last,
  input  logic [31:0] word_data,
  output logic        word_ready,

  input  logic        control_token_valid,
  output logic        control_token_ready,

  input  logic        control_word_valid,
  input  logic        control_word_last,
  input  logic [31:0] control_word_data,
  output logic        control_word_ready,

  output logic [7:0]  tx_byte,
  output logic        tx_en
);
  localparam int PREAMBLE_BYTES = 7;
  localparam int GAP_BYTES      = 12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, SFD, DATA, PAD, FCS, GAP} state_t;
  state_t state;

  logic [3:0]  step;            // preamble, FCS and gap byte counter
  logic [1:0]  byte_index;
  logic [10:0] sent;            // frame bytes so far, FCS excluded
  logic [31:0] crc;
  logic        crc_pending;     // tx_byte still has to go into the CRC
  logic [31:0] fcs;
  logic        corrupt;

  // Word register, so the block RAM output time stays out of the byte and CRC logic. A core-side
  // reset empties the FIFO behind it, so the word held here is dropped as well. Words are
  // fetched only inside a frame and never past its last word, because the next frame may
  // come from the other FIFO.
  logic        held_valid, held_last;
  logic [31:0] held_word;
  logic        consume, fetching, fetch, from_control;
  logic        source_valid, source_last;
  logic [31:0] source_data;

  // Event frame state kept through a tx125 reset
  // These flags follow the core-side reset alone. A frame is open from its token to
  // its last word read, and on the wire from its token to its last FCS byte.
  logic event_open, event_on_wire, dropping, event_token;

  // No frame starts before TXC runs, because the PHY would not see it
  logic control_token;

  assign event_token   = token_valid && !dropping && line_ready;
  assign control_token = control_token_valid && line_ready;

  assign consume      = state == DATA && held_valid && byte_index == 2'd3;
  assign fetch        = !rst && fetching && (!held_valid || (consume && !held_last));
  assign source_valid = from_control ? control_word_valid : word_valid;
  assign source_last  = from_control ? control_word_last : word_last;
  assign source_data  = from_control ? control_word_data : word_data;
  assign word_ready         = (fetch && !from_control) || (dropping && !rst);
  assign control_word_ready = fetch && from_control;

  always_ff @(posedge clk) begin
    if (rst || core_down) begin
      held_valid <= 1'b0;
      held_last  <= 1'b0;
      held_word  <= '0;
      fetching   <= 1'b0;
    end else begin
      if (state == IDLE && (event_token || control_token)) fetching <= 1'b1;
      if (consume && held_last) fetching <= 1'b0;
      if (fetch) begin
        held_valid <= source_valid;
        held_last  <= source_last;
        held_word  <= source_data;
      end else if (consume) begin
        held_valid <= 1'b0;
      end
    end
  end

  logic [7:0] data_byte;
  always_comb begin
    unique case (byte_index)
      2'd0:    data_byte = held_word[31:24];
      2'd1:    data_byte = held_word[23:16];
      2'd2:    data_byte = held_word[15:8];
      default: data_byte = held_word[7:0];
    endcase
  end

  // The CRC follows the output byte by one cycle; the first FCS byte folds in the last one
  logic [31:0] crc_with_last;
  assign crc_with_last = crc32_byte(crc, tx_byte);

  assign control_token_ready = state == IDLE && !rst && line_ready;
  assign token_ready         = state == IDLE && !rst && !control_token_valid && !dropping && line_ready;

  always_ff @(posedge clk) begin
    if (core_down) begin
      event_open    <= 1'b0;
      event_on_wire <= 1'b0;
      dropping      <= 1'b0;
    end else if (rst) begin
      event_on_wire <= 1'b0;
      dropping      <= event_open;
    end else begin
      if (token_ready && token_valid) begin
        event_open    <= 1'b1;
        event_on_wire <= 1'b1;
      end
      if (word_ready && word_valid && word_last) begin
        event_open <= 1'b0;
        dropping   <= 1'b0;
      end
      if (state == FCS && step == 4'd3 && !from_control) event_on_wire <= 1'b0;
    end
  end

  assign event_lost = rst && !core_down && event_on_wire;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      step        <= '0;
      byte_index  <= '0;
      sent        <= '0;
      crc         <= '1;
      crc_pending <= 1'b0;
      fcs         <= '0;
      corrupt     <= 1'b0;
      from_control <= 1'b0;
      tx_byte     <= '0;
      tx_en       <= 1'b0;
    end else begin
      if (crc_pending) crc <= crc_with_last;
      crc_pending <= 1'b0;

      unique case (state)
        IDLE: begin
          tx_en <= 1'b0;
          if (event_token || control_token) begin
            from_control <= control_token;
            state        <= PREAMBLE;
            step         <= '0;
          end
        end

        PREAMBLE: begin
          tx_en   <= 1'b1;
          tx_byte <= 8'h55;
          step    <= step + 4'd1;
          if (step == 4'(PREAMBLE_BYTES - 1)) state <= SFD;
        end

        SFD: begin
          tx_byte    <= 8'hD5;
          byte_index <= 2'd2;
          sent       <= '0;
          crc        <= '1;
          corrupt    <= 1'b0;
          state      <= DATA;
        end

        DATA: begin
          crc_pending <= 1'b1;
          if (!held_valid) begin
            // Underrun, only after a core-side reset
            corrupt <= 1'b1;
            tx_byte <= 8'h00;
            state   <= FCS;
            step    <= '0;
          end else begin
            tx_byte    <= data_byte;
            sent       <= sent + 11'd1;
            byte_index <= byte_index + 2'd1;
            if (byte_index == 2'd3 && held_last) begin
              step  <= '0;
              if (sent < 11'(MIN_FRAME_BYTES - 5)) state <= PAD;
              else state <= FCS;
            end
          end
        end

        PAD: begin
          crc_pending <= 1'b1;
          tx_byte     <= 8'h00;
          sent        <= sent + 11'd1;
          if (sent == 11'(MIN_FRAME_BYTES - 5)) state <= FCS;
        end

        FCS: begin
          if (step == 4'd0) begin
            fcs     <= corrupt ? crc_with_last : ~crc_with_last;
            tx_byte <= corrupt ? crc_with_last[7:0] : ~crc_with_last[7:0];
          end else begin
            tx_byte <= fcs[8*step[1:0] +: 8];
          end
          step <= step + 4'd1;
          if (step == 4'd3) begin
            state <= GAP;
            step  <= '0;
          end
        end

        GAP: begin
          tx_en <= 1'b0;
          step  <= step + 4'd1;
          if (step == 4'(GAP_BYTES - 1)) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end
endmodule
