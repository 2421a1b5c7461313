// Pinned harness for timing sram_ctrl alone; pseudo-random traffic stands in for the core
module sram_timing_top (
  input  logic        core_clk,
  input  logic        sram_clk,
  input  logic        sram_rd_clk,
  input  logic        board_rst,
  input  logic        seed_in,
  output logic        sense,

  output logic        sram_clk_out,
  output logic [20:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic        sram_cen_n,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld,
  output logic        sram_oe_n,
  output logic        sram_bw_n,
  output logic        sram_zz,
  output logic        sram_mode
);
  logic core_rst, sram_rst;
  reset_sync u_core_reset (.clk(core_clk), .arst(board_rst), .rst(core_rst));
  reset_sync u_sram_reset (.clk(sram_clk), .arst(board_rst), .rst(sram_rst));

  // Traffic
  logic [63:0] lfsr;
  always_ff @(posedge core_clk) begin
    if (core_rst) lfsr <= 64'h1;
    else          lfsr <= {lfsr[62:0], lfsr[63] ^ lfsr[62] ^ lfsr[60] ^ lfsr[59] ^ seed_in};
  end

  logic             wr_ready;
  logic [3:0]       rd_ready, rsp_valid;
  logic [3:0][35:0] rsp_data;
  logic [31:0]      retired_count, words_written, words_read, busy_cycles, cycles;

  sram_ctrl u_ctrl (.clear_counters(1'b0), 
    .core_clk, .core_rst, .sram_clk, .sram_rst, .sram_rd_clk,
    .wr_valid(lfsr[0]), .wr_ready, .wr_addr(lfsr[21:1]), .wr_data({lfsr[63:28]}),
    .retired_count,
    .rd_valid(lfsr[5:2]), .rd_ready,
    .rd_addr({lfsr[41:21], lfsr[47:27], lfsr[53:33], lfsr[59:39]}),
    .rsp_valid, .rsp_data,
    .words_written, .words_read, .busy_cycles, .cycles,
    .sram_clk_out, .sram_a, .sram_dq, .sram_cen_n, .sram_ce_n, .sram_we_n,
    .sram_adv_ld, .sram_oe_n, .sram_bw_n, .sram_zz, .sram_mode
  );

  // Everything observed folds into one pin
  always_ff @(posedge core_clk)
    sense <= ^{wr_ready, rd_ready, rsp_valid, rsp_data, retired_count, words_written, words_read, busy_cycles, cycles};
endmodule
