`timescale 1ps/1ps
// Debug bench for lane_stat_bridge: reads from core80, lone resets in mid-traffic
module tb_stat_bridge;
  localparam int          LANES     = 13;
  localparam logic [31:0] LANE_MASK = 32'h0100_0FFF;   // lanes 0-11 and 24

  int errors = 0;

  logic core_clk = 0, word_clk = 0, core_rst = 1, word_rst = 1;

  always #6247 core_clk = ~core_clk;
  initial begin
    #3100;
    forever #6250 word_clk = ~word_clk;
  end

  logic        req_valid = 0, req_busy, rsp_valid;
  logic [4:0]  req_lane = 0;
  logic [3:0]  req_index = 0;
  logic [31:0] rsp_value;
  logic [3:0]  stat_index;
  logic [31:0] stat_value [LANES];

  lane_stat_bridge #(.LANES(LANES), .LANE_MASK(LANE_MASK)) dut (
    .core_clk, .core_rst, .req_valid, .req_lane, .req_index, .req_busy, .rsp_valid, .rsp_value,
    .clear(1'b0), .word_clk, .word_rst, .stat_index, .stat_clear(), .stat_value
  );

  // Each lane answers with its own number and the index asked for
  function automatic int lane_of(input int position);
    int seen = 0;
    for (int lane = 0; lane < 32; lane++)
      if (LANE_MASK[lane]) begin
        if (seen == position) return lane;
        seen++;
      end
    return -1;
  endfunction

  always_comb
    for (int p = 0; p < LANES; p++) stat_value[p] = {8'hA5, 8'(lane_of(p)), 12'd0, stat_index};

  function automatic logic [31:0] value_for(input logic [4:0] lane, input logic [3:0] index);
    return LANE_MASK[lane] ? {8'hA5, 3'd0, lane, 12'd0, index} : 32'd0;
  endfunction

  // Scoreboard in core80
  logic        waiting = 0;
  logic [31:0] want;
  int          answered = 0, issued = 0;

  always @(posedge core_clk) begin
    if (rsp_valid) begin
      if (!waiting) begin $display("FAIL response %h with no request at %0t", rsp_value, $time); errors++; end
      else if (rsp_value !== want) begin $display("FAIL response %h, expected %h", rsp_value, want); errors++; end
      waiting <= 0;
      answered++;
    end
    if (core_rst || word_rst) waiting <= 0;
  end

  task automatic ask(input int limit);
    for (int n = 0; n < limit; n++) begin
      @(posedge core_clk);
      #1;
      if (!req_busy && !waiting) begin
        req_lane  = 5'($urandom_range(0, 25));
        req_index = 4'($urandom);
        req_valid = 1;
        want      = value_for(req_lane, req_index);
        waiting   = 1;
        issued++;
        @(posedge core_clk);
        #1;
        req_valid = 0;
      end
    end
  endtask

  initial begin
    repeat (5) @(posedge core_clk);
    core_rst = 0;
    repeat (5) @(posedge word_clk);
    word_rst = 0;

    ask(400);
    $display("plain reads: issued %0d, answered %0d", issued, answered);

    // Word-side reset in mid-traffic, and a request in the first core cycle after it ends
    fork
      ask(200);
      begin
        repeat (37) @(posedge word_clk);
        word_rst = 1;
        repeat (4) @(posedge word_clk);
        word_rst = 0;
      end
    join
    repeat (20) @(posedge core_clk);

    // Core-side reset in mid-traffic
    fork
      ask(200);
      begin
        repeat (53) @(posedge core_clk);
        core_rst = 1;
        repeat (3) @(posedge core_clk);
        core_rst = 0;
        #1;
        if (!req_busy) $display("note: request port open in the first cycle after core reset");
      end
    join
    ask(100);
    repeat (40) @(posedge core_clk);

    $display("issued %0d, answered %0d", issued, answered);
    if (waiting) begin $display("FAIL last request unanswered"); errors++; end
    if (answered < issued - 2) begin $display("FAIL more than the two reset-cut requests went missing"); errors++; end
    if (errors == 0) $display("PASS tb_stat_bridge");
    else $fatal(1, "FAIL tb_stat_bridge, %0d errors", errors);
    $finish;
  end
endmodule
