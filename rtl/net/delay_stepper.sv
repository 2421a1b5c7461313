// Steps a DELAYF to a fixed tap after reset, one tap every four cycles
module delay_stepper #(
  parameter int TAPS = 80
) (
  input  logic clk,
  input  logic rst,
  output logic load_n,
  output logic move,
  output logic ready
);
  logic [7:0] steps;
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_n <= 1'b0;
      move   <= 1'b0;
      ready  <= 1'b0;
      steps  <= '0;
      phase  <= '0;
    end else if (!ready) begin
      load_n <= 1'b1;
      phase  <= phase + 2'd1;
      move   <= phase[1] && steps != 8'(TAPS);
      if (phase == 2'd3) begin
        if (steps == 8'(TAPS)) ready <= 1'b1;
        else steps <= steps + 8'd1;
      end
    end
  end
endmodule
