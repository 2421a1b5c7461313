// Receiver model of one primitive pair: bit recovery, comma alignment, frame capture
`timescale 1ps/1ps
module prim_monitor #(
  parameter int PAIR = 0
) (
  input logic line,
  input int   fd
);
  import tb_line_code_pkg::*;

  logic [8:0] decode_table [int];
  logic [9:0] window;
  int         aligned_count, bits_since, frame_bytes;
  bit         aligned, in_frame;
  longint     symbol_start, frame_start;
  logic [7:0] frame [50];
  logic [8:0] decoded;
  logic [15:0] crc;
  int          errors;

  initial build_decoder(decode_table);

  // Bit phase follows the latest line transition
  longint phase;
  initial begin
    phase = -1;
    forever begin
      @(line);
      phase = $time % 3125;
    end
  end

  initial begin
    longint next_sample;
    errors = 0;
    wait (phase >= 0);
    aligned = 0;
    in_frame = 0;
    bits_since = 0;
    next_sample = $time - phase + 1562;
    if (next_sample <= $time) next_sample += 3125;
    forever begin
      #(next_sample - $time);
      window = {line, window[9:1]};     // bit a lands in bit 0 after ten samples
      bits_since++;
      if (!aligned && (window == 10'b0101111100 || window == 10'b1010000011)) begin
        aligned = 1;
        bits_since = 0;
        if ($test$plusargs("prim_debug")) $display("prim_monitor %0d: aligned at %0t", PAIR, $time);
        symbol_start = $time - 9 * 3125 - 1562;
      end else if (aligned && bits_since == 10) begin
        bits_since = 0;
        symbol_start = $time - 9 * 3125 - 1562;
        if (!decode_table.exists(int'({<<{window}}))) begin
          errors++;
          if ($test$plusargs("prim_debug") && errors < 5) $display("prim_monitor %0d: bad symbol %b at %0t", PAIR, window, $time);
          in_frame = 0;
          aligned  = 0;     // hunt for the comma again
        end else begin
          decoded = decode_table[int'({<<{window}})];
          if (decoded == {1'b1, 8'hFB}) begin
            in_frame = 1;
            frame_bytes = 0;
            frame_start = symbol_start;
          end else if (in_frame && decoded[8]) begin
            if (decoded == {1'b1, 8'hFD} && frame_bytes == 50) begin
              crc = 16'hFFFF;
              for (int i = 0; i < 48; i++) crc = crc16(crc, frame[i]);
              $fwrite(fd, "%0d %0d.%03d ", PAIR, frame_start / 1000, frame_start % 1000);
              for (int i = 0; i < 48; i++) $fwrite(fd, "%02x", frame[i]);
              $fwrite(fd, " %0d\n", crc == {frame[48], frame[49]});
            end
            in_frame = 0;
          end else if (in_frame) begin
            if (frame_bytes < 50) frame[frame_bytes] = decoded[7:0];
            frame_bytes++;
          end
        end
      end
      next_sample = $time - ($time % 3125) + (phase + 1562) % 3125;
      if (next_sample <= $time) next_sample += 3125;
    end
  end
endmodule
