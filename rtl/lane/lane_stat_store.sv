// Lane counters of one die side, held in one block RAM in the side's word80 domain.
// A fixed round visits every counter of every lane, takes the lane's small pre-count
// and adds it to the 32-bit counter in the RAM. The last cycle of each lane's turn is
// left for a register read, which adds the pending pre-count to the stored value
// without taking it. A clear restarts the round, and until the round has passed a
// counter again that counter is taken as zero.
module lane_stat_store
  import daq_pkg::*;
#(
  parameter int LANES      = 12,
  parameter int LANE_DELAY = 3     // cycles from lane_index to the matching lane_count
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             abandon,       // drops the read under way, keeps the counts

  input  logic             op_valid,
  input  logic             op_clear,
  input  logic             op_on_side,
  input  logic [4:0]       op_place,
  input  logic [3:0]       op_index,
  input  logic [1:0]       op_tag,
  output logic             answer_valid,
  output logic [31:0]      answer_value,
  output logic [1:0]       answer_tag,

  output logic [3:0]       lane_index,
  output logic [LANES-1:0] lane_take,
  output logic             lane_clear,
  input  logic [7:0]       lane_count [LANES]
);
  localparam int PLACE_BITS = LANES > 1 ? $clog2(LANES) : 1;
  localparam int ENTRY_BITS = PLACE_BITS + 4;
  localparam int SPARE      = STAT_SLOTS - 1;

  typedef struct packed {
    logic                  take;
    logic                  read;
    logic                  state;
    logic                  stale;
    logic                  last;
    logic [1:0]            part;
    logic [PLACE_BITS-1:0] place;
    logic [3:0]            counter;
  } op_t;

  // Round position and the read waiting for a spare cycle
  logic [PLACE_BITS-1:0] turn_place, read_place;
  logic [3:0]            turn_slot, read_counter;
  logic                  sweeping, clear_wanted;
  logic                  read_left, read_state;
  logic [1:0]            read_part, read_tag;
  logic                  turn_end, read_mapped;
  op_t                   issue;

  assign turn_end    = turn_slot == 4'(SPARE);
  assign read_mapped = op_on_side && int'(op_place) < LANES
                    && (op_index < 4'(LANE_COUNTERS) || op_index == 4'(LANE_STATE));

  always_ff @(posedge clk) begin
    lane_take    <= '0;
    lane_clear   <= 1'b0;
    issue        <= '0;

    if (rst) begin
      turn_place   <= '0;
      turn_slot    <= '0;
      sweeping     <= 1'b1;
      clear_wanted <= 1'b1;
      read_left    <= 1'b0;
      lane_index   <= '0;
    end else begin
      if (op_valid && op_clear) clear_wanted <= 1'b1;

      if (op_valid && !op_clear) begin
        read_place   <= PLACE_BITS'(op_place);
        read_counter <= op_index;
        read_state   <= op_index == 4'(LANE_STATE);
        read_part    <= '0;
        read_tag     <= op_tag;
        read_left    <= read_mapped;
      end

      // A clear waits until a read accepted before it is issued
      if (clear_wanted && !read_left) begin
        lane_clear   <= 1'b1;
        clear_wanted <= 1'b0;
        sweeping     <= 1'b1;
        turn_place   <= '0;
        turn_slot    <= '0;
      end else begin
        if (!turn_end) begin
          turn_slot <= turn_slot + 1'b1;
        end else begin
          turn_slot <= '0;
          if (turn_place == PLACE_BITS'(LANES - 1)) begin
            turn_place <= '0;
            sweeping   <= 1'b0;
          end else begin
            turn_place <= turn_place + 1'b1;
          end
        end

        if (!turn_end) begin
          lane_index            <= turn_slot;
          lane_take[turn_place] <= 1'b1;
          issue.take            <= 1'b1;
          issue.stale           <= sweeping;
          issue.place           <= turn_place;
          issue.counter         <= turn_slot;
        end else if (read_left) begin
          // Every lane up to this one has had its turn since the round restarted
          lane_index    <= read_state ? LANE_STATE_BYTES + 4'(read_part) : read_counter;
          issue.read    <= 1'b1;
          issue.state   <= read_state;
          issue.stale   <= read_state || (sweeping && read_place > turn_place);
          issue.last    <= !read_state || read_part == 2'd3;
          issue.part    <= read_part;
          issue.place   <= read_place;
          issue.counter <= read_counter;
          read_part     <= read_part + 1'b1;
          read_left     <= read_state && read_part != 2'd3;
        end
      end

      if (abandon) read_left <= 1'b0;
    end
  end

  // The bridge sends a read only once the answer to the one before has arrived
  // synthesis translate_off
  always @(posedge clk)
    if (!rst && !abandon && op_valid && !op_clear && read_left) $error("lane_stat_store: read while another is issued");
  // synthesis translate_on

  // Operations wait for the lanes' answers
  op_t waiting [LANE_DELAY + 1];

  assign waiting[0] = issue;

  for (genvar stage = 1; stage <= LANE_DELAY; stage++) begin : g_wait
    always_ff @(posedge clk) begin
      if (rst) begin
        waiting[stage] <= '0;
      end else begin
        waiting[stage] <= waiting[stage - 1];
        if (abandon) waiting[stage].read <= 1'b0;
      end
    end
  end

  // Pre-count and stored value
  (* ram_style = "block" *) logic [31:0] counters [2 ** ENTRY_BITS];

  op_t                   adding;
  logic [7:0]            pre;
  logic [31:0]           stored, sum, old;
  logic [ENTRY_BITS-1:0] entry, last_entry;
  logic                  last_write;
  logic [31:0]           last_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      adding <= '0;
    end else begin
      adding <= waiting[LANE_DELAY];
      if (abandon) adding.read <= 1'b0;
    end
    pre    <= lane_count[waiting[LANE_DELAY].place];
    stored <= counters[{waiting[LANE_DELAY].place, waiting[LANE_DELAY].counter}];
  end

  // The RAM returns the old value when it is written in the cycle it is read, so the
  // sum written in the cycle before is taken instead
  assign entry = {adding.place, adding.counter};
  assign old   = adding.stale ? 32'd0 : (last_write && last_entry == entry) ? last_sum : stored;
  assign sum   = old + 32'(pre);

  always_ff @(posedge clk) begin
    if (adding.take) counters[entry] <= sum;

    last_write <= !rst && adding.take;
    last_entry <= entry;
    last_sum   <= sum;
  end

  // Answer. A read of a lane elsewhere or of an unmapped index is answered at once.
  always_ff @(posedge clk) begin
    answer_valid <= 1'b0;
    if (rst || abandon) begin
      answer_value <= '0;
      answer_tag   <= '0;
    end else if (op_valid && !op_clear && !read_mapped) begin
      answer_valid <= 1'b1;
      answer_value <= '0;
      answer_tag   <= op_tag;
    end else if (adding.read) begin
      if (adding.state) answer_value[31 - 8 * adding.part -: 8] <= pre;
      else              answer_value <= sum;
      if (adding.last) begin
        answer_valid <= 1'b1;
        answer_tag   <= read_tag;
      end
    end
  end
endmodule
