`timescale 1ps/1ps
// request_rx from the pad: whole frames decoded, broken frames dropped and counted, reset
module tb_request_rx;
  import daq_pkg::*;
  import tb_line_pkg::*;

  localparam int TICK_PS = 25000;

  logic edge_clk = 0, word_clk = 0, word_rst = 1;
  always #3125 edge_clk = ~edge_clk;
  always @(posedge edge_clk) word_clk <= ~word_clk;

  logic        pad, req_valid, aligned, link_error;
  request_t    req;
  logic [31:0] code_errors, frame_errors;
  int          link_errors = 0;

  always @(posedge word_clk) if (link_error) link_errors++;

  tb_link_model link (.pad(pad));

  request_rx dut (
    .edge_clk(edge_clk), .word_clk(word_clk), .word_rst(word_rst), .pad(pad),
    .req_valid(req_valid), .req(req), .aligned(aligned),
    .code_errors(code_errors), .frame_errors(frame_errors), .link_error(link_error));

  int errors = 0;
  bit break_one = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 25) $display("FAIL tb_request_rx: %s (at %0t ps)", text, $time);
    if (break_one) $fatal(1, "FAIL tb_request_rx: stopped at the first error");
  endtask

  // Decoder used only to pick a corrupt value whose running disparity is unambiguous
  logic [9:0] probe_code;
  logic       probe_rd_in, probe_k, probe_code_err, probe_disp_err, probe_rd_out;
  logic [7:0] probe_data;
  dec8b10b u_probe (.code(probe_code), .rd_in(probe_rd_in), .data(probe_data), .is_k(probe_k),
                    .code_error(probe_code_err), .disparity_error(probe_disp_err), .rd_out(probe_rd_out));

  task automatic pick_bad_code();
    for (int r = 0; r < 2; r++) begin
      bit found;
      found = 0;
      for (int c = 0; c < 1024 && !found; c++) begin
        int run, longest;
        run = 1;
        longest = 1;
        for (int i = 1; i < 10; i++) begin
          run = (c[i] == c[i - 1]) ? run + 1 : 1;
          if (run > longest) longest = run;
        end
        if (longest > 3 || line_rd(10'(c), r[0]) !== r[0]) continue;
        probe_code = 10'(c);
        probe_rd_in = r[0];
        #1;
        if (probe_code_err && probe_rd_out === r[0]) begin
          link.bad_code[r] = 10'(c);
          found = 1;
        end
      end
      if (!found) $fatal(1, "FAIL tb_request_rx: no usable invalid code value");
    end
  endtask

  // Frames: K27.7, then event, start and length, most significant byte first. A frame can be
  // broken after a number of data symbols by a control symbol or a spoilt symbol.
  request_t expected [$];
  int       sent = 0, received = 0;

  function automatic request_t random_request();
    request_t r;
    r.event_number = $urandom;
    r.start = $urandom;
    r.length = 16'($urandom_range(1, 256));
    return r;
  endfunction

  task automatic send_request(request_t r, int break_at = -1, int how = 0);
    logic [79:0] bytes;
    logic [10:0] minus, plus;
    bytes = r;
    // a disparity error needs a byte whose two codes differ
    if (how == 3)
      do begin
        bytes[79 - 8 * break_at -: 8] = 8'($urandom);
        minus = encode(bytes[79 - 8 * break_at -: 8], 1'b0, 1'b0);
        plus  = encode(bytes[79 - 8 * break_at -: 8], 1'b0, 1'b1);
      end while (minus[9:0] == plus[9:0]);
    link.put({3'b001, K27_7}, -1);
    for (int i = 0; i < 10; i++) begin
      if (i == break_at) begin
        case (how)
          0: link.put({3'b001, K28_5}, -1);
          1: link.put({3'b001, K28_1}, -1);
          2: link.put({2'd1, 1'b0, bytes[79 - 8 * i -: 8]}, -1);
          default: link.put({2'd2, 1'b0, bytes[79 - 8 * i -: 8]}, -1);
        endcase
        if (how < 2) return;
      end else link.put({3'b000, bytes[79 - 8 * i -: 8]}, -1);
    end
    if (break_at < 0) begin
      expected.push_back(r);
      sent++;
    end
  endtask

  task automatic wait_ticks(int n);
    #(longint'(n) * TICK_PS);
  endtask

  task automatic wait_drained();
    while (link.pending() > 0) #(TICK_PS);
    wait_ticks(20);
  endtask

  // Every request out must be the next one sent whole
  // The reset is asserted between edges and the receiver's registers clear at the next edge,
  // so the check starts one edge into the reset
  logic reset_seen = 0;

  always @(posedge word_clk) begin
    if (word_rst && reset_seen && req_valid) fail("request out while the word clock domain is in reset");
    reset_seen = word_rst;
    if (!word_rst && req_valid) begin
      received++;
      if (expected.size() == 0) fail($sformatf("ghost request %h", req));
      else begin
        if (req !== expected[0]) fail($sformatf("request %h, want %h", req, expected[0]));
        void'(expected.pop_front());
      end
    end
  end

  task automatic wait_aligned(string when);
    longint started;
    started = $time;
    while (!aligned && $time - started < 64'd300_000_000) #(TICK_PS);
    if (!aligned) $fatal(1, "FAIL tb_request_rx: no alignment within 300 us %s", when);
    wait_ticks(20);
  endtask

  int code_before, frame_before, link_before;

  initial begin
    request_t r;
    break_one = $test$plusargs("break");
    pick_bad_code();
    repeat (20) @(posedge word_clk);
    word_rst = 0;
    wait_aligned("after power-up");
    code_before = code_errors;
    frame_before = frame_errors;
    link_before = link_errors;

    // Requests with idles between, then back to back at the line rate. Lengths are passed on
    // as sent, 0 and above 256 included, because admission judges them
    for (int i = 0; i < 20; i++) begin
      r = random_request();
      if (i == 3) r.length = 0;
      if (i == 4) r.length = 16'd300;
      send_request(r);
      wait_ticks($urandom_range(1, 30));
    end
    wait_drained();
    if (break_one) expected.push_front(random_request());
    for (int i = 0; i < 30; i++) send_request(random_request());
    wait_drained();
    if (expected.size() != 0) fail($sformatf("%0d whole requests never came out", expected.size()));
    if (code_errors != code_before || frame_errors != frame_before || link_errors != link_before)
      fail($sformatf("errors counted on a clean line: code %0d, frame %0d, link %0d", code_errors - code_before,
                     frame_errors - frame_before, link_errors - link_before));

    // Frames broken by an idle and by a marker start: dropped, one frame error each
    send_request(random_request(), 5, 0);
    send_request(random_request());
    send_request(random_request(), 9, 1);
    send_request(random_request());
    wait_drained();
    if (frame_errors - frame_before != 2) fail($sformatf("frame_errors grew by %0d over two broken frames", frame_errors - frame_before));
    if (code_errors != code_before) fail("code_errors grew on frames broken by control symbols");
    if (link_errors - link_before != 2) fail($sformatf("link errors grew by %0d over two broken frames", link_errors - link_before));

    // Frames broken by a code error and by a disparity error: dropped and counted, the
    // code error once as a link error
    code_before = code_errors;
    frame_before = frame_errors;
    link_before = link_errors;
    send_request(random_request(), 7, 2);
    wait_drained();
    send_request(random_request());
    wait_drained();
    if (code_errors - code_before != 1) fail($sformatf("code_errors grew by %0d over one spoilt symbol", code_errors - code_before));
    if (link_errors - link_before != 1) fail($sformatf("link errors grew by %0d over one frame broken by a code error",
                                                       link_errors - link_before));
    code_before = code_errors;
    frame_before = frame_errors;
    send_request(random_request(), 2, 3);
    wait_drained();
    send_request(random_request());
    wait_drained();
    if (code_errors + frame_errors == code_before + frame_before)
      fail("a frame broken by a disparity error was not counted");
    if (expected.size() != 0) fail($sformatf("%0d whole requests lost after broken frames", expected.size()));

    // Reset of the word clock domain in the middle of a frame: that frame is lost, and once the
    // link is aligned again the next ones come through
    send_request(random_request());
    wait_ticks(6);
    @(negedge word_clk) word_rst = 1;
    sent -= expected.size();
    expected.delete();
    wait_drained();
    repeat (16) @(posedge word_clk);
    @(negedge word_clk) word_rst = 0;
    wait_aligned("after the reset");
    for (int i = 0; i < 10; i++) send_request(random_request());
    wait_drained();
    if (expected.size() != 0) fail($sformatf("%0d requests lost after the reset", expected.size()));

    if (errors == 0) $display("PASS tb_request_rx: %0d requests sent whole, %0d received, broken frames dropped and counted, reset in mid-frame",
                              sent, received);
    else $fatal(1, "FAIL tb_request_rx: %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd1_500_000_000);
    $fatal(1, "FAIL tb_request_rx: time-out");
  end
endmodule
