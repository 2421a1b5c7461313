// Page table of the store: next-page links, slot table, pin table, slot information,
// free pool and reclaimer. Pages are taken and freed in ring order, so the free pool is
// a head and a count, and the next table holds p+1 for page p unless an error hits it.
// Admission, release, reclaim tests and pin scrubbing share one read, decode, modify,
// write pipeline on the pin table, and an op waits at issue while its entry is in flight.
module page_table
  import daq_pkg::*;
  import reg_types_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  input  tick_t       board_time,
  input  logic [31:0] retention,
  input  logic [31:0] expiry,
  input  logic [12:0] low_mark,
  input  logic [12:0] busy_mark,
  input  logic [12:0] critical_mark,
  input  logic [15:0] tolerance,
  input  logic        refuse,

  input  logic        alloc_req,
  output logic        alloc_grant,
  output logic [12:0] alloc_page,

  input  logic        slot_wr_valid,
  output logic        slot_wr_ready,
  input  slot_t       slot_wr_slot,
  input  logic [20:0] slot_wr_addr,

  input  logic        closed_valid,
  input  slot_t       closed_slot,
  input  logic [31:0] closed_count,
  input  logic [31:0] retired_count,

  input  logic        info_valid,
  output logic        info_ready,
  input  slot_info_t  info,

  input  logic [3:0]       slot_rd_valid,
  output logic [3:0]       slot_rd_ready,
  input  slot_t [3:0]      slot_rd_slot,
  output logic [3:0]       slot_rsp_valid,
  output logic [3:0][20:0] slot_rsp_start,
  output logic [3:0][20:0] slot_rsp_end,
  output logic [3:0][25:0] slot_rsp_mask,
  output logic [3:0]       slot_rsp_gap,
  output logic [3:0]       slot_rsp_error,

  input  logic [3:0]       next_rd_valid,
  output logic [3:0]       next_rd_ready,
  input  logic [3:0][12:0] next_rd_page,
  output logic [3:0]       next_rsp_valid,
  output logic [3:0][12:0] next_rsp_page,
  output logic [3:0]       next_rsp_error,

  input  logic        adm_valid,
  output logic        adm_ready,
  output logic        adm_open,
  /* verilator lint_off UNUSEDSIGNAL */
  input  request_t    adm_request,  // the event number stays with the queue
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        adm_done,
  output answer_t     adm_status,
  output slot_t       adm_first,
  output slot_t       adm_last,

  input  logic        rel_valid,
  output logic        rel_ready,
  input  slot_t       rel_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_t       rel_last,     // only the first slot of a window is pinned
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        readable_valid,
  output slot_t       readable_slot,
  output slot_t       reclaim_slot,
  output slot_t       closed_slot_out,
  output logic [13:0] free_pages,
  output logic        pool_low,
  output logic        pool_busy,
  output logic        pool_critical,
  output logic [31:0] early_frees,
  output logic [31:0] ecc_corrected,
  output logic [31:0] ecc_uncorrectable,
  output logic [31:0] writer_stalls,
  input  logic        clear_counters,
  input  status_link_t status_in,
  output status_link_t status_out,
  output logic        writer_overrun,

  input  logic [3:0]  ecc_inject,
  output logic        ecc_inject_done
);

  localparam int NEXT_CODE = PAGE_BITS + 6;        // 19
  localparam int SLOT_DATA = EPOCH_BITS + SRAM_ADDR_BITS;
  localparam int SLOT_CODE = SLOT_DATA + 6;        // 32
  localparam int PIN_CODE  = PIN_BITS + 6;         // 18

  typedef enum logic [1:0] {
    OP_ADMIT, OP_RELEASE, OP_RECLAIM, OP_SCRUB
  } pin_op_t;

  logic clear;
  assign clear = rst || flush;

  // Table initialisation

  // The slot, pin and information tables are cleared a bank at a time in 1024
  // cycles. The next table holds p+1 for page p from its first initialisation on,
  // which no reset changes, so only the first one after configuration walks all of
  // its 8192 entries. The flag is set by configuration, not by a reset.
  logic        init_active, banks_clearing;
  logic [12:0] init_index;
  /* verilator lint_off PROCASSINIT */
  logic        next_written = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign banks_clearing = init_active && init_index[12:10] == '0;

  always_ff @(posedge clk) begin
    if (clear) begin
      init_active <= 1'b1;
      init_index  <= '0;
    end else if (init_active) begin
      init_index <= init_index + 1'b1;
      if (&init_index || (next_written && &init_index[9:0])) init_active <= 1'b0;
      if (&init_index) next_written <= 1'b1;
    end
  end

  // Error injection

  logic       inject_taken;
  logic       inject_armed;
  logic [1:0] inject_flip;
  logic       next_inject, slot_inject, pin_inject;

  assign inject_armed = ecc_inject[3] && !inject_taken && !init_active;
  assign inject_flip  = ecc_inject[2] ? 2'b11 : 2'b01;

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_taken    <= 1'b0;
      ecc_inject_done <= 1'b0;
    end else begin
      ecc_inject_done <= next_inject || slot_inject || pin_inject;
      if (next_inject || slot_inject || pin_inject) inject_taken <= 1'b1;
      else if (!ecc_inject[3])                      inject_taken <= 1'b0;
    end
  end

  // Scrub pacing

  logic [3:0]  scrub_timer;
  logic        scrub_next_req, scrub_slot_req, scrub_pin_req;
  logic        scrub_next_take, scrub_slot_take, scrub_pin_take;
  logic [12:0] scrub_next_index, scrub_slot_index, scrub_pin_index;

  always_ff @(posedge clk) begin
    if (clear) begin
      scrub_timer      <= '0;
      scrub_next_req   <= 1'b0;
      scrub_slot_req   <= 1'b0;
      scrub_pin_req    <= 1'b0;
      scrub_next_index <= '0;
      scrub_slot_index <= '0;
      scrub_pin_index  <= '0;
    end else if (!init_active) begin
      scrub_timer <= scrub_timer + 1'b1;
      if (scrub_next_take) begin
        scrub_next_req   <= 1'b0;
        scrub_next_index <= scrub_next_index + 1'b1;
      end else if (&scrub_timer) begin
        scrub_next_req <= 1'b1;
      end
      if (scrub_slot_take) begin
        scrub_slot_req   <= 1'b0;
        scrub_slot_index <= scrub_slot_index + 1'b1;
      end else if (&scrub_timer) begin
        scrub_slot_req <= 1'b1;
      end
      if (scrub_pin_take) begin
        scrub_pin_req   <= 1'b0;
        scrub_pin_index <= scrub_pin_index + 1'b1;
      end else if (&scrub_timer) begin
        scrub_pin_req <= 1'b1;
      end
    end
  end

  // Closures and retirement. Every closure waits in a FIFO with its write count
  // until the SRAM controller has retired that count.

  logic        started;
  logic        committed_valid;
  slot_t       committed_slot;
  logic        closure_valid, closure_take, closure_crowded;
  slot_t       closure_slot;
  logic [31:0] closure_count;
  logic [9:0]  closure_level;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        closure_full;           // the writer is held off well before this
  /* verilator lint_on UNUSEDSIGNAL */

  sync_fifo #(.WIDTH(56), .DEPTH(512)) closure_fifo (
    .clk, .rst(clear),
    .wr_en(closed_valid && started), .wr_data({closed_slot, closed_count}),
    .full(closure_full),
    .rd_valid(closure_valid), .rd_data({closure_slot, closure_count}), .rd_ready(closure_take),
    .level(closure_level)
  );

  assign closure_take = closure_valid && !time_before(retired_count, closure_count);

  always_ff @(posedge clk) begin
    if (clear) begin
      committed_valid <= 1'b0;
      committed_slot  <= '0;
      closure_crowded <= 1'b0;
    end else begin
      closure_crowded <= closure_level > 10'd500;
      if (closure_take) begin
        committed_valid <= 1'b1;
        committed_slot  <= closure_slot;
      end
    end
  end

  // Free pool

  logic [12:0] free_head;
  logic [13:0] free_count;
  logic [12:0] reclaim_page;
  logic        grant_now;
  logic        reclaim_apply;
  logic [12:0] reclaim_pages, reclaim_end;

  assign grant_now  = alloc_req && !alloc_grant && free_count != 0 && !init_active && !clear;
  assign free_pages = free_count;

  always_ff @(posedge clk) begin
    if (clear) begin
      free_head    <= '0;
      free_count   <= 14'(PAGES);
      reclaim_page <= '0;
      alloc_grant  <= 1'b0;
      alloc_page   <= '0;
    end else begin
      alloc_grant <= grant_now;
      if (grant_now) begin
        alloc_page <= free_head;
        free_head  <= free_head + 1'b1;
      end
      free_count <= free_count - {13'd0, grant_now}
                  + (reclaim_apply ? {1'b0, reclaim_pages} : 14'd0);
      if (reclaim_apply) reclaim_page <= reclaim_end;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pool_low      <= 1'b0;
      pool_busy     <= 1'b0;
      pool_critical <= 1'b0;
    end else begin
      pool_low      <= free_count < {1'b0, low_mark};
      pool_busy     <= free_count < {1'b0, busy_mark};
      pool_critical <= free_count < {1'b0, critical_mark};
    end
  end

  // Slot table writes from the page writer

  slot_t       reclaim_q;
  logic        overrun_now;
  logic        slot_wr_take;
  logic        slot_wr_seen_valid, slot_wr_taken;

  // The overrun test is registered, so a write is taken one cycle after valid
  // rises and at most every second cycle. The reclaim pointer only moves on,
  // so a registered pass stays true.
  always_ff @(posedge clk) begin
    if (clear) begin
      slot_wr_seen_valid <= 1'b0;
      slot_wr_taken      <= 1'b0;
      overrun_now        <= 1'b0;
    end else begin
      slot_wr_seen_valid <= slot_wr_valid;
      slot_wr_taken      <= slot_wr_take;
      overrun_now        <= started && slot_t'(slot_wr_slot - reclaim_q) >= slot_t'(SLOT_ENTRIES);
    end
  end

  // A closure follows each slot-table write, so holding the write keeps the
  // closure FIFO from overflowing
  assign slot_wr_ready  = !init_active && !clear && slot_wr_seen_valid && !slot_wr_taken
                          && !overrun_now && !closure_crowded;
  assign slot_wr_take   = slot_wr_valid && slot_wr_ready;
  assign writer_overrun = slot_wr_seen_valid && !slot_wr_taken && !init_active && overrun_now;

  // Next table

  logic                 next_wr_en;
  logic [12:0]          next_wr_index;
  logic [12:0]          next_wr_plain;
  logic [NEXT_CODE-1:0] next_wr_code, next_wr_clean;
  logic [NEXT_CODE-1:0] next_rd_raw;
  logic                 next_rd_en;
  logic [12:0]          next_rd_index;
  logic                 next_wb_valid;
  logic [12:0]          next_wb_index, next_wb_plain;

  assign next_wr_en    = init_active || next_wb_valid;
  assign next_wr_index = init_active ? init_index : next_wb_index;
  assign next_wr_plain = init_active ? init_index + 1'b1 : next_wb_plain;
  assign next_inject   = inject_armed && ecc_inject[1:0] == 2'd0 && next_wb_valid;
  assign next_wr_code  = next_wr_clean ^ (next_inject ? NEXT_CODE'(inject_flip) : '0);

  secded_enc #(.DATA(PAGE_BITS)) next_encoder (.data(next_wr_plain), .code(next_wr_clean));

  store_ram #(.WIDTH(NEXT_CODE), .DEPTH(PAGES)) next_ram (
    .clk, .wr_en(next_wr_en), .wr_addr(next_wr_index), .wr_data(next_wr_code),
    .rd_en(next_rd_en), .rd_addr(next_rd_index), .rd_data(next_rd_raw)
  );

  // Next reads, pipelined: issue, RAM, decode

  logic [1:0]           next_turn;
  logic [2:0]           next_pick;
  logic                 next_issue;
  logic                 next1_valid, next2_valid;
  logic [2:0]           next1_owner, next2_owner;
  logic [12:0]          next1_index, next2_index;
  logic [NEXT_CODE-1:0] next2_raw;
  logic [12:0]          next_decoded;
  logic                 next_fixed, next_broken;

  always_comb begin
    next_pick = 3'd4;
    for (int k = 3; k >= 0; k--) begin
      if (next_rd_valid[2'(next_turn + 2'(k))]) next_pick = {1'b0, 2'(next_turn + 2'(k))};
    end
  end

  assign next_issue      = !init_active && !clear && (|next_rd_valid || scrub_next_req);
  assign next_rd_en      = next_issue;
  assign next_rd_index   = next_pick[2] ? scrub_next_index : next_rd_page[next_pick[1:0]];
  assign scrub_next_take = next_issue && next_pick[2];

  always_comb begin
    next_rd_ready = '0;
    if (next_issue && !next_pick[2]) next_rd_ready[next_pick[1:0]] = 1'b1;
  end

  secded_dec #(.DATA(PAGE_BITS)) next_decoder (
    .code(next2_raw), .data(next_decoded), .corrected(next_fixed), .uncorrectable(next_broken)
  );

  logic next_fix_count, next_break_count;

  always_ff @(posedge clk) begin
    if (clear) begin
      next_turn        <= '0;
      next1_valid      <= 1'b0;
      next2_valid      <= 1'b0;
      next1_owner      <= '0;
      next2_owner      <= '0;
      next1_index      <= '0;
      next2_index      <= '0;
      next2_raw        <= '0;
      next_rsp_valid   <= '0;
      next_rsp_page    <= '0;
      next_rsp_error   <= '0;
      next_wb_valid    <= 1'b0;
      next_wb_index    <= '0;
      next_wb_plain    <= '0;
      next_fix_count   <= 1'b0;
      next_break_count <= 1'b0;

      // An extractor waits for every read it has issued, so reads under way when a new
      // epoch clears the tables are answered as unreadable instead of dropped
      if (flush && !rst) begin
        if (next1_valid && !next1_owner[2]) next_rsp_valid[next1_owner[1:0]] <= 1'b1;
        if (next2_valid && !next2_owner[2]) next_rsp_valid[next2_owner[1:0]] <= 1'b1;
        next_rsp_error <= '1;
      end
    end else begin
      if (next_issue && !next_pick[2]) next_turn <= next_pick[1:0] + 1'b1;

      next1_valid <= next_issue;
      next1_owner <= next_pick;
      next1_index <= next_rd_index;

      next2_valid <= next1_valid;
      next2_owner <= next1_owner;
      next2_index <= next1_index;
      next2_raw   <= next_rd_raw;

      // An unreadable link falls back to the ring order and is repaired
      next_rsp_valid <= '0;
      if (next2_valid && !next2_owner[2]) next_rsp_valid[next2_owner[1:0]] <= 1'b1;
      for (int e = 0; e < EXTRACTORS; e++) begin
        next_rsp_page[e]  <= next_broken ? next2_index + 1'b1 : next_decoded;
        next_rsp_error[e] <= next_broken;
      end

      next_fix_count   <= next2_valid && next_fixed;
      next_break_count <= next2_valid && next_broken;

      // The next table has no other writes, so an armed injection for it is
      // taken by the next scrub write-back
      next_wb_valid <= next2_valid && (next_fixed || next_broken
                       || (next2_owner[2] && inject_armed && ecc_inject[1:0] == 2'd0));
      next_wb_index <= next2_index;
      next_wb_plain <= next_broken ? next2_index + 1'b1 : next_decoded;
    end
  end

  // Slot table

  logic                 slot_ram_wr_en;
  logic [12:0]          slot_ram_wr_index;
  logic [SLOT_DATA-1:0] slot_ram_wr_plain;
  logic [SLOT_CODE-1:0] slot_ram_wr_code, slot_ram_wr_clean;
  logic                 slot_ram_rd_en;
  logic [12:0]          slot_ram_rd_index;
  logic [SLOT_CODE-1:0] slot_ram_rd_raw;
  logic                 slot_wb_valid;
  logic [12:0]          slot_wb_index;
  logic [SLOT_DATA-1:0] slot_wb_plain;
  logic                 slot_wb_write;

  assign slot_wb_write     = slot_wb_valid && !slot_wr_take && !init_active;
  assign slot_ram_wr_en    = slot_wr_take || slot_wb_write;
  assign slot_ram_wr_index = slot_wr_take ? slot_wr_slot[12:0] : slot_wb_index;
  assign slot_ram_wr_plain = init_active ? '0
                           : slot_wr_take ? {slot_wr_slot[17:13], slot_wr_addr} : slot_wb_plain;
  assign slot_inject       = inject_armed && ecc_inject[1:0] == 2'd1 && (slot_wr_take || slot_wb_write);
  assign slot_ram_wr_code  = slot_ram_wr_clean ^ (slot_inject ? SLOT_CODE'(inject_flip) : '0);

  secded_enc #(.DATA(SLOT_DATA)) slot_encoder (.data(slot_ram_wr_plain), .code(slot_ram_wr_clean));

  store_ram_banked #(.WIDTH(SLOT_CODE), .DEPTH(SLOT_ENTRIES), .BANKS(8)) slot_ram (
    .clk, .wr_en(slot_ram_wr_en), .wr_addr(slot_ram_wr_index), .wr_data(slot_ram_wr_code),
    .clear_en(banks_clearing), .clear_addr(init_index[9:0]), .clear_data(slot_ram_wr_code),
    .rd_en(slot_ram_rd_en), .rd_addr(slot_ram_rd_index), .rd_data(slot_ram_rd_raw)
  );

  // Slot information

  typedef struct packed {
    logic                  valid;
    logic [EPOCH_BITS-1:0] epoch;
    logic [MAX_LANES-1:0]  mask;
    logic                  gap;
  } info_entry_t;

  logic        info_wr_en;
  logic [12:0] info_wr_index;
  info_entry_t info_wr_data;
  logic        info_rd_en;
  logic [12:0] info_rd_index;
  info_entry_t info_rd_data;

  // The information table takes entries again once its banks are cleared. An entry
  // offered before then is held in the tracker's crossing FIFO, because the tracker
  // sends each slot only once.
  assign info_ready    = !banks_clearing && !clear;

  assign info_wr_en    = info_valid && info_ready;

  // The tracker sends its slots in order, so once a later slot has arrived the
  // information of an earlier one is lost (to a sys40 or core80 reset). Such a slot
  // still becomes readable, and reads of it see every lane in the mask and the gap flag.
  logic  info_any;
  slot_t info_latest;

  always_ff @(posedge clk) begin
    if (clear) begin
      info_any    <= 1'b0;
      info_latest <= '0;
    end else if (info_wr_en) begin
      info_any    <= 1'b1;
      info_latest <= info.slot;
    end
  end
  assign info_wr_index = info.slot[12:0];
  assign info_wr_data  = {1'b1, info.slot[17:13], info.late_mask | info.dead_mask, info.gap};

  store_ram_banked #(.WIDTH($bits(info_entry_t)), .DEPTH(SLOT_ENTRIES), .BANKS(8)) info_ram (
    .clk, .wr_en(info_wr_en), .wr_addr(info_wr_index), .wr_data(info_wr_data),
    .clear_en(banks_clearing), .clear_addr(init_index[9:0]), .clear_data('0),
    .rd_en(info_rd_en), .rd_addr(info_rd_index), .rd_data(info_rd_data)
  );

  // Slot reads: entry S, entry S+1 and the information of S, one request at a time.
  // Owners 0-3 are the extractors, 4 the reclaimer, 5 the scrubber.

  typedef enum logic [2:0] {
    SR_IDLE, SR_ISSUE, SR_SECOND, SR_LAST, SR_DECODE
  } slot_phase_t;

  slot_phase_t          slot_phase;
  logic [2:0]           slot_owner;
  logic [17:0]          slot_target;       // index and epoch bits of the slot
  logic [1:0]           slot_turn;
  logic [2:0]           slot_pick;
  logic                 slot_issue;
  logic                 reclaim_entry_req;
  logic [SLOT_CODE-1:0] first_raw, second_raw;
  info_entry_t          slot_info_raw;
  logic                 slot_wr_seen;
  logic [SLOT_DATA-1:0] first_data, second_data;
  logic                 first_fixed, first_broken, second_fixed, second_broken;
  logic [17:0]          slot_after;
  logic                 first_stale, second_stale, info_missing;
  logic                 reclaim_entry_done, reclaim_entry_ok;
  logic [12:0]          reclaim_entry_page;
  logic [1:0]           slot_fix_count, slot_break_count;

  always_comb begin
    slot_pick = 3'd7;
    if (reclaim_entry_req)   slot_pick = 3'd4;
    else if (scrub_slot_req) slot_pick = 3'd5;
    for (int k = 3; k >= 0; k--) begin
      if (slot_rd_valid[2'(slot_turn + 2'(k))]) slot_pick = {1'b0, 2'(slot_turn + 2'(k))};
    end
  end

  assign slot_issue      = slot_phase == SR_IDLE && !init_active && !clear && slot_pick != 3'd7;
  assign scrub_slot_take = slot_issue && slot_pick == 3'd5;
  assign slot_after      = slot_target[17:0] + 1'b1;

  always_comb begin
    slot_rd_ready = '0;
    if (slot_issue && !slot_pick[2]) slot_rd_ready[slot_pick[1:0]] = 1'b1;
  end

  // The request is registered before the first read to keep the arbiter off
  // the RAM address
  assign slot_ram_rd_en    = slot_phase == SR_ISSUE || slot_phase == SR_SECOND;
  assign slot_ram_rd_index = slot_phase == SR_ISSUE ? slot_target[12:0] : slot_after[12:0];

  secded_dec #(.DATA(SLOT_DATA)) first_decoder (
    .code(first_raw), .data(first_data), .corrected(first_fixed), .uncorrectable(first_broken)
  );
  secded_dec #(.DATA(SLOT_DATA)) second_decoder (
    .code(second_raw), .data(second_data), .corrected(second_fixed), .uncorrectable(second_broken)
  );

  assign first_stale  = first_data[SLOT_DATA-1:SRAM_ADDR_BITS] != slot_target[17:13];
  assign second_stale = second_data[SLOT_DATA-1:SRAM_ADDR_BITS] != slot_after[17:13];
  assign info_missing = !slot_info_raw.valid || slot_info_raw.epoch != slot_target[17:13];

  // A missing entry less than a table span behind the newest information was lost; one
  // further behind may hold a later slot's information and reads as an error
  logic [17:0] latest_ahead;
  logic        info_lost;
  assign latest_ahead = info_latest[17:0] - slot_target;
  assign info_lost    = info_missing && info_any && latest_ahead != '0 && latest_ahead < 18'(SLOT_ENTRIES);

  always_ff @(posedge clk) begin
    if (clear) begin
      slot_phase         <= SR_IDLE;
      slot_owner         <= '0;
      slot_target        <= '0;
      slot_turn          <= '0;
      first_raw          <= '0;
      second_raw         <= '0;
      slot_info_raw      <= '0;
      slot_wr_seen       <= 1'b0;
      slot_rsp_valid     <= '0;
      slot_rsp_start     <= '0;
      slot_rsp_end       <= '0;
      slot_rsp_mask      <= '0;
      slot_rsp_gap       <= '0;
      slot_rsp_error     <= '0;
      slot_wb_valid      <= 1'b0;
      slot_wb_index      <= '0;
      slot_wb_plain      <= '0;
      reclaim_entry_done <= 1'b0;
      reclaim_entry_ok   <= 1'b0;
      reclaim_entry_page <= '0;
      slot_fix_count     <= '0;
      slot_break_count   <= '0;

      if (flush && !rst && slot_phase != SR_IDLE && !slot_owner[2]) begin
        slot_rsp_valid[slot_owner[1:0]] <= 1'b1;
        slot_rsp_error                  <= '1;
      end
    end else begin
      slot_rsp_valid     <= '0;
      reclaim_entry_done <= 1'b0;
      slot_fix_count     <= '0;
      slot_break_count   <= '0;
      if (slot_wb_write || slot_wr_take) slot_wb_valid <= 1'b0;

      case (slot_phase)
        SR_IDLE: begin
          slot_wr_seen <= 1'b0;
          if (slot_issue) begin
            slot_owner <= slot_pick;
            case (slot_pick)
              3'd4:    slot_target <= reclaim_q[17:0];
              3'd5:    slot_target <= {5'd0, scrub_slot_index};
              default: slot_target <= slot_rd_slot[slot_pick[1:0]][17:0];
            endcase
            if (!slot_pick[2]) slot_turn <= slot_pick[1:0] + 1'b1;
            slot_phase <= SR_ISSUE;
          end
        end

        SR_ISSUE: slot_phase <= SR_SECOND;

        SR_SECOND: begin
          first_raw     <= slot_ram_rd_raw;
          slot_info_raw <= info_rd_data;
          slot_phase    <= SR_LAST;
        end

        SR_LAST: begin
          second_raw <= slot_ram_rd_raw;
          slot_phase <= SR_DECODE;
        end

        default: begin
          slot_phase <= SR_IDLE;
          if (!slot_owner[2]) begin
            slot_rsp_valid[slot_owner[1:0]] <= 1'b1;
          end
          for (int e = 0; e < EXTRACTORS; e++) begin
            slot_rsp_start[e] <= first_data[SRAM_ADDR_BITS-1:0];
            slot_rsp_end[e]   <= second_data[SRAM_ADDR_BITS-1:0];
            slot_rsp_mask[e]  <= info_lost ? '1 : slot_info_raw.mask;
            slot_rsp_gap[e]   <= info_lost || slot_info_raw.gap;
            slot_rsp_error[e] <= first_broken || second_broken || first_stale
                                 || second_stale || (info_missing && !info_lost);
          end

          if (slot_owner == 3'd4) begin
            reclaim_entry_done <= 1'b1;
            reclaim_entry_ok   <= !second_broken && !second_stale;
            reclaim_entry_page <= second_data[SRAM_ADDR_BITS-1:8];
          end

          // The reclaimer's uncorrectable reads are left to the scrubber to count
          if (slot_owner == 3'd5) begin
            slot_fix_count   <= {1'b0, first_fixed};
            slot_break_count <= {1'b0, first_broken};
          end else begin
            slot_fix_count   <= 2'(first_fixed && slot_owner != 3'd4) + 2'(second_fixed);
            slot_break_count <= slot_owner == 3'd4 ? 2'd0
                              : 2'(first_broken) + 2'(second_broken);
          end

          // A write-back is dropped if the writer touched the table meanwhile
          if (!slot_wr_seen && !slot_wr_take) begin
            if (first_fixed && slot_owner != 3'd4) begin
              slot_wb_valid <= 1'b1;
              slot_wb_index <= slot_target[12:0];
              slot_wb_plain <= first_data;
            end else if (second_fixed && slot_owner != 3'd5) begin
              slot_wb_valid <= 1'b1;
              slot_wb_index <= slot_after[12:0];
              slot_wb_plain <= second_data;
            end
          end
        end
      endcase

      if (slot_phase != SR_IDLE && slot_wr_take) slot_wr_seen <= 1'b1;
    end
  end

  // Readability: closed, retired, and its slot information has arrived

  slot_t       readable_next;
  logic [1:0]  scan_phase;
  logic        scan_issue;
  info_entry_t scan_raw;
  logic        scan_found;

  assign scan_found = (scan_raw.valid && scan_raw.epoch == readable_next[17:13])
                   || (info_any && slot_before(readable_next, info_latest));

  assign scan_issue    = scan_phase == 2'd0 && started && committed_valid && slot_phase != SR_ISSUE
                         && !slot_before(committed_slot, readable_next) && !clear && !init_active;
  assign info_rd_en    = slot_phase == SR_ISSUE || scan_issue;
  assign info_rd_index = slot_phase == SR_ISSUE ? slot_target[12:0] : readable_next[12:0];

  always_ff @(posedge clk) begin
    if (clear) begin
      scan_phase     <= '0;
      scan_raw       <= '0;
      readable_valid <= 1'b0;
      readable_slot  <= '0;
    end else begin
      case (scan_phase)
        2'd0: if (scan_issue) scan_phase <= 2'd1;
        2'd1: begin
          scan_raw   <= info_rd_data;
          scan_phase <= 2'd2;
        end
        default: begin
          if (scan_found) begin
            readable_valid <= 1'b1;
            readable_slot  <= readable_next;
          end
          scan_phase <= 2'd0;
        end
      endcase
    end
  end

  // Pin table pipeline: issue, read, decode, modify, write

  typedef struct packed {
    logic     valid;
    pin_op_t  kind;
    logic [12:0] index;
    slot_t    first;
    slot_t    last;
    logic     invalid;
  } pin_op_s;

  logic                adm_held, rel_held;
  slot_t               adm_held_first, adm_held_last;
  logic                adm_held_invalid;
  slot_t               rel_held_first;
  logic                reclaim_want;

  pin_op_s             pin1, pin2, pin3;
  logic [PIN_CODE-1:0] pin2_raw;
  logic [11:0]         pin3_count;
  logic                pin3_fixed, pin3_broken;
  logic [11:0]         pin_decoded;
  logic                pin_fixed, pin_broken;
  logic                pin4_write;
  logic [12:0]         pin4_index;
  logic [11:0]         pin4_value;
  logic [PIN_CODE-1:0] pin_wr_clean, pin_wr_code;
  logic [PIN_CODE-1:0] pin_rd_raw;
  pin_op_s             pin_issue;
  logic                pin_issue_reclaim, pin_issue_release, pin_issue_admit, pin_issue_scrub;

  // An op is held while any later stage still carries the same entry. The test
  // is made a cycle ahead against the stages as they will be at issue, so a
  // newly held admission or release waits one cycle before it may go.
  logic [12:0] wanted_index [4];
  logic [3:0]  wanted_issue, blocked;
  logic        adm_settled, rel_settled;

  // Requesters in order: reclaim, release, admission, scrub
  assign wanted_index = '{reclaim_q[12:0], rel_held_first[12:0], adm_held_first[12:0],
                          scrub_pin_index};
  assign wanted_issue = {pin_issue_scrub, pin_issue_admit, pin_issue_release, pin_issue_reclaim};

  always_ff @(posedge clk) begin
    if (clear) begin
      blocked     <= '1;
      adm_settled <= 1'b0;
      rel_settled <= 1'b0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        blocked[r] <= (pin1.valid && pin1.index == wanted_index[r])
                   || (pin2.valid && pin2.index == wanted_index[r])
                   || (pin3.valid && pin3.index == wanted_index[r]);
        for (int s = 0; s < 4; s++) begin
          if (wanted_issue[s] && wanted_index[s] == wanted_index[r]) blocked[r] <= 1'b1;
        end
      end
      adm_settled <= adm_held && !pin_issue_admit;
      rel_settled <= rel_held && !pin_issue_release;
    end
  end

  // Admission and release inputs are held in one register each

  tick_t       adm_end_time, adm_limit;
  /* verilator lint_off UNUSEDSIGNAL */
  tick_t       adm_last_time;          // only its slot is kept
  /* verilator lint_on UNUSEDSIGNAL */
  assign adm_end_time  = adm_request.start + {16'd0, adm_request.length};
  assign adm_last_time = adm_end_time - 1'b1;
  assign adm_limit     = board_time + {16'd0, tolerance};

  // Admission waits for the store to start, because the reclaim pointer is loaded with
  // the epoch's first slot only at the first slot-table write
  assign adm_ready = !adm_held && started && !clear;
  assign adm_open  = started && !clear;
  assign rel_ready = !rel_held && !init_active && !clear;

  always_comb begin
    pin_issue_reclaim = reclaim_want && !init_active && !blocked[0];
    pin_issue_release = !pin_issue_reclaim && rel_held && rel_settled && !blocked[1];
    pin_issue_admit   = !pin_issue_reclaim && !pin_issue_release && adm_held && adm_settled
                        && !blocked[2];
    pin_issue_scrub   = !pin_issue_reclaim && !pin_issue_release && !pin_issue_admit
                        && scrub_pin_req && !init_active && !blocked[3];

    pin_issue = '0;
    if (pin_issue_reclaim) begin
      pin_issue.valid = 1'b1;
      pin_issue.kind  = OP_RECLAIM;
      pin_issue.index = reclaim_q[12:0];
      pin_issue.first = reclaim_q;
      pin_issue.last  = reclaim_q;
    end else if (pin_issue_release) begin
      pin_issue.valid = 1'b1;
      pin_issue.kind  = OP_RELEASE;
      pin_issue.index = rel_held_first[12:0];
      pin_issue.first = rel_held_first;
      pin_issue.last  = rel_held_first;
    end else if (pin_issue_admit) begin
      pin_issue.valid   = 1'b1;
      pin_issue.kind    = OP_ADMIT;
      pin_issue.index   = adm_held_first[12:0];
      pin_issue.first   = adm_held_first;
      pin_issue.last    = adm_held_last;
      pin_issue.invalid = adm_held_invalid;
    end else if (pin_issue_scrub) begin
      pin_issue.valid = 1'b1;
      pin_issue.kind  = OP_SCRUB;
      pin_issue.index = scrub_pin_index;
    end
  end

  assign scrub_pin_take = pin_issue_scrub;

  store_ram_banked #(.WIDTH(PIN_CODE), .DEPTH(SLOT_ENTRIES), .BANKS(8)) pin_ram (
    .clk,
    .wr_en(pin4_write), .wr_addr(pin4_index), .wr_data(pin_wr_code),
    .clear_en(banks_clearing), .clear_addr(init_index[9:0]), .clear_data(pin_wr_code),
    .rd_en(pin_issue.valid), .rd_addr(pin_issue.index), .rd_data(pin_rd_raw)
  );

  secded_enc #(.DATA(PIN_BITS)) pin_encoder (
    .data(init_active ? 12'd0 : pin4_value), .code(pin_wr_clean)
  );
  assign pin_inject  = inject_armed && ecc_inject[1:0] == 2'd2 && pin4_write;
  assign pin_wr_code = pin_wr_clean ^ (pin_inject ? PIN_CODE'(inject_flip) : '0);

  secded_dec #(.DATA(PIN_BITS)) pin_decoder (
    .code(pin2_raw), .data(pin_decoded), .corrected(pin_fixed), .uncorrectable(pin_broken)
  );

  // Reclaimer settings for the slot under test, registered for timing

  tick_t reclaim_slot_end;
  logic  reclaim_aged, reclaim_expired;
  assign reclaim_slot_end = {reclaim_q + 1'b1, 8'd0};

  always_ff @(posedge clk) begin
    reclaim_aged    <= !time_before(board_time, reclaim_slot_end + retention);
    reclaim_expired <= !time_before(board_time, reclaim_slot_end + expiry);
  end

  // Modify stage decisions

  logic        admit_expired;
  logic        unfreed_now, unfreed_next, near_now, near_next, reclaim_stepped;
  slot_t       first_now, first_next, last_now, last_next;

  // The reclaim tests of an admission are prepared in the decode stage for the
  // pointer as it is and as it will be after one more free, because the modify
  // stage may free the slot just ahead of it.
  assign first_now  = pin2.first - reclaim_q;
  assign first_next = pin2.first - reclaim_q - 1'b1;
  assign last_now   = pin2.last - reclaim_q;
  assign last_next  = pin2.last - reclaim_q - 1'b1;
  logic        reclaim_early;
  logic        reclaim_result, reclaim_freed;
  logic        pin_fix_count, pin_break_count;

  // The slot at the pointer has not been freed, so it may still be pinned
  assign admit_expired = refuse
                         || !(reclaim_stepped ? unfreed_next && near_next : unfreed_now && near_now);

  always_ff @(posedge clk) begin
    unfreed_now     <= !first_now[23];
    unfreed_next    <= !first_next[23];
    near_now        <= last_now < slot_t'(SLOT_ENTRIES);
    near_next       <= last_next < slot_t'(SLOT_ENTRIES);
    reclaim_stepped <= reclaim_apply;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      adm_held         <= 1'b0;
      adm_held_first   <= '0;
      adm_held_last    <= '0;
      adm_held_invalid <= 1'b0;
      rel_held         <= 1'b0;
      rel_held_first   <= '0;
      pin1             <= '0;
      pin2             <= '0;
      pin3             <= '0;
      pin2_raw         <= '0;
      pin3_count       <= '0;
      pin3_fixed       <= 1'b0;
      pin3_broken      <= 1'b0;
      pin4_write       <= 1'b0;
      pin4_index       <= '0;
      pin4_value       <= '0;
      adm_done         <= 1'b0;
      adm_status       <= ANSWER_DATA;
      adm_first        <= '0;
      adm_last         <= '0;
      reclaim_result   <= 1'b0;
      reclaim_freed    <= 1'b0;
      reclaim_q        <= '0;
      pin_fix_count    <= 1'b0;
      pin_break_count  <= 1'b0;
    end else begin
      if (adm_valid && adm_ready) begin
        adm_held         <= 1'b1;
        adm_held_first   <= adm_request.start[31:8];
        adm_held_last    <= adm_last_time[31:8];
        adm_held_invalid <= adm_request.length == 16'd0 || adm_request.length > 16'd256
                            || time_before(adm_limit, adm_end_time);
      end else if (pin_issue_admit) begin
        adm_held <= 1'b0;
      end

      if (rel_valid && rel_ready) begin
        rel_held       <= 1'b1;
        rel_held_first <= rel_first;
      end else if (pin_issue_release) begin
        rel_held <= 1'b0;
      end

      pin1     <= pin_issue;
      pin2     <= pin1;
      pin2_raw <= pin_rd_raw;

      pin3        <= pin2;
      pin3_count  <= pin_decoded;
      pin3_fixed  <= pin2.valid && pin_fixed;
      pin3_broken <= pin2.valid && pin_broken;

      adm_done       <= 1'b0;
      reclaim_result <= 1'b0;
      pin4_write     <= 1'b0;
      pin4_index     <= pin3.index;
      pin4_value     <= pin3_count;
      pin_fix_count   <= pin3_fixed;
      pin_break_count <= pin3_broken && pin3.kind != OP_RECLAIM;

      if (pin3.valid) begin
        // Any corrected read is written back, whatever the op
        pin4_write <= pin3_fixed;

        case (pin3.kind)
          OP_ADMIT: begin
            adm_done  <= 1'b1;
            adm_first <= pin3.first;
            adm_last  <= pin3.last;
            if (pin3.invalid) begin
              adm_status <= ANSWER_INVALID;
            end else if (admit_expired || (!pin3_broken && &pin3_count)) begin
              adm_status <= ANSWER_EXPIRED;
            end else begin
              // An unreadable count stays unreadable and holds the slot until expiry
              adm_status <= ANSWER_DATA;
              if (!pin3_broken) begin
                pin4_write <= 1'b1;
                pin4_value <= pin3_count + 1'b1;
              end
            end
          end

          OP_RELEASE: begin
            if (!pin3_broken && pin3_count != '0) begin
              pin4_write <= 1'b1;
              pin4_value <= pin3_count - 1'b1;
            end
          end

          OP_RECLAIM: begin
            reclaim_result <= 1'b1;
            reclaim_freed  <= 1'b0;
            if (pin3_broken ? reclaim_expired : pin3_count == '0) begin
              reclaim_freed <= 1'b1;
              reclaim_q     <= reclaim_q + 1'b1;
              if (pin3_broken) begin
                pin4_write <= 1'b1;
                pin4_value <= '0;
              end
            end
          end

          default: ;
        endcase
      end

      if (slot_wr_take && !started) reclaim_q <= slot_wr_slot;
    end
  end

  assign reclaim_apply = pin3.valid && pin3.kind == OP_RECLAIM
                         && (pin3_broken ? reclaim_expired : pin3_count == '0);
  assign reclaim_slot  = reclaim_q;

  // Reclaimer

  typedef enum logic [2:0] {
    RC_IDLE, RC_ENTRY, RC_PIN, RC_WAIT, RC_HOLD
  } reclaim_state_t;

  reclaim_state_t reclaim_state;
  logic [5:0]     reclaim_hold;
  logic [12:0]    entry_distance;
  logic [13:0]    allocated;

  assign allocated      = 14'(PAGES) - free_count;
  assign entry_distance = reclaim_entry_page - reclaim_page;
  assign reclaim_entry_req = reclaim_state == RC_ENTRY;
  assign reclaim_want      = reclaim_state == RC_PIN;

  always_ff @(posedge clk) begin
    if (clear) begin
      reclaim_state <= RC_IDLE;
      reclaim_hold  <= '0;
      reclaim_pages <= '0;
      reclaim_end   <= '0;
      reclaim_early <= 1'b0;
      started       <= 1'b0;
      readable_next <= '0;
      closed_slot_out <= '0;
    end else begin
      if (slot_wr_take && !started) begin
        started         <= 1'b1;
        readable_next   <= slot_wr_slot;
        closed_slot_out <= slot_wr_slot - 1'b1;
      end
      if (closed_valid && started) closed_slot_out <= closed_slot;
      if (scan_phase == 2'd2 && scan_found) begin
        readable_next <= readable_next + 1'b1;
      end

      case (reclaim_state)
        RC_IDLE: begin
          // Never past the last closed and retired slot
          if (started && committed_valid && !slot_before(committed_slot, reclaim_q)
              && (reclaim_aged || pool_low) && !init_active) begin
            reclaim_state <= RC_ENTRY;
          end
        end

        RC_ENTRY: begin
          if (reclaim_entry_done) begin
            // A bad end entry frees the slot but no page, and the next good one catches up
            if (reclaim_entry_ok && {1'b0, entry_distance} < allocated) begin
              reclaim_pages <= entry_distance;
              reclaim_end   <= reclaim_entry_page;
            end else begin
              reclaim_pages <= '0;
              reclaim_end   <= reclaim_page;
            end
            reclaim_early <= !reclaim_aged;
            reclaim_state <= RC_PIN;
          end
        end

        RC_PIN: if (pin_issue_reclaim) reclaim_state <= RC_WAIT;

        RC_WAIT: begin
          if (reclaim_result) begin
            reclaim_state <= reclaim_freed ? RC_IDLE : RC_HOLD;
            reclaim_hold  <= '1;
          end
        end

        default: begin
          reclaim_hold <= reclaim_hold - 1'b1;
          if (reclaim_hold == '0) reclaim_state <= RC_IDLE;
        end
      endcase
    end
  end

  // Counters

  always_ff @(posedge clk) begin
    if (rst || clear_counters) begin
      early_frees       <= '0;
      ecc_corrected     <= '0;
      ecc_uncorrectable <= '0;
      writer_stalls     <= '0;
    end else begin
      if (reclaim_apply && reclaim_early) early_frees <= early_frees + 1'b1;
      if (free_count == '0) writer_stalls <= writer_stalls + 1'b1;
      ecc_corrected     <= ecc_corrected + 32'(next_fix_count) + 32'(slot_fix_count)
                           + 32'(pin_fix_count);
      ecc_uncorrectable <= ecc_uncorrectable + 32'(next_break_count) + 32'(slot_break_count)
                           + 32'(pin_break_count);
    end
  end

  // Status words
  // RETENTION_NOW is formed here from board time and the reclaim pointer of
  // one cycle, so that a read never pairs a new pointer with an old time.
  logic [31:0] retention_now;
  assign retention_now = board_time - {reclaim_slot, 8'h00};

  status_slice #(.WORDS(9),
                 .ADDRESSES({ADDR_FREE_PAGES, ADDR_RECLAIM_SLOT, ADDR_CLOSED_SLOT, ADDR_READABLE_SLOT,
                             ADDR_EARLY_FREES, ADDR_WRITER_STALLS, ADDR_ECC_CORRECTED,
                             ADDR_ECC_UNCORRECTABLE, ADDR_RETENTION_NOW})) u_status (
    .clk(clk), .rst(rst),
    .values({32'(free_pages), 32'(reclaim_slot), 32'(closed_slot_out), 32'(readable_slot),
             early_frees, writer_stalls, ecc_corrected, ecc_uncorrectable, retention_now}),
    .chain_in(status_in), .chain_out(status_out));

endmodule
