// Two range tests and a sum on our carry chains, the pattern that abc9 once folded
module range_pair (
  input  logic [8:0] index,
  output logic       in_range,
  output logic [9:0] sum
);
  assign in_range = index >= 9'd11 && index < 9'd140;
  assign sum    = index + 10'd77;
endmodule
