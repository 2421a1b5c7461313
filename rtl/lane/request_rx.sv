// Trigger request receiver, a link receiver followed by request framing
module request_rx
  import daq_pkg::*;
#(
  parameter int TAP_STEP      = 4,
  parameter int DWELL_SYMBOLS = 32
) (
  input  logic        edge_clk,
  input  logic        word_clk,
  input  logic        word_rst,
  input  logic        pad,

  output logic        req_valid,
  output request_t    req,

  output logic        aligned,
  output logic [31:0] code_errors,
  output logic [31:0] frame_errors,
  output logic        link_error
);
  logic       sym_valid, sym_is_k, sym_code_error, sym_disp_error;
  logic [7:0] sym_byte;
  logic       code_error, disparity_error;

  link_phy #(.TAP_STEP(TAP_STEP), .DWELL_SYMBOLS(DWELL_SYMBOLS)) u_phy (
    .edge_clk, .word_clk, .word_rst, .ddr_rst(word_rst), .pad,
    .sym_valid, .sym_is_k, .sym_byte, .sym_code_error, .sym_disp_error,
    .aligned, .tap(), .code_error, .disparity_error, .align_lost()
  );

  // K27.7 and ten data symbols, most significant byte first
  logic        in_frame, bad_symbol;
  logic [3:0]  count;
  logic [71:0] collected;
  logic        frame_broken, broken_by_control;

  assign bad_symbol = sym_code_error || sym_disp_error;

  always_ff @(posedge word_clk) begin
    req_valid         <= 1'b0;
    frame_broken      <= 1'b0;
    broken_by_control <= 1'b0;
    if (word_rst || !aligned) begin
      in_frame <= 1'b0;
      count    <= '0;
    end else if (sym_valid) begin
      if (bad_symbol || sym_is_k) begin
        frame_broken      <= in_frame;
        broken_by_control <= in_frame && !bad_symbol;
        in_frame     <= !bad_symbol && sym_byte == K27_7;
        count        <= '0;
      end else if (in_frame) begin
        collected <= {collected[63:0], sym_byte};
        count     <= count + 1'b1;
        if (count == 4'd9) begin
          in_frame  <= 1'b0;
          req_valid <= 1'b1;
          req       <= {collected, sym_byte};
        end
      end
    end
  end

  // Link errors, one per code or disparity error and one per frame broken by a control symbol
  assign link_error = code_error || disparity_error || broken_by_control;

  // Error counters
  always_ff @(posedge word_clk) begin
    if (word_rst) begin
      code_errors  <= '0;
      frame_errors <= '0;
    end else begin
      if (code_error || disparity_error) code_errors <= code_errors + 1'b1;
      if (frame_broken) frame_errors <= frame_errors + 1'b1;
    end
  end
endmodule
