// Four-state check of the merge control outputs after reset, for Icarus
module merge_reset_tb;
  import daq_pkg::*;

  localparam int LANES = 24;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic                   epoch_valid = 1'b0;
  slot_t                  first_slot = 24'h000100;
  tick_t                  board_time = 32'h0001_0000;
  logic [LANES-1:0]       in_valid = '0;
  logic [LANES-1:0]       in_ready, absent, drained;
  logic [LANES-1:0][35:0] in_data = '0;
  logic                   merge_valid, merge_ready, merge_is_end;
  tick_t                  merge_ticks;
  sram_word_t             merge_word;
  slot_t                  closed_slot;
  logic [31:0]            leaf_drops;
  logic [13:0]            subtree_max_level;

  assign absent = '0;

  merge_tree #(.LANES(LANES)) dut (.clear_counters(1'b0), .restart(1'b0), .jump(1'b0), 
    .clk, .rst, .epoch_valid, .first_slot, .board_time,
    .in_valid, .in_ready, .in_data, .absent,
    .out_valid (merge_valid), .out_ready (merge_ready), .out_is_end (merge_is_end),
    .out_ticks (merge_ticks), .out_word (merge_word),
    .closed_slot, .leaf_drops, .subtree_max_level, .drained
  );

  logic        alloc_req, alloc_grant = 1'b0;
  logic [12:0] alloc_page = 13'd0;
  logic        slot_wr_valid, sram_wr_valid, closed_valid;
  slot_t       slot_wr_slot, writer_closed_slot;
  logic [20:0] slot_wr_addr, sram_wr_addr;
  logic [35:0] sram_wr_data;
  logic [31:0] closed_count, write_count, stall_cycles;

  page_writer writer (
    .clk, .rst, .restart (1'b0),
    .in_valid (merge_valid), .in_ready (merge_ready), .in_is_end (merge_is_end),
    .in_ticks (merge_ticks), .in_word (merge_word),
    .alloc_req, .alloc_grant, .alloc_page,
    .slot_wr_valid, .slot_wr_ready (1'b1), .slot_wr_slot, .slot_wr_addr,
    .sram_wr_valid, .sram_wr_ready (1'b1), .sram_wr_addr, .sram_wr_data,
    .closed_valid, .closed_slot (writer_closed_slot), .closed_count,
    .write_count, .stall_cycles
  );

  // Lanes send one marker each so that end items flow
  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (in_valid[l] && in_ready[l]) in_valid[l] <= 1'b0;
    end
    alloc_grant <= alloc_req && !alloc_grant;
    if (alloc_req && alloc_grant) alloc_page <= alloc_page + 13'd1;
  end

  int errors = 0;
  int cycle = 0;
  logic [LANES*2+8:0] controls;
  assign controls = {in_ready, drained, merge_valid, merge_ready, alloc_req, slot_wr_valid,
                     sram_wr_valid, closed_valid, ^closed_slot, ^leaf_drops, ^subtree_max_level};

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && $isunknown(controls)) begin
      errors = errors + 1;
      if (errors < 5) $display("FAIL merge_reset_tb: unknown control output in cycle %0d: %b", cycle, controls);
    end
  end

  initial begin
    if ($test$plusargs("break")) force dut.out_valid = 1'bx;
    repeat (6) @(posedge clk);
    rst = 1'b0;
    repeat (1) @(posedge clk);
    epoch_valid = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge clk);
    for (int l = 0; l < LANES; l++) in_data[l] = {2'd1, 2'b00, 32'h0001_0000 + 32'd600};
    in_valid = '1;
    repeat (200) @(posedge clk);
    if (closed_slot != 24'h000101) begin
      errors = errors + 1;
      $display("FAIL merge_reset_tb: closed slot %h, expected 000101", closed_slot);
    end
    if (errors == 0) $display("PASS merge_reset_tb");
    else $display("FAIL merge_reset_tb: %0d errors", errors);
    $finish;
  end
endmodule
