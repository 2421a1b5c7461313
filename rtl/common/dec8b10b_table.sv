// 8b/10b decoder as a registered block RAM lookup
module dec8b10b_table
  import line_code_pkg::*;
(
  input  logic       clk,
  input  logic       load,
  input  logic [9:0] code,  // code[0] is bit a, the first on the line
  input  logic       rd_in, // disparity ahead of the code group held in the register
  output logic [7:0] data,
  output logic       is_k,
  output logic       code_error,
  output logic       disparity_error,
  output logic       rd_out
);
  // Every code group with both disparity outcomes, 1024 x 14 in one DP16KD.
  // The table is a constant rather than a memory filled by an initial block,
  // because read_slang evaluated the decode function wrongly in such a block
  // and filled the RAM with wrong words. The range runs downwards because
  // Yosys inverts every address bit of an upward-running constant table.
  // Entries are plain vectors, because Verilator cannot evaluate a constant
  // function that fills an array of structs.
  typedef logic [$bits(decode_entry_t)-1:0] table_t [1023:0];

  function automatic table_t build_table();
    table_t contents;
    for (int c = 0; c < 1024; c++) contents[c] = table_entry(10'(c));
    return contents;
  endfunction

  localparam table_t TABLE = build_table();

  decode_entry_t entry;

  always_ff @(posedge clk) begin
    if (load) entry <= TABLE[code];
  end

  assign data            = entry.data;
  assign is_k            = entry.is_k;
  assign code_error      = entry.code_error;
  assign disparity_error = entry.disparity_error[rd_in];
  assign rd_out          = entry.rd_out[rd_in];
endmodule
