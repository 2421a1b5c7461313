// Page writer: files merged items into 256-word pages in stream order.
// It always holds the page being filled and one spare, so the next write
// address lies in a page it owns even right after a page fills. Each end item
// writes the slot-table entry of the following slot, which is also the end
// address of the closed one, and reports the slot closed once that entry is taken.
// A new epoch drops the pages held and starts again at the epoch's first item, but
// the write count runs on, because it is compared with the SRAM's retired count.
module page_writer
  import daq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,         // new epoch, the page table is emptied with it

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_is_end,
  input  tick_t       in_ticks,
  input  sram_word_t  in_word,

  output logic        alloc_req,
  input  logic        alloc_grant,
  input  logic [12:0] alloc_page,

  output logic        slot_wr_valid,
  input  logic        slot_wr_ready,
  output slot_t       slot_wr_slot,
  output logic [20:0] slot_wr_addr,

  output logic        sram_wr_valid,
  input  logic        sram_wr_ready,
  output logic [20:0] sram_wr_addr,
  output logic [35:0] sram_wr_data,

  output logic        closed_valid,
  output slot_t       closed_slot,
  output logic [31:0] closed_count,

  output logic [31:0] write_count,
  output logic [31:0] stall_cycles
);
  // Pages owned
  logic [12:0] page, spare;
  logic        page_valid, spare_valid;
  logic [7:0]  offset;
  logic        alloc_take;

  // No page is asked for during a restart, because restart drops every page it is given.
  // The page table is cleared a cycle before restart rises and grants nothing that cycle,
  // so no grant is still on its way when the request falls.
  assign alloc_req  = !rst && !restart && (!page_valid || !spare_valid);
  assign alloc_take = alloc_req && alloc_grant;

  // Item acceptance
  logic  started, page_room, sram_free, slot_free;
  logic  take_first, take_hit, take_end;
  slot_t item_slot;

  assign item_slot = in_ticks[31:8];
  assign page_room = page_valid && (offset != 8'hFF || spare_valid);
  assign sram_free = !sram_wr_valid || sram_wr_ready;
  assign slot_free = !slot_wr_valid || slot_wr_ready;

  // The first item of the epoch only writes the entry of its slot and stays put.
  assign take_first = in_valid && !started && page_valid && slot_free;
  assign take_hit   = in_valid && started && !in_is_end && page_room && sram_free;
  assign take_end   = in_valid && started &&  in_is_end && page_valid && slot_free;
  assign in_ready   = started && (in_is_end ? page_valid && slot_free : page_room && sram_free);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      page_valid  <= 1'b0;
      spare_valid <= 1'b0;
      offset      <= '0;
    end else begin
      if (take_hit) begin
        offset <= offset + 8'd1;
        if (offset == 8'hFF) begin
          page        <= spare;
          spare_valid <= 1'b0;
        end
      end
      if (alloc_take) begin
        if (!page_valid) begin
          page       <= alloc_page;
          page_valid <= 1'b1;
        end else begin
          spare       <= alloc_page;
          spare_valid <= 1'b1;
        end
      end
    end
  end

  // SRAM write stream
  always_ff @(posedge clk) begin
    if (rst)            sram_wr_valid <= 1'b0;
    else if (sram_free) sram_wr_valid <= take_hit;
    if (take_hit) begin
      sram_wr_addr <= {page, offset};
      sram_wr_data <= in_word;
    end
  end

  // Slot-table writes
  logic        slot_closing;
  logic [31:0] slot_count;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      started       <= 1'b0;
      slot_wr_valid <= 1'b0;
    end else begin
      if (take_first) started <= 1'b1;
      if (slot_free)  slot_wr_valid <= take_first || take_end;
    end
    if (take_first || take_end) begin
      slot_wr_addr <= {page, offset};
      slot_closing <= take_end;
      slot_count   <= write_count;
    end
    if (take_first) slot_wr_slot <= in_is_end ? item_slot - 24'd1 : item_slot;
    if (take_end)   slot_wr_slot <= item_slot;
  end

  // Closed report
  always_ff @(posedge clk) begin
    if (rst || restart) closed_valid <= 1'b0;
    else                closed_valid <= slot_wr_valid && slot_wr_ready && slot_closing;
    closed_slot  <= slot_wr_slot - 24'd1;
    closed_count <= slot_count;
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      write_count  <= '0;
      stall_cycles <= '0;
    end else begin
      if (take_hit) write_count <= write_count + 32'd1;
      if (in_valid && !(in_is_end || !started ? page_valid : page_room)) stall_cycles <= stall_cycles + 32'd1;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst) assert (!(alloc_grant && !alloc_req))
      else $error("page_writer: page %0d granted without a request", alloc_page);
  end
`endif
endmodule
