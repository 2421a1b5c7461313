// Behavioural SPI NOR flash, 128 Mbit with 4 KiB sectors and 256-byte pages, for simulation only
`timescale 1ns / 1ps

module spi_flash #(
  parameter logic [23:0] JEDEC_ID   = 24'hEF4018,
  parameter realtime     T_SECTOR   = 20_000.0,  // 4 KiB erase, a real part takes tens of ms
  parameter realtime     T_BLOCK    = 40_000.0,  // 64 KiB erase
  parameter realtime     T_PAGE     = 8_000.0,   // page program
  parameter realtime     T_V        = 6.0,       // SCK low to output valid, assumed figure
  parameter realtime     READ_CLOCK = 20.0,      // shortest SCK period for the 0x03 read (50 MHz)
  parameter int          REPORT_LIMIT = 10
) (
  input  wire sck,
  input  wire cs_n,
  input  wire mosi,
  input  wire wp_n,
  input  wire hold_n,
  output wire miso
);
  localparam int unsigned SIZE = 1 << 24;

  // Erased bytes are not stored
  logic [7:0] memory [int unsigned];

  // Statistics, read by testbenches
  int unsigned commands;
  int unsigned ignored_busy;
  int unsigned ignored_unlatched;
  int unsigned clock_too_fast;
  int unsigned aborted;

  logic       write_latch;
  realtime    busy_until;
  logic [7:0] command;
  logic [7:0] shift;
  int         bits_in;
  int         bytes_in;
  int unsigned address;
  logic [7:0] page [256];
  bit          page_used [256];
  int          page_bytes;
  logic        sending;
  logic [7:0]  out_byte;
  int          bits_out;
  int          id_index;
  logic        out_value;
  realtime     last_rise;

  initial begin
    write_latch = 1'b0;
    busy_until  = 0.0;
    sending     = 1'b0;
    out_value   = 1'b1;
    last_rise   = 0.0;
  end

  assign miso = !cs_n && sending ? out_value : 1'bz;

  function automatic logic in_progress();
    return $realtime < busy_until;
  endfunction

  function automatic logic [7:0] status();
    return {6'd0, write_latch, in_progress()};
  endfunction

  function automatic logic [7:0] read_byte(input int unsigned at);
    return memory.exists(at) ? memory[at] : 8'hFF;
  endfunction

  task automatic report(input string text);
    if (ignored_busy + ignored_unlatched + clock_too_fast + aborted <= REPORT_LIMIT)
      $display("%0t spi_flash: %s", $realtime, text);
  endtask

  // Write latch clears once the erase or program that used it has finished
  task automatic finish_after(input realtime duration);
    busy_until = $realtime + duration;
    fork
      begin
        #(duration);
        write_latch = 1'b0;
      end
    join_none
  endtask

  always @(negedge cs_n) begin
    bits_in    = 0;
    bytes_in   = 0;
    sending    = 1'b0;
    bits_out   = 0;
    id_index   = 0;
    page_bytes = 0;
    foreach (page_used[i]) page_used[i] = 1'b0;
  end

  // Input bits on the rising edge
  always @(posedge sck) begin
    if (!cs_n) begin
      if (command == 8'h03 && bytes_in >= 4 && $realtime - last_rise < READ_CLOCK) begin
        clock_too_fast++;
        report("SCK faster than the read command allows");
      end
      last_rise = $realtime;
      shift = {shift[6:0], mosi};
      bits_in++;
      if (bits_in % 8 == 0) begin
        take_byte(shift);
        bytes_in++;
      end
    end
  end

  task automatic take_byte(input logic [7:0] value);
    if (bytes_in == 0) begin
      command = value;
      commands++;
      if (in_progress() && value != 8'h05) begin
        ignored_busy++;
        report($sformatf("command 0x%02x while busy, ignored", value));
        command = 8'h00;
      end
      if (command == 8'h9F || command == 8'h05) sending = 1'b1;
    end else if (bytes_in <= 3) begin
      address = {address[15:0], value};
      if (bytes_in == 3 && command == 8'h03) sending = 1'b1;
    end else if (command == 8'h02) begin
      // Bytes past the end of the page wrap to its start
      page[(address + bytes_in - 4) & 8'hFF]      = value;
      page_used[(address + bytes_in - 4) & 8'hFF] = 1'b1;
      page_bytes++;
    end
  endtask

  // Output bits after the falling edge
  always @(negedge sck) begin
    if (!cs_n && sending) begin
      if (bits_out == 0) begin
        unique case (command)
          8'h9F: out_byte = id_index < 3 ? JEDEC_ID[8 * (2 - id_index) +: 8] : 8'h00;
          8'h05: out_byte = status();
          default: begin
            out_byte = read_byte(address % SIZE);
            address  = (address + 1) % SIZE;
          end
        endcase
        id_index++;
      end
      out_value <= #(T_V) out_byte[7 - bits_out];
      bits_out = (bits_out + 1) % 8;
    end
  end

  // Commands that act when CS rises on a byte boundary
  always @(posedge cs_n) begin
    if (bits_in % 8 != 0 && (command == 8'h06 || command == 8'h02 || command == 8'h20 || command == 8'hD8)) begin
      aborted++;
      report($sformatf("CS raised inside a byte of command 0x%02x", command));
    end else if (bytes_in > 0) begin
      unique case (command)
        8'h06: if (bytes_in == 1) write_latch = 1'b1;
        8'h04: if (bytes_in == 1) write_latch = 1'b0;
        8'h02, 8'h20, 8'hD8: begin
          if (!write_latch) begin
            ignored_unlatched++;
            report($sformatf("command 0x%02x without write enable, ignored", command));
          end else if (command == 8'h02 && bytes_in > 4) begin
            for (int i = 0; i < 256; i++) begin
              if (page_used[i]) memory[(address & 24'hFFFF00) | i] = read_byte((address & 24'hFFFF00) | i) & page[i];
            end
            finish_after(T_PAGE);
          end else if (command != 8'h02 && bytes_in == 4) begin
            int unsigned first, size;
            size  = command == 8'h20 ? 4096 : 65536;
            first = address & ~(size - 1);
            for (int unsigned i = 0; i < size; i++) memory.delete(first + i);
            finish_after(command == 8'h20 ? T_SECTOR : T_BLOCK);
          end
        end
        default: ;
      endcase
    end
    sending = 1'b0;
  end
endmodule
