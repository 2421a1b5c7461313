// Front-end link for the four-state run: commas, and a time marker every 32 symbols
`timescale 1ps/1ps
module xcheck_link #(
  parameter bit          MARKERS   = 1'b1,
  parameter longint      START_PS  = 1_000_000,
  parameter logic [31:0] TIME_BASE = 32'h0100_0000
) (
  output logic line
);
  localparam longint BIT_PS    = 3125;
  localparam longint SYMBOL_PS = 10 * BIT_PS;
  localparam longint TICK_PS   = 25_000;

  logic [7:0]  data;
  logic        is_k, disparity, disparity_next;
  logic [9:0]  code, symbol;
  logic [31:0] stamp;

  enc8b10b u_encoder (.data(data), .is_k(is_k), .rd_in(disparity), .code(code), .rd_out(disparity_next));

  // The encoder inputs are set a nanosecond before each symbol, so the code has
  // settled when the symbol starts and the bit grid never drifts
  initial begin
    longint count;
    int     position;

    line      = 1'b0;
    disparity = 1'b0;
    data      = 8'hBC;
    is_k      = 1'b1;
    stamp     = '0;
    count     = 0;
    #(START_PS - 1000);
    forever begin
      position = int'(count % 32);
      if (MARKERS && position == 0) begin
        stamp = TIME_BASE + 32'(count * SYMBOL_PS / TICK_PS);
        data  = 8'h3C;
        is_k  = 1'b1;
      end else if (MARKERS && position <= 4) begin
        data = stamp[31 - 8 * (position - 1) -: 8];
        is_k = 1'b0;
      end else begin
        data = 8'hBC;
        is_k = 1'b1;
      end

      #1000;
      symbol    = code;
      disparity = disparity_next;
      for (int index = 0; index < 10; index++) begin
        line = symbol[index];
        if (index < 9) #(BIT_PS);
      end
      #(BIT_PS - 1000);
      count++;
    end
  end
endmodule
