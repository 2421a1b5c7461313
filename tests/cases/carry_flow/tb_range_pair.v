// Every input of the synthesized range_pair against the expressions it was written from
module tb_range_pair;
  reg  [8:0] index;
  wire       in_range;
  wire [9:0] sum;
  integer    value, wrong;

  range_pair dut (.index(index), .in_range(in_range), .sum(sum));

  initial begin
    wrong = 0;
    for (value = 0; value < 512; value = value + 1) begin
      index = value;
      #1;
      if (in_range !== (value >= 11 && value < 140) || sum !== value + 77) wrong = wrong + 1;
    end
    $display("carry flow: %0d of 512 inputs wrong", wrong);
    $finish;
  end
endmodule
