`timescale 1ps/1ps
// Debug bench for link_phy: link-up over many phases, sampling margin, isolated
// errors, an error burst, and a phase that walks through a whole bit
module tb_link_phy;
  import daq_pkg::*;

  localparam int BIT_PS = 3125;

  int errors = 0;

  logic clk160 = 0, edge_clk, word_clk, word_rst;

  always #3125 clk160 = ~clk160;

  ECLKSYNCB u_eclk (.ECLKI(clk160), .STOP(1'b0), .ECLKO(edge_clk));
  CLKDIVF #(.DIV("2.0")) u_div (.CLKI(edge_clk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(word_clk));

  // Transmitter: K28.5 then eight counting data bytes, over and over.
  // The line phase can be moved, and can walk by 1 ps every drift_bits bits.
  logic       pad = 0;
  logic [7:0] enc_data;
  logic       enc_k, enc_rd, enc_rd_next;
  logic [9:0] enc_code;
  int         phase_ps = 1;      // total line phase, modulo a bit
  int         shift_ps = 0;      // taken once at the next symbol boundary
  int         drift_bits = 0;
  int         corrupt_symbols = 0;
  int         corrupt_every = 0;
  logic       tx_run = 0;

  enc8b10b u_enc (.data(enc_data), .is_k(enc_k), .rd_in(enc_rd), .code(enc_code), .rd_out(enc_rd_next));

  initial begin
    logic [9:0] code;
    logic [7:0] count;
    int         bits, symbols;
    enc_rd = 0;
    count = 0;
    bits = 0;
    symbols = 0;
    wait (tx_run);
    #(phase_ps);
    forever begin
      if (shift_ps > 0) begin
        #(shift_ps);
        shift_ps = 0;
      end
      enc_k    = (symbols % 9) == 0;
      enc_data = enc_k ? K28_5 : count;
      if (!enc_k) count++;
      symbols++;
      #1;
      code = enc_code;
      enc_rd = enc_rd_next;
      if (corrupt_symbols > 0 || (corrupt_every > 0 && symbols % corrupt_every == 0)) begin
        code = code ^ (10'b1 << $urandom_range(0, 9));
        if (corrupt_symbols > 0) corrupt_symbols--;
      end
      for (int i = 0; i < 10; i++) begin
        pad = code[i];
        bits++;
        #(i == 0 ? BIT_PS - 1 : BIT_PS);
        if (drift_bits > 0 && bits % drift_bits == 0) begin
          #1;
          phase_ps++;
        end
      end
    end
  end

  // Device under test
  logic       sym_valid, sym_is_k, sym_code_error, sym_disp_error;
  logic [7:0] sym_byte;
  logic       aligned, code_error, disparity_error, align_lost;
  logic [6:0] tap;

  link_phy u_phy (
    .edge_clk, .word_clk, .word_rst, .ddr_rst(word_rst), .pad,
    .sym_valid, .sym_is_k, .sym_byte, .sym_code_error, .sym_disp_error,
    .aligned, .tap, .code_error, .disparity_error, .align_lost
  );

`ifdef TRACE_SCAN
  always @(posedge word_clk)
    if (u_phy.phase == u_phy.NEXT)
      $display("%0t scan point tap %0d bad %0d", $time, u_phy.tap, u_phy.point_bad);
    else if (u_phy.phase == u_phy.CHOOSE)
      $display("%0t choose best %0d..%0d", $time, u_phy.best_first, u_phy.best_last);
`endif

  // Sequence checker, a break that no error flag explains is silent corruption
  int         flagged = 0, silent = 0, symbols_seen = 0, losses = 0;
  logic [7:0] expect_byte;
  logic       expect_valid = 0;

  always @(posedge word_clk) begin
    if (align_lost) losses++;
    if (!aligned) expect_valid = 0;
    if (sym_valid) begin
      symbols_seen++;
      if (sym_code_error || sym_disp_error) begin
        flagged++;
        expect_valid = 0;
      end else if (sym_is_k) begin
        if (sym_byte != K28_5) begin silent++; expect_valid = 0; end
      end else begin
        if (expect_valid && sym_byte != expect_byte) silent++;
        expect_byte  = sym_byte + 1;
        expect_valid = 1;
      end
    end
  end

  // Distance from the delayed data edges to the nearest sampling edge
  function automatic int margin_ps(input int phase, input int tap_now);
    int r;
    r = (phase + 1 + 25 * tap_now) % BIT_PS;
    return (r < BIT_PS - r) ? r : BIT_PS - r;
  endfunction

  task automatic wait_aligned(input int limit_us, output logic ok);
    ok = 0;
    for (int i = 0; i < limit_us * 10; i++) begin
      #100ns;
      if (aligned) begin ok = 1; return; end
    end
  endtask

  initial begin
    logic ok;
    int   worst_margin, margin, seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    word_rst = 1;

    // Link-up from twelve line phases, each a fresh reset of the receiver
    worst_margin = BIT_PS;
    tx_run = 1;
    #1us;
    for (int n = 0; n < 12; n++) begin
      int start_ns, delta;
      word_rst = 1;
      delta = $urandom_range(1, BIT_PS - 1);
      shift_ps = delta;
      phase_ps = phase_ps + delta;
      repeat (8) @(posedge word_clk);
      #1;
      word_rst = 0;
      start_ns = int'($time / 1000);
      wait_aligned(200, ok);
      if (!ok) begin $display("FAIL no link-up at phase %0d", phase_ps % BIT_PS); errors++; continue; end
      margin = margin_ps(phase_ps, int'(tap));
      if (margin < worst_margin) worst_margin = margin;
      $display("phase %4d ps: aligned after %0d ns at tap %3d, margin %4d ps", phase_ps % BIT_PS,
               int'($time / 1000) - start_ns, tap, margin);
      #20us;
      if (!aligned) begin $display("FAIL alignment lost at phase %0d", phase_ps % BIT_PS); errors++; end
    end
    $display("worst margin %0d ps, unflagged sequence breaks on a clean line %0d", worst_margin, silent);
    if (silent != 0) begin $display("FAIL sequence broken on a clean line"); errors++; end
    if (worst_margin < 700) begin $display("FAIL sampling margin below 700 ps"); errors++; end

    // Isolated errors, one in 200 symbols, must not cost alignment
    losses = 0;
    flagged = 0;
    corrupt_every = 200;
    #200us;
    corrupt_every = 0;
    $display("isolated errors: %0d flagged symbols, %0d losses", flagged, losses);
    if (losses != 0) begin $display("FAIL isolated errors lost alignment"); errors++; end

    // A burst loses alignment and the scan finds the eye again
    corrupt_symbols = 40;
    #10us;
    if (losses != 1) begin $display("FAIL burst gave %0d losses", losses); errors++; end
    wait_aligned(200, ok);
    if (!ok) begin $display("FAIL no realignment after a burst"); errors++; end

    // Phase walking 1 ps every 16 bits, one bit period in about 160 us
    losses = 0;
    drift_bits = 16;
    #400us;
    drift_bits = 0;
    wait_aligned(200, ok);
    $display("walking phase: %0d losses, aligned %0d", losses, aligned);
    if (!ok) begin $display("FAIL not aligned after the walk"); errors++; end

    // Flipped bits can form other valid symbols, so breaks are only reported here
    $display("symbols %0d, flagged %0d, unflagged breaks with errors on the line %0d", symbols_seen, flagged, silent);
    if (errors == 0) $display("PASS tb_link_phy");
    else $fatal(1, "FAIL tb_link_phy, %0d errors", errors);
    $finish;
  end
endmodule
