// One stage of the status read chain, placed with the unit that owns its words
module status_slice
  import reg_types_pkg::*;
#(
  parameter int WORDS = 1,
  parameter logic [16*WORDS-1:0] ADDRESSES = '0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [WORDS-1:0][31:0] values,
  input  status_link_t           chain_in,
  output status_link_t           chain_out
);
  logic        own;
  logic [31:0] own_value;

  // Owned word
  always_comb begin
    own       = 1'b0;
    own_value = '0;
    for (int word = 0; word < WORDS; word++) begin
      if (chain_in.word == status_word(ADDRESSES[16*word +: 16])) begin
        own       = 1'b1;
        own_value = own_value | values[word];
      end
    end
  end

  // Between reads the register block sends word 0, which no slice owns, so the
  // value needs no gating by valid and stays zero along the chain
  always_ff @(posedge clk) begin
    chain_out.word  <= chain_in.word;
    chain_out.value <= chain_in.value | own_value;
    chain_out.taken <= chain_in.taken || own;
    if (rst) chain_out.valid <= 1'b0;
    else     chain_out.valid <= chain_in.valid;
  end

  // synthesis translate_off
  always @(posedge clk)
    if (!rst && chain_in.valid && chain_in.taken && own)
      $error("%m: status word %h has a second owner", chain_in.word);
  // synthesis translate_on
endmodule
