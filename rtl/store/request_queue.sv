// Request queue: admits each request through the page table, keeps it in a 2048-entry
// FIFO in block RAM and hands the head to a free extractor once its last slot is
// readable. A scanner walks the entries behind the head and expires those that are too
// old, or that hold the slot the reclaimer is stuck on while the pool is critical.
// The head is held in a register, so the scanner never touches it and the head is
// loaded only while no scanner step is in flight.
module request_queue
  import daq_pkg::*;
  import reg_types_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  input  tick_t       board_time,
  input  logic [31:0] expiry,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] tolerance,      // the page table applies it at admission
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0] busy_level,
  input  logic        accept,

  input  logic        in_valid,
  output logic        in_ready,
  input  request_t    in_request,
  input  logic        in_dropped,

  output logic        adm_valid,
  input  logic        adm_ready,
  output request_t    adm_request,
  input  logic        adm_done,
  input  answer_t     adm_status,
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_t       adm_first,      // recomputed from the stored request
  input  slot_t       adm_last,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        rel_valid,
  input  logic        rel_ready,
  output slot_t       rel_first,
  output slot_t       rel_last,

  input  logic        readable_valid,
  input  slot_t       readable_slot,
  input  slot_t       reclaim_slot,
  input  logic        pool_busy,
  input  logic        pool_critical,

  output logic [3:0]  disp_valid,
  input  logic [3:0]  disp_ready,
  output request_t    disp_request,
  output answer_t     disp_status,
  output slot_t       disp_first,
  output slot_t       disp_last,

  input  logic [3:0]  done_valid,
  input  slot_t [3:0] done_first,
  input  slot_t [3:0] done_last,
  output logic [3:0]  abort,

  output logic [11:0] level,
  output logic        busy,
  output logic [31:0] requests_received,
  output logic [31:0] requests_admitted,
  output logic [31:0] requests_expired,
  output logic [31:0] requests_invalid,
  output logic [31:0] requests_dropped,
  output logic [31:0] early_expiries,
  input  logic        clear_counters,
  input  status_link_t status_in,
  output status_link_t status_out
);

  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);
  localparam int ENTRY_BITS = 2 + $bits(request_t);

  typedef struct packed {
    answer_t  status;
    request_t request;
  } entry_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic slot_t last_slot(input request_t r);  // needs only start and length
    tick_t final_tick;
    final_tick = r.start + {16'd0, r.length} - 1'b1;
    return final_tick[31:8];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Pointers carry one wrap bit

  logic [INDEX_BITS:0] head, tail;
  logic [INDEX_BITS:0] count;
  assign count = tail - head;
  assign level = count;

  // Expiry horizon, registered for timing

  tick_t horizon;
  always_ff @(posedge clk) horizon <= board_time - expiry;

  // Flush marks every entry queued before it as expired without a release,
  // because the page table has dropped its pins.

  logic                flushing;
  logic [INDEX_BITS:0] flush_mark;

  function automatic logic before_flush(input logic [INDEX_BITS:0] pointer);
    logic [INDEX_BITS:0] offset;
    offset = flush_mark - pointer;
    return flushing && offset != '0 && offset <= flush_mark - head;
  endfunction

  // Storage

  logic                  ram_wr_en;
  logic [INDEX_BITS-1:0] ram_wr_addr;
  entry_t                ram_wr_data;
  logic                  ram_rd_en;
  logic [INDEX_BITS-1:0] ram_rd_addr;
  entry_t                ram_rd_data;

  store_ram #(.WIDTH(ENTRY_BITS), .DEPTH(QUEUE_DEPTH)) queue_ram (
    .clk, .wr_en(ram_wr_en), .wr_addr(ram_wr_addr), .wr_data(ram_wr_data),
    .rd_en(ram_rd_en), .rd_addr(ram_rd_addr), .rd_data(ram_rd_data)
  );

  // Release FIFO, fed by extractor dones and expiries

  logic        release_push;
  slot_t       release_push_first, release_push_last;
  logic        release_full;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]  release_level;          // the full flag is enough here
  /* verilator lint_on UNUSEDSIGNAL */

  sync_fifo #(.WIDTH(48), .DEPTH(16)) release_fifo (
    .clk, .rst(rst || flush),
    .wr_en(release_push), .wr_data({release_push_first, release_push_last}),
    .full(release_full),
    .rd_valid(rel_valid), .rd_data({rel_first, rel_last}), .rd_ready(rel_ready),
    .level(release_level)
  );

  // Admission

  logic   admitting, adm_waiting;
  logic   enqueue;
  entry_t enqueue_entry;
  logic   intake;

  assign in_ready = !admitting && !rst && !flush;
  assign intake   = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      admitting   <= 1'b0;
      adm_waiting <= 1'b0;
      adm_valid   <= 1'b0;
      adm_request <= '0;
    end else begin
      if (intake && accept && !count[INDEX_BITS]) begin
        admitting   <= 1'b1;
        adm_valid   <= 1'b1;
        adm_request <= in_request;
      end
      if (adm_valid && adm_ready) begin
        adm_valid   <= 1'b0;
        adm_waiting <= 1'b1;
      end
      if (adm_done && adm_waiting) begin
        adm_waiting <= 1'b0;
        admitting   <= 1'b0;
      end
    end
  end

  // An admission still open when the page table is flushed gets no answer,
  // so it is queued as expired here.
  // A request that arrives while CONTROL bit 0 is clear is answered as expired
  // without going to the page table.
  always_comb begin
    enqueue       = 1'b0;
    enqueue_entry = '{status: adm_status, request: adm_request};
    if (flush && admitting) begin
      enqueue              = 1'b1;
      enqueue_entry.status = ANSWER_EXPIRED;
    end else if (adm_done && adm_waiting && !rst) begin
      enqueue = 1'b1;
    end else if (intake && !accept && !count[INDEX_BITS]) begin
      enqueue       = 1'b1;
      enqueue_entry = '{status: ANSWER_EXPIRED, request: in_request};
    end
  end

  // Head register and dispatch

  logic                head_loaded, head_loading;
  entry_t              head_entry;
  slot_t               head_first, head_last;
  logic                head_ready;
  logic                head_expire;
  logic                dispatching;
  logic [1:0]          target, dispatch_target, dispatch_turn;
  logic [3:0]          ready_seen;
  logic [3:0]          holding, holding_stale;
  slot_t [3:0]         holding_first;
  tick_t [3:0]         holding_start;
  logic [3:0]          holding_overdue;
  logic [3:0]          done_pending;
  slot_t [3:0]         done_first_q, done_last_q;
  logic                dispatch_take;
  logic [3:0]          candidates;
  logic                head_aged, head_blocking;

  // Scanner state, declared here for the arbitration below

  logic [1:0]          scan_phase;
  logic [INDEX_BITS:0] scan_pointer;
  logic                scan_issue;
  logic                scan_write;
  entry_t              scan_entry;
  logic                scan_expire, scan_release;
  logic [INDEX_BITS:0] scan_offset;

  // Expiry tests on the head are registered, so they act one cycle after the
  // head is loaded or the time moves
  logic head_flushed, head_overdue, head_early;

  assign head_first    = head_entry.request.start[31:8];
  assign head_aged     = time_before(head_entry.request.start, horizon);
  assign head_blocking = pool_critical && head_first == reclaim_slot;
  assign head_ready    = head_entry.status != ANSWER_DATA
                      || (readable_valid && !slot_before(readable_slot, head_last));
  assign head_expire   = head_loaded && !dispatching && head_entry.status == ANSWER_DATA
                      && (head_flushed || (head_overdue && !release_full && !(|done_pending)));

  always_comb begin
    candidates = ready_seen & ~done_pending;
    target     = dispatch_turn;
    for (int k = 3; k >= 0; k--) begin
      if (candidates[2'(dispatch_turn + 2'(k))]) target = 2'(dispatch_turn + 2'(k));
    end
  end

  assign dispatch_take = dispatching && disp_ready[dispatch_target];

  always_comb begin
    disp_valid = '0;
    if (dispatching) disp_valid[dispatch_target] = 1'b1;
  end

  assign disp_request = head_entry.request;
  assign disp_status  = head_entry.status;
  assign disp_first   = head_first;
  assign disp_last    = head_last;

  // One read port: the head load comes first, the scanner takes the rest

  logic head_load;
  assign head_load   = !head_loaded && !head_loading && count != '0 && scan_phase == 2'd0 && !rst;
  assign scan_offset = scan_pointer - head;
  assign scan_issue  = !head_load && scan_phase == 2'd0 && !rst
                    && scan_offset != '0 && scan_offset < count;
  assign ram_rd_en   = head_load || scan_issue;
  assign ram_rd_addr = head_load ? head[INDEX_BITS-1:0] : scan_pointer[INDEX_BITS-1:0];

  // One write port: enqueue first, the scanner waits

  assign ram_wr_en   = enqueue || scan_write;
  assign ram_wr_addr = enqueue ? tail[INDEX_BITS-1:0] : scan_pointer[INDEX_BITS-1:0];
  always_comb begin
    ram_wr_data = enqueue_entry;
    if (!enqueue) begin
      ram_wr_data        = scan_entry;
      ram_wr_data.status = ANSWER_EXPIRED;
    end
  end

  // Release arbitration: dones, then the head, then the scanner

  logic [1:0] drain_index;
  always_comb begin
    drain_index = 2'd0;
    for (int e = 3; e >= 0; e--) if (done_pending[e]) drain_index = 2'(e);
  end

  always_comb begin
    release_push       = 1'b0;
    release_push_first = head_first;
    release_push_last  = head_last;
    if (|done_pending && !release_full) begin
      release_push       = 1'b1;
      release_push_first = done_first_q[drain_index];
      release_push_last  = done_last_q[drain_index];
    end else if (head_expire && !head_flushed) begin
      release_push = 1'b1;
    end else if (scan_release) begin
      release_push       = 1'b1;
      release_push_first = scan_entry.request.start[31:8];
      release_push_last  = last_slot(scan_entry.request);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head            <= '0;
      head_loaded     <= 1'b0;
      head_loading    <= 1'b0;
      head_entry      <= '0;
      head_last       <= '0;
      head_flushed    <= 1'b0;
      head_overdue    <= 1'b0;
      head_early      <= 1'b0;
      dispatching     <= 1'b0;
      dispatch_target <= '0;
      dispatch_turn   <= '0;
      ready_seen      <= '0;
    end else begin
      ready_seen <= disp_ready;

      head_loading <= head_load;
      if (head_loading) begin
        head_loaded  <= 1'b1;
        head_entry   <= ram_rd_data;
        head_last    <= last_slot(ram_rd_data.request);
        head_flushed <= before_flush(head);
      end
      if (flush && (head_loaded || head_loading)) head_flushed <= 1'b1;
      head_overdue <= head_loaded && !dispatch_take && (head_aged || head_blocking);
      head_early   <= head_blocking && !head_aged;

      if (head_expire) head_entry.status <= ANSWER_EXPIRED;

      // The head is frozen once it is offered, so its data holds until taken
      if (head_loaded && !dispatching && head_ready && !head_expire && |candidates) begin
        dispatching     <= 1'b1;
        dispatch_target <= target;
      end
      if (dispatch_take) begin
        dispatching   <= 1'b0;
        head_loaded   <= 1'b0;
        head          <= head + 1'b1;
        dispatch_turn <= dispatch_target + 1'b1;
      end
    end
  end

  // Tail

  always_ff @(posedge clk) begin
    if (rst)          tail <= '0;
    else if (enqueue) tail <= tail + 1'b1;
  end

  // Flush

  always_ff @(posedge clk) begin
    if (rst) begin
      flushing   <= 1'b0;
      flush_mark <= '0;
    end else if (flush) begin
      flushing   <= 1'b1;
      flush_mark <= tail + {{INDEX_BITS{1'b0}}, enqueue};
    end else if (flushing && head == flush_mark) begin
      flushing <= 1'b0;
    end
  end

  // Extractor holdings, dones and aborts

  always_ff @(posedge clk) begin
    if (rst) begin
      holding       <= '0;
      holding_stale <= '0;
      holding_first <= '0;
      holding_start <= '0;
      done_pending  <= '0;
      done_first_q  <= '0;
      done_last_q   <= '0;
    end else begin
      if (flush) begin
        holding_stale <= holding;
        done_pending  <= '0;
      end else if (|done_pending && !release_full) begin
        done_pending[drain_index] <= 1'b0;
      end

      // A data request offered before a flush is aborted as soon as it is taken
      if (dispatch_take && head_entry.status == ANSWER_DATA) begin
        holding[dispatch_target]       <= 1'b1;
        holding_stale[dispatch_target] <= flush || head_flushed;
        holding_first[dispatch_target] <= head_first;
        holding_start[dispatch_target] <= head_entry.request.start;
      end

      // A done for a request taken before a flush releases nothing
      for (int e = 0; e < EXTRACTORS; e++) begin
        if (done_valid[e]) begin
          holding[e] <= 1'b0;
          if (holding[e] && !holding_stale[e] && !flush) begin
            done_pending[e] <= 1'b1;
            done_first_q[e] <= done_first[e];
            done_last_q[e]  <= done_last[e];
          end
          holding_stale[e] <= 1'b0;
        end
      end
    end
  end

  // A held request is aborted when it grows older than the expiry setting, so a
  // stalled extractor cannot pin its slot for ever, or when it blocks the
  // reclaimer below the critical mark. Its pins go when the extractor reports done.
  always_ff @(posedge clk) begin
    if (rst) begin
      abort           <= '0;
      holding_overdue <= '0;
    end else begin
      for (int e = 0; e < EXTRACTORS; e++) begin
        holding_overdue[e] <= !(dispatch_take && dispatch_target == 2'(e))
                              && (time_before(holding_start[e], horizon)
                                  || (pool_critical && holding_first[e] == reclaim_slot));
        abort[e] <= holding[e] && !done_valid[e] && (holding_stale[e] || holding_overdue[e]);
      end
    end
  end

  // Expiry scanner: read, test, write back

  logic scan_overdue, scan_flushed, scan_early;
  assign scan_expire   = scan_phase == 2'd3 && scan_entry.status == ANSWER_DATA
                      && (scan_overdue || scan_flushed);
  assign scan_write    = scan_expire && !enqueue
                      && (scan_flushed || (!release_full && !(|done_pending) && !head_expire));
  assign scan_release  = scan_write && !scan_flushed;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_phase   <= '0;
      scan_pointer <= '0;
      scan_entry   <= '0;
      scan_overdue <= 1'b0;
      scan_flushed <= 1'b0;
      scan_early   <= 1'b0;
    end else begin
      if (flush && scan_phase != 2'd0) scan_flushed <= 1'b1;
      case (scan_phase)
        2'd0: begin
          if (scan_issue) begin
            scan_phase <= 2'd1;
          end else if (!head_load) begin
            scan_pointer <= head + 1'b1;
          end
        end
        2'd1: begin
          scan_entry   <= ram_rd_data;
          scan_flushed <= before_flush(scan_pointer);
          scan_phase   <= 2'd2;
        end
        2'd2: begin
          scan_overdue <= time_before(scan_entry.request.start, horizon)
                          || (pool_critical && scan_entry.request.start[31:8] == reclaim_slot);
          scan_early   <= !time_before(scan_entry.request.start, horizon)
                          && pool_critical && scan_entry.request.start[31:8] == reclaim_slot;
          scan_phase   <= 2'd3;
        end
        default: begin
          if (!scan_expire || scan_write) begin
            scan_pointer <= scan_pointer + 1'b1;
            scan_phase   <= 2'd0;
          end
        end
      endcase
    end
  end

  // Level, busy and counters

  always_ff @(posedge clk) begin
    if (rst) busy <= 1'b0;
    else     busy <= count >= busy_level || pool_busy;
  end

  // An expiry is early when the request blocks the reclaimer below the critical mark
  // and is not yet older than the expiry setting
  logic early_expiry;
  assign early_expiry = (head_expire && !head_flushed && head_early) || (scan_release && scan_early);

  always_ff @(posedge clk) begin
    if (rst || clear_counters) begin
      requests_received <= '0;
      requests_admitted <= '0;
      requests_expired  <= '0;
      requests_invalid  <= '0;
      requests_dropped  <= '0;
      early_expiries    <= '0;
    end else begin
      if (early_expiry) early_expiries <= early_expiries + 1'b1;
      requests_received <= requests_received + 32'(intake) + 32'(in_dropped);
      requests_dropped  <= requests_dropped + 32'(intake && count[INDEX_BITS]) + 32'(in_dropped);
      if (enqueue && enqueue_entry.status == ANSWER_DATA)    requests_admitted <= requests_admitted + 1'b1;
      if (enqueue && enqueue_entry.status == ANSWER_INVALID) requests_invalid  <= requests_invalid + 1'b1;
      requests_expired <= requests_expired
                        + 32'(enqueue && enqueue_entry.status == ANSWER_EXPIRED)
                        + 32'(head_expire) + 32'(scan_write);
    end
  end

  // Status words
  status_slice #(.WORDS(7),
                 .ADDRESSES({ADDR_QUEUE_LEVEL, ADDR_REQUESTS_RECEIVED, ADDR_REQUESTS_ADMITTED,
                             ADDR_REQUESTS_EXPIRED, ADDR_REQUESTS_INVALID, ADDR_REQUESTS_DROPPED,
                             ADDR_EARLY_EXPIRIES})) u_status (
    .clk(clk), .rst(rst),
    .values({32'(level), requests_received, requests_admitted, requests_expired, requests_invalid,
             requests_dropped, early_expiries}),
    .chain_in(status_in), .chain_out(status_out));

endmodule
