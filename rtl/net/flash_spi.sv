// Configuration flash access from the register bus, on core80. A write of FLASH_CONTROL with
// the start bit runs one SPI mode 0 transfer: the command byte, optionally the three bytes of
// FLASH_ADDRESS, then up to 256 data bytes taken from or stored into the FLASH_DATA window.
// With the wait bit the unit then reads the status register until the write-in-progress bit
// clears, so an erase or a program ends only when the flash has finished it.
module flash_spi
  import reg_types_pkg::*;
#(
  parameter int HALF_PERIOD = 1,     // core80 cycles per SCK phase
  parameter int POLL_BITS   = 22     // the wait gives up after 2^POLL_BITS status reads
) (
  input  logic        clk,
  input  logic        rst,

  // A request is a pulse, and its fields stay until the answer
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [6:0]  req_word,      // address bits 8:2
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic [1:0]  rsp_error,

  output logic        spi_clock,
  output logic        spi_cs_n,
  output logic        spi_mosi,
  input  logic        spi_miso
);
  localparam logic [7:0] READ_STATUS = 8'h05;
  localparam int         GAP_CYCLES  = 10;
  localparam int         TIMER_BITS  = $clog2(HALF_PERIOD + GAP_CYCLES + 1);
  localparam logic [TIMER_BITS-1:0] PHASE_TIMER = TIMER_BITS'(HALF_PERIOD - 1);
  localparam logic [TIMER_BITS-1:0] GAP_TIMER   = TIMER_BITS'(GAP_CYCLES - 1);

  typedef enum logic [2:0] {IDLE, SELECT, LOW, HIGH, DESELECT} state_t;
  state_t state;

  // Control fields
  logic [7:0]  command;
  logic [8:0]  length;
  logic        with_address, write_data, wait_ready;
  logic [23:0] flash_address;
  logic [7:0]  status_byte;
  logic        timed_out;

  // Chip select is kept active high and inverted at the pin, so it powers up deselected before
  // core80 runs its reset
  logic selected;
  assign spi_cs_n = !selected;

  // Transfer progress
  logic        busy;
  logic        polling;
  logic [8:0]  position, last_position;
  logic [2:0]  data_start;
  logic [2:0]  bits_left;
  logic [6:0]  out_shift, in_shift;
  logic [31:0] out_word;
  logic [23:0] in_word;
  logic [TIMER_BITS-1:0] timer;
  logic [POLL_BITS-1:0] polls;

  // Window, one word port shared by the host and the transfer
  logic [31:0] window [64];
  logic        window_write, window_read;
  logic [5:0]  window_index;
  logic [31:0] window_wdata, window_rdata;

  always_ff @(posedge clk) begin
    if (window_write) window[window_index] <= window_wdata;
    if (window_read)  window_rdata <= window[window_index];
  end

  // Byte positions: 0 is the command, then the address, then the data from data_start
  logic [8:0] next_position;
  logic [7:0] data_index, next_data_index;
  logic [7:0] received;
  assign next_position   = position + 9'd1;
  assign data_index      = 8'(position - 9'(data_start));
  assign next_data_index = 8'(next_position - 9'(data_start));
  assign received        = {in_shift[6:0], spi_miso};

  function automatic logic [7:0] word_byte(input logic [31:0] word, input logic [1:0] index);
    return word[{~index, 3'b000} +: 8];
  endfunction

  logic [7:0] next_byte;
  always_comb begin
    unique case (next_position[1:0])
      2'd1:    next_byte = flash_address[23:16];
      2'd2:    next_byte = flash_address[15:8];
      default: next_byte = flash_address[7:0];
    endcase
    if (next_position >= 9'(data_start))
      next_byte = write_data && !polling ? word_byte(out_word, next_data_index[1:0]) : 8'h00;
  end

  // Transfer side of the window port, ahead of the host
  logic engine_read, engine_write;
  logic [5:0]  engine_index;
  logic [31:0] engine_wdata;
  logic        host_pending, host_read_wait;

  logic start;
  assign start = host_pending && req_write && req_word[6] && req_word[5:0] == 6'd0 && req_wdata[31] && !busy;

  logic byte_done, last_byte, store_word;
  assign byte_done  = state == HIGH && timer == 0 && bits_left == 0;
  assign last_byte  = position == last_position;
  assign store_word = byte_done && !polling && !write_data && position >= 9'(data_start)
                      && (data_index[1:0] == 2'd3 || last_byte);

  always_comb begin
    engine_read  = 1'b0;
    engine_write = store_word;
    engine_index = data_index[7:2];
    engine_wdata = {in_word, received} << {~data_index[1:0], 3'b000};
    if (state == IDLE && start) begin
      engine_read  = 1'b1;
      engine_index = '0;
    end else if (byte_done && !last_byte && next_position >= 9'(data_start) && write_data && !polling
                 && next_data_index[1:0] == 2'd3) begin
      engine_read  = 1'b1;
      engine_index = next_data_index[7:2] + 6'd1;
    end
  end

  logic host_access;
  assign host_access = host_pending && !req_word[6] && !engine_read && !engine_write;

  always_comb begin
    window_read  = engine_read || (host_access && !req_write);
    window_write = engine_write || (host_access && req_write);
    window_index = engine_read || engine_write ? engine_index : req_word[5:0];
    window_wdata = engine_write ? engine_wdata : req_wdata;
  end

  // Out word follows each engine read of the window
  logic engine_read_late;

  always_ff @(posedge clk) begin
    engine_read_late <= engine_read;
    if (engine_read_late) out_word <= window_rdata;
  end

  // Host requests
  logic [31:0] control_value;
  assign control_value = {busy, 1'b0, timed_out, 1'b0, wait_ready, write_data, with_address, length,
                          status_byte, command};

  always_ff @(posedge clk) begin
    if (rst) begin
      host_pending   <= 1'b0;
      host_read_wait <= 1'b0;
      rsp_valid      <= 1'b0;
      rsp_rdata      <= '0;
      rsp_error      <= BUS_DONE;
      command        <= '0;
      length         <= '0;
      with_address   <= 1'b0;
      write_data     <= 1'b0;
      wait_ready     <= 1'b0;
      flash_address  <= '0;
    end else begin
      rsp_valid <= 1'b0;

      if (req_valid) host_pending <= 1'b1;

      // Window words answer one cycle after their read
      if (host_read_wait) begin
        host_read_wait <= 1'b0;
        rsp_valid      <= 1'b1;
        rsp_rdata      <= window_rdata;
        rsp_error      <= BUS_DONE;
      end

      if (host_access) begin
        host_pending   <= 1'b0;
        host_read_wait <= !req_write;
        if (req_write) begin
          rsp_valid <= 1'b1;
          rsp_error <= BUS_DONE;
        end
      end else if (host_pending && req_word[6]) begin
        host_pending <= 1'b0;
        rsp_valid    <= 1'b1;
        rsp_rdata    <= '0;
        rsp_error    <= BUS_DONE;
        unique case (req_word[5:0])
          6'd0: begin
            rsp_rdata <= control_value;
            if (req_write && busy) begin
              rsp_error <= BUS_READ_ONLY;
            end else if (req_write) begin
              command      <= req_wdata[7:0];
              length       <= req_wdata[24:16] > 9'd256 ? 9'd256 : req_wdata[24:16];
              with_address <= req_wdata[25];
              write_data   <= req_wdata[26];
              wait_ready   <= req_wdata[27];
            end
          end
          6'd1: begin
            rsp_rdata <= {8'd0, flash_address};
            if (req_write && busy) begin
              rsp_error <= BUS_READ_ONLY;
            end else if (req_write) begin
              flash_address <= req_wdata[23:0];
            end
          end
          default: rsp_error <= BUS_NO_SUCH;
        endcase
      end
    end
  end

  // Transfers
  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      busy          <= 1'b0;
      polling       <= 1'b0;
      position      <= '0;
      last_position <= '0;
      data_start    <= '0;
      bits_left     <= '0;
      out_shift     <= '0;
      in_shift      <= '0;
      in_word       <= '0;
      timer         <= '0;
      polls         <= '0;
      status_byte   <= '0;
      timed_out     <= 1'b0;
      spi_clock     <= 1'b0;
      selected      <= 1'b0;
      spi_mosi      <= 1'b0;
    end else begin
      if (timer != 0) timer <= timer - 1'b1;

      unique case (state)
        IDLE: begin
          if (start) begin
            busy          <= 1'b1;
            polling       <= 1'b0;
            timed_out     <= 1'b0;
            polls         <= '0;
            position      <= '0;
            data_start    <= req_wdata[25] ? 3'd4 : 3'd1;
            last_position <= 9'(req_wdata[24:16] > 9'd256 ? 9'd256 : req_wdata[24:16])
                             + (req_wdata[25] ? 9'd3 : 9'd0);
            out_shift     <= req_wdata[6:0];
            bits_left     <= 3'd7;
            selected      <= 1'b1;
            spi_mosi      <= req_wdata[7];
            timer         <= PHASE_TIMER;
            state         <= SELECT;
          end
        end

        SELECT: if (timer == 0) begin
          timer <= PHASE_TIMER;
          state <= LOW;
        end

        LOW: if (timer == 0) begin
          spi_clock <= 1'b1;
          timer     <= PHASE_TIMER;
          state     <= HIGH;
        end

        // MISO is taken at the core80 edge that lowers SCK, a whole SCK period after the flash
        // launched the bit, because the clock reaches the pin through USRMCLK with a delay that
        // we cannot constrain.
        HIGH: if (timer == 0) begin
          spi_clock <= 1'b0;
          timer     <= PHASE_TIMER;
          in_shift  <= received[6:0];
          if (bits_left != 0) begin
            bits_left <= bits_left - 3'd1;
            out_shift <= {out_shift[5:0], 1'b0};
            spi_mosi  <= out_shift[6];
            state     <= LOW;
          end else begin
            if (!polling && !write_data && position >= 9'(data_start)) in_word <= {in_word[15:0], received};
            if (polling && last_byte) status_byte <= received;
            if (last_byte) begin
              timer <= GAP_TIMER;
              state <= DESELECT;
            end else begin
              position  <= next_position;
              out_shift <= next_byte[6:0];
              spi_mosi  <= next_byte[7];
              bits_left <= 3'd7;
              state     <= LOW;
            end
          end
        end

        DESELECT: begin
          selected <= 1'b0;
          if (timer == 0) begin
            if (!wait_ready || (polling && !status_byte[0])) begin
              busy  <= 1'b0;
              state <= IDLE;
            end else if (polling && &polls) begin
              timed_out <= 1'b1;
              busy      <= 1'b0;
              state     <= IDLE;
            end else begin
              if (polling) polls <= polls + 1'b1;
              polling       <= 1'b1;
              position      <= '0;
              data_start    <= 3'd1;
              last_position <= 9'd1;
              out_shift     <= READ_STATUS[6:0];
              bits_left     <= 3'd7;
              selected      <= 1'b1;
              spi_mosi      <= READ_STATUS[7];
              timer         <= PHASE_TIMER;
              state         <= SELECT;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end
endmodule
