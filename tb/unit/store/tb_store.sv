// Debug bench for the page table and request queue together
`timescale 1ns / 1ps

module tb_store;
  import daq_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Settings

  tick_t       board_time;
  logic [31:0] retention = 32'd1024;
  logic [31:0] expiry = 32'd1_800_000;
  logic [12:0] low_mark = 13'd16;
  logic [12:0] busy_mark = 13'd8;
  logic [12:0] critical_mark = 13'd4;
  logic [15:0] tolerance = 16'd80;
  logic        refuse = 1'b0;
  logic        flush = 1'b0;
  logic [3:0]  ecc_inject = '0;

  // Page writer side

  logic        alloc_req = 1'b0;
  logic        alloc_grant;
  logic [12:0] alloc_page;
  logic        slot_wr_valid = 1'b0;
  logic        slot_wr_ready;
  slot_t       slot_wr_slot;
  logic [20:0] slot_wr_addr;
  logic        closed_valid = 1'b0;
  slot_t       closed_slot;
  logic [31:0] closed_count;
  logic [31:0] retired_count = '0;
  logic        info_valid = 1'b0;
  slot_info_t  info;

  // Extractor side

  logic [3:0]       slot_rd_valid = '0;
  logic [3:0]       slot_rd_ready;
  slot_t [3:0]      slot_rd_slot;
  logic [3:0]       slot_rsp_valid;
  logic [3:0][20:0] slot_rsp_start, slot_rsp_end;
  logic [3:0][25:0] slot_rsp_mask;
  logic [3:0]       slot_rsp_gap, slot_rsp_error;
  logic [3:0]       next_rd_valid = '0;
  logic [3:0]       next_rd_ready;
  logic [3:0][12:0] next_rd_page;
  logic [3:0]       next_rsp_valid;
  logic [3:0][12:0] next_rsp_page;
  logic [3:0]       next_rsp_error;

  // Queue wiring

  logic        adm_valid, adm_ready, adm_done;
  request_t    adm_request;
  answer_t     adm_status;
  slot_t       adm_first, adm_last;
  logic        rel_valid, rel_ready;
  slot_t       rel_first, rel_last;
  logic        readable_valid;
  slot_t       readable_slot, reclaim_slot, closed_slot_out;
  logic [13:0] free_pages;
  logic        pool_low, pool_busy, pool_critical;
  logic [31:0] early_frees, ecc_corrected, ecc_uncorrectable;
  logic        writer_overrun, ecc_inject_done;

  logic        in_valid = 1'b0;
  logic        in_ready;
  request_t    in_request;
  logic [3:0]  disp_valid;
  logic [3:0]  disp_ready = '0;
  request_t    disp_request;
  answer_t     disp_status;
  slot_t       disp_first, disp_last;
  logic [3:0]  done_valid = '0;
  slot_t [3:0] done_first, done_last;
  logic [3:0]  abort;
  logic [11:0] level;
  logic        busy;
  logic [31:0] received, admitted, expired, invalid, dropped;
  logic        accept = 1'b1;

  page_table table_unit (.clear_counters(1'b0), .adm_open(), 
    .clk, .rst, .flush, .board_time, .retention, .expiry, .low_mark, .busy_mark,
    .critical_mark, .tolerance, .refuse,
    .alloc_req, .alloc_grant, .alloc_page,
    .slot_wr_valid, .slot_wr_ready, .slot_wr_slot, .slot_wr_addr,
    .closed_valid, .closed_slot, .closed_count, .retired_count,
    .info_valid, .info,
    .slot_rd_valid, .slot_rd_ready, .slot_rd_slot, .slot_rsp_valid, .slot_rsp_start,
    .slot_rsp_end, .slot_rsp_mask, .slot_rsp_gap, .slot_rsp_error,
    .next_rd_valid, .next_rd_ready, .next_rd_page, .next_rsp_valid, .next_rsp_page,
    .next_rsp_error,
    .adm_valid, .adm_ready, .adm_request, .adm_done, .adm_status, .adm_first, .adm_last,
    .rel_valid, .rel_ready, .rel_first, .rel_last,
    .readable_valid, .readable_slot, .reclaim_slot, .closed_slot_out, .free_pages,
    .pool_low, .pool_busy, .pool_critical, .early_frees, .ecc_corrected,
    .ecc_uncorrectable, .writer_overrun, .ecc_inject, .ecc_inject_done
  );

  request_queue queue_unit (.clear_counters(1'b0), .early_expiries(), 
    .clk, .rst, .flush, .board_time, .expiry, .tolerance, .busy_level(12'd1024), .accept,
    .in_valid, .in_ready, .in_request, .in_dropped(1'b0),
    .adm_valid, .adm_ready, .adm_request, .adm_done, .adm_status, .adm_first, .adm_last,
    .rel_valid, .rel_ready, .rel_first, .rel_last,
    .readable_valid, .readable_slot, .reclaim_slot, .pool_busy, .pool_critical,
    .disp_valid, .disp_ready, .disp_request, .disp_status, .disp_first, .disp_last,
    .done_valid, .done_first, .done_last, .abort,
    .level, .busy,
    .requests_received(received), .requests_admitted(admitted), .requests_expired(expired),
    .requests_invalid(invalid), .requests_dropped(dropped)
  );

  // Board time runs at one tick per core cycle here, so a slot is 256 cycles

  logic time_running = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) board_time <= 32'h0001_0000;
    else if (time_running) board_time <= board_time + 1'b1;
  end

  // Reference copy of the slot table as the writer wrote it

  logic [20:0] entry_address [slot_t];
  logic [25:0] entry_mask [slot_t];

  // Page writer model: one word every fourth cycle, a slot closed at each boundary

  logic [20:0] write_address;
  logic [31:0] write_count;
  slot_t       open_slot;
  logic        writer_running = 1'b0;
  logic        writer_hold = 1'b0;
  logic [31:0] retire_pipe [8];
  int          grants_out_of_order = 0;

  always_ff @(posedge clk) begin
    retire_pipe[0] <= write_count;
    for (int k = 1; k < 8; k++) retire_pipe[k] <= retire_pipe[k - 1];
    retired_count <= retire_pipe[7];
  end

  task automatic take_page(output logic [12:0] page);
    alloc_req <= 1'b1;
    do @(negedge clk); while (!alloc_grant);
    page = alloc_page;
    alloc_req <= 1'b0;
    @(negedge clk);
  endtask

  task automatic write_entry(input slot_t slot, input logic [20:0] address);
    slot_wr_valid <= 1'b1;
    slot_wr_slot  <= slot;
    slot_wr_addr  <= address;
    #1;
    while (!slot_wr_ready) @(negedge clk);
    @(negedge clk);
    slot_wr_valid <= 1'b0;
    entry_address[slot] = address;
  endtask

  task automatic send_info(input slot_t slot);
    info.slot      <= slot;
    info.late_mask <= 26'(slot * 3);
    info.dead_mask <= 26'h100;
    info.gap       <= 1'b0;
    info.resync    <= 1'b0;
    info_valid     <= 1'b1;
    entry_mask[slot] = 26'(slot * 3) | 26'h100;
    @(negedge clk);
    info_valid <= 1'b0;
  endtask

  task automatic run_writer();
    logic [12:0] page, fresh;
    take_page(page);
    write_address = {page, 8'd0};
    write_count   = 0;
    open_slot     = board_time[31:8];
    write_entry(open_slot, write_address);
    writer_running = 1'b1;
    forever begin
      @(negedge clk);
      if (writer_hold) continue;
      if (board_time[31:8] != open_slot) begin
        write_entry(open_slot + 1'b1, write_address);
        closed_valid <= 1'b1;
        closed_slot  <= open_slot;
        closed_count <= write_count;
        @(negedge clk);
        closed_valid <= 1'b0;
        send_info(open_slot);
        open_slot = open_slot + 1'b1;
      end else if (board_time[1:0] == 2'd0) begin
        write_count = write_count + 1;
        if (write_address[7:0] == 8'hFF) begin
          take_page(fresh);
          if (fresh != write_address[20:8] + 1'b1) grants_out_of_order++;
          write_address = {fresh, 8'd0};
        end else begin
          write_address = write_address + 1'b1;
        end
      end
    end
  endtask

  // Extractor models

  int          answers [4];
  int          served_events [$];
  answer_t     served_status [$];
  logic [3:0]  hold_done = '0;
  bit          stall_dispatch = 1'b0;
  int          slot_errors = 0;
  int          next_errors = 0;
  int          aborts_seen = 0;

  task automatic extractor(input int index);
    request_t request;
    answer_t  status;
    slot_t    first, last;
    forever begin
      disp_ready[index] <= !stall_dispatch;
      #1;
      while (!(disp_valid[index] && disp_ready[index])) begin
        @(negedge clk);
        disp_ready[index] <= !stall_dispatch;
        #1;
      end
      request = disp_request;
      status  = disp_status;
      first   = disp_first;
      last    = disp_last;
      @(negedge clk);
      disp_ready[index] <= 1'b0;
      served_events.push_back(int'(request.event_number));
      served_status.push_back(status);
      answers[index]++;
      if (status != ANSWER_DATA) continue;

      for (slot_t s = first; s != last + 1'b1; s++) begin
        slot_rd_valid[index] <= 1'b1;
        slot_rd_slot[index]  <= s;
        #1;
    while (!slot_rd_ready[index]) @(negedge clk);
        @(negedge clk);
        slot_rd_valid[index] <= 1'b0;
        do @(negedge clk); while (!slot_rsp_valid[index]);
        if (slot_rsp_error[index] || slot_rsp_start[index] != entry_address[s]
            || slot_rsp_end[index] != entry_address[s + 1'b1]
            || slot_rsp_mask[index] != entry_mask[s]) begin
          slot_errors++;
          $display("slot %h: start %h/%h end %h/%h mask %h/%h error %b", s,
                   slot_rsp_start[index], entry_address[s], slot_rsp_end[index],
                   entry_address[s + 1'b1], slot_rsp_mask[index], entry_mask[s],
                   slot_rsp_error[index]);
        end
      end

      next_rd_valid[index] <= 1'b1;
      next_rd_page[index]  <= entry_address[first][20:8];
      #1;
    while (!next_rd_ready[index]) @(negedge clk);
      @(negedge clk);
      next_rd_valid[index] <= 1'b0;
      do @(negedge clk); while (!next_rsp_valid[index]);
      if (next_rsp_page[index] != entry_address[first][20:8] + 1'b1) next_errors++;

      while (hold_done[index] && !abort[index]) @(negedge clk);
      if (abort[index]) aborts_seen++;
      done_valid[index] <= 1'b1;
      done_first[index] <= first;
      done_last[index]  <= last;
      @(negedge clk);
      done_valid[index] <= 1'b0;
    end
  endtask

  // Request source

  int event_number = 0;

  task automatic send_request(input tick_t start, input logic [15:0] length);
    in_valid   <= 1'b1;
    in_request <= '{event_number: event_number, start: start, length: length};
    event_number++;
    #1;
    while (!in_ready) @(negedge clk);
    @(negedge clk);
    in_valid <= 1'b0;
  endtask

  // Invariants on every cycle

  int reclaim_past_pin = 0;
  slot_t pinned_slot;
  logic  pin_watch = 1'b0;

  always_ff @(posedge clk) begin
    if (pin_watch && writer_running && slot_before(pinned_slot, reclaim_slot)) reclaim_past_pin++;
  end

  initial begin
    int before_received, early_seen;
    tick_t now;

    repeat (5) @(negedge clk);
    rst <= 1'b0;
    repeat (8200) @(negedge clk);
    check(free_pages == 14'd8192, "whole pool free after initialisation");
    time_running <= 1'b1;

    fork
      run_writer();
      extractor(0);
      extractor(1);
      extractor(2);
      extractor(3);
    join_none

    // Let ten slots fill so the reclaimer has work
    repeat (2600) @(negedge clk);
    check(readable_valid, "a slot became readable");
    check(slot_before(reclaim_slot, readable_slot + 1'b1), "reclaimer not past the readable slot");
    check(grants_out_of_order == 0, "pages granted in ring order");

    // Admission outcomes
    now = board_time;
    send_request(now - 32'd300, 16'd100);              // recent, data
    send_request(now - 32'd200, 16'd0);                // zero length, invalid
    send_request(now - 32'd200, 16'd257);              // too long, invalid
    send_request(now + 32'd400, 16'd40);               // ends past board time + tolerance, invalid
    send_request(now - 32'd5000, 16'd10);              // behind the reclaimer, expired
    send_request(now + 32'd10, 16'd50);                // ends within tolerance, data once closed
    repeat (800) @(negedge clk);
    $display("counters: received %0d admitted %0d invalid %0d expired %0d level %0d answers %0d", received, admitted, invalid, expired, level, served_events.size());
    check(received == 32'd6, "six requests received");
    check(admitted == 32'd2, "two admitted");
    check(invalid == 32'd3, "three invalid");
    check(expired == 32'd1, "one expired");
    check(served_events.size() == 6, "all six answered");
    for (int k = 0; k < served_events.size(); k++) begin
      check(served_events[k] == k, "answers in queue order");
    end
    if (served_status.size() == 6) begin
      check(served_status[0] == ANSWER_DATA, "first is data");
      check(served_status[1] == ANSWER_INVALID && served_status[2] == ANSWER_INVALID
            && served_status[3] == ANSWER_INVALID, "invalid answers");
      check(served_status[4] == ANSWER_EXPIRED, "expired answer");
      check(served_status[5] == ANSWER_DATA, "future window answered with data");
    end
    check(slot_errors == 0, "slot responses match the writer's entries");
    check(next_errors == 0, "next links follow the ring");

    // A held request pins its slot and stops the reclaimer there
    hold_done[2] = 1'b1;
    hold_done[0] = 1'b1;
    hold_done[1] = 1'b1;
    hold_done[3] = 1'b1;
    now = board_time;
    pinned_slot = now[31:8] - 1'b1;
    send_request({pinned_slot, 8'd20}, 16'd16);
    pin_watch = 1'b1;
    repeat (256 * 8) @(negedge clk);
    check(reclaim_slot == pinned_slot, "reclaimer stopped at the pinned slot");
    check(reclaim_past_pin == 0, "reclaimer never passed the pinned slot");

    // Early frees below the low mark stop at the pin too
    early_seen = int'(early_frees);
    low_mark = 13'd8191;
    repeat (256 * 3) @(negedge clk);
    check(pool_low, "pool reported low");
    check(reclaim_slot == pinned_slot, "early reclamation still stops at the pin");
    hold_done = '0;
    repeat (600) @(negedge clk);
    pin_watch = 1'b0;
    check(slot_before(pinned_slot, reclaim_slot), "reclaimer moves on after the release");
    check(int'(early_frees) > early_seen, "early frees counted");
    low_mark = 13'd16;

    // Expiry in the queue while no extractor takes a request
    stall_dispatch = 1'b1;
    repeat (4) @(negedge clk);
    expiry = 32'd700;
    before_received = int'(expired);
    now = board_time;
    for (int k = 0; k < 4; k++) send_request(now - 32'd200 + tick_t'(k), 16'd8);
    for (int k = 0; k < 3; k++) send_request(now - 32'd100 + tick_t'(k), 16'd8);
    repeat (256 * 6) @(negedge clk);
    check(int'(expired) == before_received + 7, "queued requests expire, the head included");
    stall_dispatch = 1'b0;
    repeat (400) @(negedge clk);
    check(level == 12'd0, "expired requests answered");

    // A request held by an extractor past the expiry setting is aborted
    hold_done = 4'hF;
    early_seen = aborts_seen;
    now = board_time;
    send_request(now - 32'd200, 16'd8);
    repeat (256 * 4) @(negedge clk);
    check(aborts_seen == early_seen + 1, "held request aborted once it is too old");
    hold_done = '0;
    expiry = 32'd1_800_000;
    repeat (400) @(negedge clk);
    check(level == 12'd0, "queue drained once the extractors finish");

    // Single error in the slot table is corrected on read
    ecc_inject = 4'b1001;
    do @(negedge clk); while (!ecc_inject_done);
    ecc_inject = 4'b0000;
    repeat (3 * 256) @(negedge clk);
    now = board_time;
    send_request({now[31:8] - 24'd2, 8'd0}, 16'd256);
    send_request({now[31:8] - 24'd1, 8'd0}, 16'd256);
    repeat (600) @(negedge clk);
    check(slot_errors == 0, "entries read back right after an injection");

    // Single and double errors in the next table are found by the scrubber
    ecc_inject = 4'b1000;
    do @(negedge clk); while (!ecc_inject_done);
    ecc_inject = 4'b0000;
    repeat (4) @(negedge clk);
    ecc_inject = 4'b1100;
    do @(negedge clk); while (!ecc_inject_done);
    ecc_inject = 4'b0000;
    repeat (8192 * 20) @(negedge clk);
    check(ecc_corrected != 0, "injected single error corrected by a read or the scrubber");
    check(ecc_uncorrectable != 0, "injected double error counted by the scrubber");
    check(!writer_overrun, "writer never overran the reclaimer");

    $display("store bench: %0d answers, reclaim slot %h, free pages %0d, early frees %0d",
             served_events.size(), reclaim_slot, free_pages, early_frees);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "store bench failed");
    $finish;
  end

  initial begin
    #60ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "store bench timed out");
  end

endmodule
