// Merge subtree: a balanced tree of leaves and nodes over one side's lanes,
// written in stream order into an 8192-word FIFO. Times inside the tree are 20
// bits wide (see merge_leaf), and the full time of the tree output is rebuilt
// here. A time entry (lane 31, slot in bits 23:0) goes in ahead of the first hit
// of each new slot. The FIFO is read out over a credited, registered link to the
// root, and every cycle the link also carries the subtree's watermark, marked
// valid when the FIFO was empty. A restart clears the tree and its writer only,
// so the FIFO and the link go on draining the words already written.
module merge_subtree
  import daq_pkg::*;
#(
  parameter int LANES         = 12,
  parameter int FIRST_LANE    = 0,
  parameter int RECEIVE_DEPTH = 8,
  parameter int GUARD_CYCLES  = 8,
  parameter int ORDER_BITS    = 20,
  localparam int DROP_BITS    = $clog2(LANES + 1)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  restart,

  input  logic                  epoch_valid,
  input  tick_t                 standin,
  input  logic [LANES-1:0]      absent,

  input  logic [LANES-1:0]      in_valid,
  output logic [LANES-1:0]      in_ready,
  input  logic [LANES-1:0][35:0] in_data,

  output logic                  link_valid,
  output logic [35:0]           link_data,
  output logic                  link_bound_valid,
  output tick_t                 link_bound,
  input  logic                  link_credit,

  output logic [DROP_BITS-1:0]  drops,
  output logic [LANES-1:0]      drained,
  output logic [13:0]           max_level,
  input  logic                  clear_max
);
  localparam int CREDIT_BITS = $clog2(RECEIVE_DEPTH + 1);
  localparam int GUARD_BITS  = $clog2(GUARD_CYCLES + 1);
  localparam int BLOCK       = ORDER_BITS - 6;

  typedef logic [ORDER_BITS-1:0] order_t;

  logic tree_rst;
  assign tree_rst = rst || restart;

  // Inputs from the centre
  tick_t standin_local;
  logic  credit_local;

  always_ff @(posedge clk) begin
    standin_local <= standin;
    credit_local  <= link_credit;
  end

  // Epoch start, shared by the leaves
  logic [GUARD_BITS-1:0] guard;

  always_ff @(posedge clk) begin
    if (tree_rst || !epoch_valid) guard <= GUARD_BITS'(GUARD_CYCLES);
    else if (guard != '0)         guard <= guard - 1'b1;
  end

  // Tree
  logic             top_valid, top_pop;
  order_t           top_value, leaf_standin, reference;
  logic [23:0]      top_tag;
  logic [LANES-1:0] leaf_drop;

  merge_branch #(
    .LANES        (LANES),
    .FIRST_LANE   (FIRST_LANE),
    .ORDER_BITS   (ORDER_BITS)
  ) u_tree (
    .clk, .rst(tree_rst), .epoch_valid,
    .starting    (guard != '0),
    .standin     (leaf_standin),
    .reference   (reference),
    .absent, .in_valid, .in_ready, .in_data,
    .out_valid   (top_valid),
    .out_value   (top_value),
    .out_tag     (top_tag),
    .out_pop     (top_pop),
    .drop        (leaf_drop),
    .drained
  );

  // The stand-in time climbs the tree during the first cycles of an epoch, and
  // the tree output means nothing until then.
  logic [4:0] settle;

  always_ff @(posedge clk) begin
    if (tree_rst || !epoch_valid) settle <= '1;
    else if (settle != '0)        settle <= settle - 1'b1;
  end

  // Full time of the tree output (R of merge_leaf)
  // The output never goes back and lies less than 2^19 ticks above its previous
  // value, so its full time follows from that value. Within such a step the low
  // bits wrap exactly when their top bit falls.
  tick_t bottom, top_time;
  logic  top_wraps;

  assign top_wraps = bottom[ORDER_BITS-1] && !top_value[ORDER_BITS-1];
  assign top_time  = {bottom[31:ORDER_BITS] + (32-ORDER_BITS)'(top_wraps), top_value};

  // R starts at the last stand-in time the leaves were forced to. The first slot
  // can change in the cycle before epoch_valid rises, so the stand-in is followed
  // through the whole epoch start rather than sampled before it.
  always_ff @(posedge clk) begin
    if (tree_rst || !epoch_valid || guard != '0) bottom <= standin_local;
    else if (settle == '0)                       bottom <= top_time;
  end

  // Reference and stand-in for the leaves
  // Board time runs on while a stall holds the tree, so the stand-in can run far
  // ahead of R. From 16 blocks ahead it is held at block R + 16, still no later
  // than the real stand-in. Unclamped, its low bits would come round modulo 2^20
  // and could hold a parked leaf for up to 13 ms after the stall. The leaves are
  // forced to the plain stand-in at the epoch start, where R is set from it.
  logic [31-BLOCK:0] standin_lead;
  logic              standin_far;

  assign standin_lead = standin_local[31:BLOCK] - bottom[31:BLOCK];
  assign standin_far  = guard == '0 && !standin_lead[31-BLOCK] && standin_lead[30-BLOCK:0] >= (31-BLOCK)'(16);
  assign reference    = bottom[ORDER_BITS-1:0];
  assign leaf_standin = standin_far ? {bottom[ORDER_BITS-1:BLOCK] + 6'd16, standin_local[BLOCK-1:0]}
                                    : standin_local[ORDER_BITS-1:0];

  // Leaf drops
  always_ff @(posedge clk) begin
    if (rst) drops <= '0;
    else     drops <= DROP_BITS'($countones(leaf_drop));
  end

  // FIFO writer
  logic        write_valid, write_time, have_slot, write_done;
  tick_t       write_value;
  sram_word_t  write_word;
  slot_t       last_slot;
  logic        fifo_full, fifo_room, fifo_write;
  logic [35:0] fifo_data;

  assign write_done = write_valid && fifo_room && !write_time;
  assign top_pop    = top_valid && (!write_valid || write_done);
  assign fifo_write = write_valid && fifo_room;
  assign fifo_data  = write_time ? {5'd31, 7'd0, write_value[31:8]} : write_word;

  always_ff @(posedge clk) begin
    if (tree_rst || !epoch_valid) begin
      write_valid <= 1'b0;
      have_slot   <= 1'b0;
    end else begin
      if (top_pop)         write_valid <= 1'b1;
      else if (write_done) write_valid <= 1'b0;
      if (fifo_write && write_time) have_slot <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (top_pop) begin
      write_value <= top_time;
      write_word  <= {top_tag, top_value[11:0]};
      write_time  <= !have_slot || top_time[31:8] != last_slot;
    end else if (fifo_write && write_time) begin
      write_time  <= 1'b0;
    end
    if (fifo_write && write_time) last_slot <= write_value[31:8];
  end

  // Subtree FIFO
  logic        fifo_valid, fifo_pop;
  logic [35:0] fifo_out;
  logic [13:0] fifo_level;

  sync_fifo #(.WIDTH(36), .DEPTH(SUBTREE_DEPTH)) u_fifo (
    .clk, .rst,
    .wr_en    (fifo_write),
    .wr_data  (fifo_data),
    .full     (fifo_full),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_out),
    .rd_ready (fifo_pop),
    .level    (fifo_level)
  );

  // The writer checks a registered room flag with a few words of margin, to keep
  // the pointer compare out of the pop chain down the tree.
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_room <= 1'b0;
      max_level <= '0;
    end else begin
      fifo_room <= fifo_level < 14'(SUBTREE_DEPTH - 4);
      if (clear_max)                   max_level <= '0;
      else if (fifo_level > max_level) max_level <= fifo_level;
    end
  end

  // Link to the root
  logic [CREDIT_BITS-1:0] credits;

  assign fifo_pop = fifo_valid && credits != '0;

  always_ff @(posedge clk) begin
    if (rst) credits <= CREDIT_BITS'(RECEIVE_DEPTH);
    else     credits <= credits - CREDIT_BITS'(fifo_pop) + CREDIT_BITS'(credit_local);
  end

  // The watermark is a bound for everything not yet written to the FIFO, so it
  // only speaks for the whole subtree in a cycle where the FIFO is empty.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid       <= 1'b0;
      link_bound_valid <= 1'b0;
    end else begin
      link_valid       <= fifo_pop;
      link_bound_valid <= settle == '0 && fifo_level == '0;
    end
    link_data       <= fifo_out;
    link_bound      <= write_valid ? write_value : top_time;
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    // Every hit of the old time must be in the FIFO when the tree restarts
    if (!rst && restart) assert (!top_valid && !write_valid)
      else $error("merge_subtree %0d: restart with a hit still in the tree", FIRST_LANE);
    if (!rst) assert (!(fifo_write && fifo_full))
      else $error("merge_subtree %0d: write into a full FIFO", FIRST_LANE);
    if (!rst && epoch_valid && settle == '0)
      assert (order_t'(top_value - bottom[ORDER_BITS-1:0]) < order_t'(17 << BLOCK))
        else $error("merge_subtree %0d: tree output %05x not within the window above %08x", FIRST_LANE, top_value, bottom);
  end
`endif
endmodule
