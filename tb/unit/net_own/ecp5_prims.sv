// Behavioural ECP5 I/O primitives for the network benches
`timescale 1ps/1ps
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

module ODDRX1F #(parameter string GSR = "ENABLED") (
  input  logic SCLK, RST, D0, D1,
  output logic Q
);
  logic first, second;
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin first <= 1'b0; second <= 1'b0; end
    else begin first <= D0; second <= D1; end
  end
  assign Q = SCLK ? first : second;
endmodule

module IDDRX1F #(parameter string GSR = "ENABLED") (
  input  logic D, SCLK, RST,
  output logic Q0, Q1
);
  logic rise, fall;
  always @(posedge SCLK) rise <= D;
  always @(negedge SCLK) fall <= D;
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin Q0 <= 1'b0; Q1 <= 1'b0; end
    else begin Q0 <= rise; Q1 <= fall; end
  end
endmodule

// Zero delay and no taps, for lint only
module DELAYF #(parameter string DEL_MODE = "USER_DEFINED", parameter int DEL_VALUE = 0) (
  input  logic A, LOADN, MOVE, DIRECTION,
  output logic Z, CFLAG
);
  assign Z = A;
  assign CFLAG = 1'b0;

endmodule
