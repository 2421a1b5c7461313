// Dual-clock FIFO with Gray-coded pointers and first-word-fall-through output.
// Either side's reset clears both sides, and neither side moves data while
// the other is still in reset, so a lone reset never leaves stale words behind.
// With KEEP_ON_READ_RESET a read-side reset only pauses both sides, and every
// word stays for the reader after its release. With KEEP_ON_WRITE_RESET a
// write-side reset only refuses writes, and every word already written stays
// for the reader, which goes on reading through it. A word is written in one
// cycle, so neither option leaves part of a word behind.
module async_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 1024,
  parameter bit KEEP_ON_READ_RESET = 1'b0,
  parameter bit KEEP_ON_WRITE_RESET = 1'b0
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic [$clog2(DEPTH):0] wr_level,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  output logic [$clog2(DEPTH):0] rd_level
);
  localparam int A = $clog2(DEPTH);

  function automatic logic [A:0] to_gray(input logic [A:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [A:0] from_gray(input logic [A:0] g);
    logic [A:0] b;
    b[A] = g[A];
    for (int i = A - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // Reset of both sides
  logic wr_side_rst, rd_side_rst, wr_pause, rd_pause;

  if (KEEP_ON_READ_RESET) begin : g_keep_read
    reset_sync u_wr_reset (.clk(wr_clk), .arst(wr_rst), .rst(wr_side_rst));
    reset_sync u_rd_reset (.clk(rd_clk), .arst(wr_rst), .rst(rd_side_rst));
    reset_sync u_wr_pause (.clk(wr_clk), .arst(rd_rst), .rst(wr_pause));
    assign rd_pause = rd_rst;
  end else if (KEEP_ON_WRITE_RESET) begin : g_keep_write
    reset_sync u_wr_reset (.clk(wr_clk), .arst(rd_rst), .rst(wr_side_rst));
    reset_sync u_rd_reset (.clk(rd_clk), .arst(rd_rst), .rst(rd_side_rst));
    assign wr_pause = wr_rst;
    assign rd_pause = 1'b0;
  end else begin : g_clear
    reset_sync u_wr_reset (.clk(wr_clk), .arst(wr_rst | rd_rst), .rst(wr_side_rst));
    reset_sync u_rd_reset (.clk(rd_clk), .arst(wr_rst | rd_rst), .rst(rd_side_rst));
    assign wr_pause = 1'b0;
    assign rd_pause = 1'b0;
  end

  logic [WIDTH-1:0] mem [DEPTH];

  // Write side
  logic [A:0] wptr, wptr_gray, rptr_gray_sync, rptr_sync;
  logic       wr_accept;

  // Decoded pointers are registered so the Gray decode stays out of the flag and RAM paths
  always_ff @(posedge wr_clk) begin
    if (wr_side_rst) rptr_sync <= '0;
    else             rptr_sync <= from_gray(rptr_gray_sync);
  end

  // The write pointer runs at most DEPTH ahead of the synchronized read pointer, so
  // the FIFO is full exactly when the two differ in their top bit alone. An instance
  // that leaves wr_level open then needs no subtractor.
  assign wr_level  = wptr - rptr_sync;
  assign wr_full   = wr_side_rst || wr_pause || (wptr[A] != rptr_sync[A] && wptr[A-1:0] == rptr_sync[A-1:0]);
  assign wr_accept = wr_en && !wr_full;

  // synthesis translate_off
  always @(posedge wr_clk)
    if (!wr_side_rst && wr_level > (A + 1)'(DEPTH)) $error("async_fifo: write pointer %0d ahead", wr_level);
  // synthesis translate_on

  always_ff @(posedge wr_clk) begin
    if (wr_accept) mem[wptr[A-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_side_rst) begin
      wptr      <= '0;
      wptr_gray <= '0;
    end else if (wr_accept) begin
      wptr      <= wptr + 1'b1;
      wptr_gray <= to_gray(wptr + 1'b1);
    end
  end

  // Read side
  logic [A:0] rptr, rptr_gray, wptr_gray_sync, wptr_sync;
  logic       mem_read, fifo_empty, held;

  // The reset is asserted without a clock, so the word held at the output is withdrawn at once
  assign rd_valid = held && !rd_side_rst && !rd_pause;

  always_ff @(posedge rd_clk) begin
    if (rd_side_rst) wptr_sync <= '0;
    else             wptr_sync <= from_gray(wptr_gray_sync);
  end

  assign fifo_empty = rd_side_rst || rd_pause || (wptr_sync == rptr);
  assign mem_read   = !fifo_empty && (!held || rd_ready);
  assign rd_level   = wptr_sync - rptr + {{A{1'b0}}, held};

  always_ff @(posedge rd_clk) begin
    if (mem_read) rd_data <= mem[rptr[A-1:0]];
  end

  always_ff @(posedge rd_clk) begin
    if (rd_side_rst) begin
      rptr      <= '0;
      rptr_gray <= '0;
      held      <= 1'b0;
    end else begin
      if (mem_read) begin
        rptr      <= rptr + 1'b1;
        rptr_gray <= to_gray(rptr + 1'b1);
      end
      held <= mem_read || (held && !(rd_ready && !rd_pause));
    end
  end

  // Pointer crossings
  cdc_sync #(.WIDTH(A + 1)) u_wptr_sync (.clk(rd_clk), .rst(rd_side_rst), .d(wptr_gray), .q(wptr_gray_sync));
  cdc_sync #(.WIDTH(A + 1)) u_rptr_sync (.clk(wr_clk), .rst(wr_side_rst), .d(rptr_gray), .q(rptr_gray_sync));
endmodule
