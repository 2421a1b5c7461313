// 8b/10b decoder with separate code and disparity errors
module dec8b10b
  import line_code_pkg::*;
(
  input  logic [9:0] code,            // code[0] is bit a, the first on the line
  input  logic       rd_in,
  output logic [7:0] data,
  output logic       is_k,
  output logic       code_error,      // not a code group of either column
  output logic       disparity_error, // a code group, but of the other column
  output logic       rd_out
);
  decoded_t result;

  assign result = decode(code, rd_in);

  assign data            = result.data;
  assign is_k            = result.is_k;
  assign code_error      = result.code_error;
  assign disparity_error = result.disparity_error;
  assign rd_out          = result.rd_out;
endmodule
