// Slot merger: two subtrees, one per side of the die, and the root in the centre.
// The root rebuilds full hit times from each subtree's time entries, passes the
// older head (left side on ties), and emits an end item for every slot once its
// watermark has passed the slot's end. A side whose receive buffer and head are
// both empty is represented by the last watermark its link brought.
module merge_tree
  import daq_pkg::*;
  import reg_types_pkg::*;
#(
  parameter int LANES         = 24,
  parameter int RECEIVE_DEPTH = 8,
  parameter int GUARD_CYCLES  = 8,
  parameter int ABSENT_LAG    = int'(DEF_CAP)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   restart,        // new epoch; counters run on
  input  logic                   jump,           // forward step; closed slots and output run on

  input  logic                   epoch_valid,
  input  slot_t                  first_slot,
  input  tick_t                  board_time,

  input  logic [LANES-1:0]       in_valid,
  output logic [LANES-1:0]       in_ready,
  input  logic [LANES-1:0][35:0] in_data,
  input  logic [LANES-1:0]       absent,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic                   out_is_end,
  output tick_t                  out_ticks,
  output sram_word_t             out_word,

  output slot_t                  closed_slot,
  output logic [31:0]            leaf_drops,
  output logic [13:0]            subtree_max_level,
  input  logic                   clear_counters,
  input  status_link_t           status_in,
  output status_link_t           status_out,
  output logic [LANES-1:0]       drained
);
  localparam int LEFT  = LANES / 2;
  localparam int RIGHT = LANES - LEFT;
  localparam int SIDES = 2;
  localparam int DROP_BITS = $clog2(RIGHT + 1);

  // A forward step restarts the subtrees' trees at the new first slot, because they
  // order times over 20 bits and a step of 2^19 ticks or more would look like one
  // back. Their FIFOs, the links and the root's sides keep the words of the old time,
  // whose time entries carry full slot numbers, so those drain first. The root then
  // closes every slot up to the new first one with an end item, one per cycle.
  logic clear, fresh;
  assign clear = rst || restart;
  assign fresh = clear || jump;

  // Stand-in time for absent lanes
  // An absent lane stands at board time less the cap, which is where the lane
  // itself would have closed its slots by the cap rule had it been present. The
  // value starts at the first slot of the epoch and never goes back. It follows
  // only a board time less than 2^30 ticks ahead, because at power-up the core80
  // copy of board time can still read zero when the epoch starts, and following
  // that would throw the stand-in back by up to 2^31 ticks.
  slot_t next_slot, following_slot;
  tick_t standin, lagged_board;
  logic [1:0] standin_lead;

  assign standin_lead = 2'((standin - lagged_board) >> 30);

  always_ff @(posedge clk) begin
    lagged_board <= board_time - 32'(ABSENT_LAG);
    if (fresh || !epoch_valid)         standin <= {first_slot, 8'h00};
    else if (standin_lead == 2'b11) standin <= lagged_board;
  end

  // Subtrees
  logic                 link_valid [SIDES];
  logic [35:0]          link_data [SIDES];
  logic                 link_bound_valid [SIDES];
  tick_t                link_bound [SIDES];
  logic                 link_credit [SIDES];
  logic [DROP_BITS-1:0] side_drops [SIDES];
  logic [13:0]          side_max_level [SIDES];

  merge_subtree #(
    .LANES         (LEFT),
    .FIRST_LANE    (0),
    .RECEIVE_DEPTH (RECEIVE_DEPTH),
    .GUARD_CYCLES  (GUARD_CYCLES)
  ) u_left (
    .clk, .rst(clear), .restart(jump), .epoch_valid,
    .standin          (standin),
    .absent           (absent[LEFT-1:0]),
    .in_valid         (in_valid[LEFT-1:0]),
    .in_ready         (in_ready[LEFT-1:0]),
    .in_data          (in_data[LEFT-1:0]),
    .link_valid       (link_valid[0]),
    .link_data        (link_data[0]),
    .link_bound_valid (link_bound_valid[0]),
    .link_bound       (link_bound[0]),
    .link_credit      (link_credit[0]),
    .drops            (side_drops[0][$clog2(LEFT + 1)-1:0]),
    .drained          (drained[LEFT-1:0]),
    .max_level        (side_max_level[0]),
    .clear_max        (clear_counters)
  );

  if ($clog2(LEFT + 1) < DROP_BITS) begin : g_drop_pad
    assign side_drops[0][DROP_BITS-1:$clog2(LEFT + 1)] = '0;
  end

  merge_subtree #(
    .LANES         (RIGHT),
    .FIRST_LANE    (LEFT),
    .RECEIVE_DEPTH (RECEIVE_DEPTH),
    .GUARD_CYCLES  (GUARD_CYCLES)
  ) u_right (
    .clk, .rst(clear), .restart(jump), .epoch_valid,
    .standin          (standin),
    .absent           (absent[LANES-1:LEFT]),
    .in_valid         (in_valid[LANES-1:LEFT]),
    .in_ready         (in_ready[LANES-1:LEFT]),
    .in_data          (in_data[LANES-1:LEFT]),
    .link_valid       (link_valid[1]),
    .link_data        (link_data[1]),
    .link_bound_valid (link_bound_valid[1]),
    .link_bound       (link_bound[1]),
    .link_credit      (link_credit[1]),
    .drops            (side_drops[1]),
    .drained          (drained[LANES-1:LEFT]),
    .max_level        (side_max_level[1]),
    .clear_max        (clear_counters)
  );

  // Per-side receive buffer and head
  logic  head_valid [SIDES];
  sram_word_t head_word [SIDES];
  tick_t side_value [SIDES];
  logic  side_current [SIDES];
  logic  side_pop [SIDES];

  for (genvar s = 0; s < SIDES; s++) begin : g_side
    logic        rx_valid, rx_write, bound_valid;
    logic [35:0] rx_write_data, rx_data;
    logic        rx_pop, rx_time;
    logic [$clog2(RECEIVE_DEPTH):0] rx_level;
    tick_t       bound;
    logic [19:0] slot_high;
    logic        receive_full;

    // Registered end of the link
    always_ff @(posedge clk) begin
      if (clear) begin
        rx_write    <= 1'b0;
        bound_valid <= 1'b0;
      end else begin
        rx_write    <= link_valid[s];
        bound_valid <= link_bound_valid[s];
      end
      rx_write_data <= link_data[s];
      bound         <= link_bound[s];
      link_credit[s] <= !clear && rx_pop;
    end

    sync_fifo #(.WIDTH(36), .DEPTH(RECEIVE_DEPTH)) u_receive (
      .clk, .rst(clear),
      .wr_en    (rx_write),
      .wr_data  (rx_write_data),
      .full     (receive_full),
      .rd_valid (rx_valid),
      .rd_data  (rx_data),
      .rd_ready (rx_pop),
      .level    (rx_level)
    );

    // Time entries only update the side's slot
    assign rx_time = rx_data[35:31] == 5'd31;
    assign rx_pop  = epoch_valid && rx_valid && (rx_time || !head_valid[s] || side_pop[s]);

    // One register holds the head time while a hit is held and the side's lower
    // bound otherwise. A bound from the link is only good while the receive
    // buffer is empty, and it never replaces a held head.
    always_ff @(posedge clk) begin
      if (clear || !epoch_valid) begin
        head_valid[s] <= 1'b0;
        slot_high     <= first_slot[23:4];
        side_value[s] <= {first_slot, 8'h00};
      end else begin
        if (rx_pop && rx_time)  slot_high <= rx_data[23:4];

        if (rx_pop && !rx_time) head_valid[s] <= 1'b1;
        else if (side_pop[s])   head_valid[s] <= 1'b0;

        if (rx_pop && !rx_time) begin
          side_value[s] <= {slot_high, rx_data[11:0]};
        end else if (bound_valid && rx_level == '0 && (!head_valid[s] || side_pop[s])) begin
          side_value[s] <= bound;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rx_pop && !rx_time) head_word[s] <= rx_data;
    end

    assign side_current[s] = side_value[s][31:8] == next_slot;
  end

  // Root decision
  logic  right_first, winner_hit, load, end_due;
  slot_t root_slot;

  assign right_first = time_before(side_value[1], side_value[0]);

  assign winner_hit  = right_first ? head_valid[1] && side_current[1] : head_valid[0] && side_current[0];
  assign load        = epoch_valid && (!out_valid || out_ready);
  assign side_pop[0] = load && !right_first && head_valid[0] && side_current[0];
  assign side_pop[1] = load &&  right_first && head_valid[1] && side_current[1];

  // The watermark is one cycle old when it is used, which only delays an end
  // item. Slot ends have a zero low byte, so its slot number is all we keep.
  always_ff @(posedge clk) begin
    if (clear || !epoch_valid) root_slot <= first_slot;
    else                     root_slot <= right_first ? side_value[1][31:8] : side_value[0][31:8];
  end

  assign following_slot = next_slot + 24'd1;
  assign end_due        = slot_before(next_slot, root_slot);

  // Output items
  always_ff @(posedge clk) begin
    if (clear || !epoch_valid) begin
      out_valid   <= 1'b0;
      next_slot   <= first_slot;
      closed_slot <= first_slot - 24'd1;
    end else if (load) begin
      out_valid <= winner_hit || end_due;
      if (!winner_hit && end_due) begin
        next_slot   <= following_slot;
        closed_slot <= next_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_is_end <= !winner_hit;
      out_ticks  <= winner_hit ? (right_first ? side_value[1] : side_value[0]) : {following_slot, 8'h00};
      out_word   <= right_first ? head_word[1] : head_word[0];
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_drops        <= '0;
      subtree_max_level <= '0;
    end else begin
      leaf_drops        <= (clear_counters ? 32'd0 : leaf_drops) + 32'(side_drops[0]) + 32'(side_drops[1]);
      subtree_max_level <= side_max_level[0] > side_max_level[1] ? side_max_level[0] : side_max_level[1];
    end
  end

`ifndef SYNTHESIS
  tick_t last_hit;
  logic  last_known;
  always @(posedge clk) begin
    if (clear) begin
      last_known <= 1'b0;
    end else begin
      // The credits cover the buffer, so it can never refuse a word.
      assert (!(g_side[0].rx_write && g_side[0].receive_full) && !(g_side[1].rx_write && g_side[1].receive_full))
        else $error("merge_tree: receive buffer overrun");
      for (int s = 0; s < SIDES; s++) begin
        if (epoch_valid && head_valid[s]) assert (!slot_before(side_value[s][31:8], next_slot))
          else $error("merge_tree: side %0d head %08x is in closed slot %06x", s, side_value[s], next_slot);
      end
      if (out_valid && out_ready && !out_is_end) begin
        last_known <= 1'b1;
        last_hit   <= out_ticks;
        if (last_known) assert (!time_before(out_ticks, last_hit))
          else $error("merge_tree: output time went back from %08x to %08x", last_hit, out_ticks);
      end
    end
  end
`endif

  // Status words
  status_slice #(.WORDS(2), .ADDRESSES({ADDR_LEAF_DROPS, ADDR_SUBTREE_MAX_LEVEL})) u_status (
    .clk(clk), .rst(rst), .values({leaf_drops, 32'(subtree_max_level)}),
    .chain_in(status_in), .chain_out(status_out));
endmodule
