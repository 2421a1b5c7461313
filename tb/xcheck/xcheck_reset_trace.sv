// Changes of one domain reset, printed as they happen
`timescale 1ps/1ps
module xcheck_reset_trace #(
  parameter string NAME  = "",
  parameter int    LIMIT = 8
) (
  input wire rst
);
  int changes = 0;

  always @(rst) begin
    changes++;
    if (changes <= LIMIT) $display("xcheck: reset %s %b at %0d ns", NAME, rst, $time / 1000);
  end
endmodule
