// Page table: allocation, slot table, readability, reclaimer, admission and ECC
`timescale 1ns / 1ps

module tb_page_table_spec;
  import daq_pkg::*;

  int errors = 0;
  int checks = 0;
  bit break_one = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) $display("FAIL tb_page_table_spec: %s", text);
    if (break_one) $fatal(1, "FAIL tb_page_table_spec: stopped at the first error");
  endtask

  task automatic expect_equal(input string what, input longint seen, input longint wanted);
    checks++;
    if (seen != wanted) fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, seen, seen, wanted, wanted));
  endtask

  // Clock and reset
  logic clk = 0;
  logic rst = 1;
  always #6.25 clk = !clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Ports
  tick_t       board_time = '0;
  logic [31:0] retention = DEF_RETENTION, expiry = DEF_EXPIRY;
  logic [12:0] low_mark = 0, busy_mark = 0, critical_mark = 0;
  logic [15:0] tolerance = DEF_TOLERANCE;
  logic        refuse = 0;

  logic        alloc_req = 0, alloc_grant;
  logic [12:0] alloc_page;
  logic        slot_wr_valid = 0, slot_wr_ready;
  slot_t       slot_wr_slot = '0;
  logic [20:0] slot_wr_addr = '0;
  logic        closed_valid = 0;
  slot_t       closed_slot = '0;
  logic [31:0] closed_count = '0, retired_count = '0;
  logic        info_valid = 0, info_ready;
  slot_info_t  info = '0;

  logic [3:0]       slot_rd_valid = '0, slot_rd_ready;
  slot_t [3:0]      slot_rd_slot = '0;
  logic [3:0]       slot_rsp_valid;
  logic [3:0][20:0] slot_rsp_start, slot_rsp_end;
  logic [3:0][25:0] slot_rsp_mask;
  logic [3:0]       slot_rsp_gap, slot_rsp_error;
  logic [3:0]       next_rd_valid = '0, next_rd_ready;
  logic [3:0][12:0] next_rd_page = '0;
  logic [3:0]       next_rsp_valid;
  logic [3:0][12:0] next_rsp_page;
  logic [3:0]       next_rsp_error;

  logic        adm_valid = 0, adm_ready, adm_open, adm_done;
  request_t    adm_request = '0;
  answer_t     adm_status;
  slot_t       adm_first, adm_last;
  logic        rel_valid = 0, rel_ready;
  slot_t       rel_first = '0, rel_last = '0;

  logic        readable_valid;
  slot_t       readable_slot, reclaim_slot, closed_slot_out;
  logic [13:0] free_pages;
  logic        pool_low, pool_busy, pool_critical, writer_overrun;
  logic [31:0] early_frees, ecc_corrected, ecc_uncorrectable, writer_stalls;
  logic        clear_counters = 1'b0;
  logic [3:0]  ecc_inject = '0;
  logic        ecc_inject_done;
  logic        flush = 0;
  reg_types_pkg::status_link_t status_in = '0, status_out;

  page_table dut (.*);

  // Status chain port: a read of each word in turn, one a cycle, whose answer must
  // equal the unit's own output in the cycle the slice takes it
  localparam int STATUS_WORDS = 9;
  localparam logic [15:0] STATUS_ADDRESSES [STATUS_WORDS] = '{16'h200, 16'h204, 16'h208, 16'h20C, 16'h244, 16'h248, 16'h24C, 16'h250, 16'h264};
  int          status_index = 0, status_reads = 0, status_mismatches = 0;
  logic        status_pending = 0;
  logic [31:0] status_wanted;

  function automatic logic [31:0] status_output(input logic [15:0] address);
    case (address)
      reg_types_pkg::ADDR_FREE_PAGES:         return 32'(free_pages);
      reg_types_pkg::ADDR_RECLAIM_SLOT:       return 32'(reclaim_slot);
      reg_types_pkg::ADDR_CLOSED_SLOT:        return 32'(closed_slot_out);
      reg_types_pkg::ADDR_READABLE_SLOT:      return 32'(readable_slot);
      reg_types_pkg::ADDR_EARLY_FREES:        return early_frees;
      reg_types_pkg::ADDR_WRITER_STALLS:      return writer_stalls;
      reg_types_pkg::ADDR_ECC_CORRECTED:      return ecc_corrected;
      reg_types_pkg::ADDR_ECC_UNCORRECTABLE:  return ecc_uncorrectable;
      reg_types_pkg::ADDR_RETENTION_NOW:      return board_time - {reclaim_slot, 8'h00};
      default: return 32'hDEAD_0000;
    endcase
  endfunction

  always @(posedge clk) begin
    if (status_pending) begin
      status_reads++;
      if (!status_out.valid || !status_out.taken || status_out.value != status_wanted) begin
        status_mismatches++;
        if (status_mismatches <= 5)
          $display("tb: status word %h answered %h (valid %b, taken %b), output %h", {status_out.word, 2'b00},
                   status_out.value, status_out.valid, status_out.taken, status_wanted);
      end
    end
    status_pending <= status_in.valid && !rst;
    status_wanted  <= status_output({6'd0, status_in.word, 2'b00});
    status_in      <= '{valid: !rst, word: STATUS_ADDRESSES[status_index][9:2], taken: 1'b0, value: '0};
    status_index   <= (status_index + 1) % STATUS_WORDS;
  end

  // Changes of the published state, with +verbose
  bit verbose = 0;
  always @(posedge clk)
    if (verbose && !rst && ($changed(readable_slot) || $changed(readable_valid) || $changed(reclaim_slot)))
      $display("%0d: readable %0b %06h, reclaim %06h, retired %0d, free %0d", cycle, readable_valid, readable_slot,
               reclaim_slot, retired_count, free_pages);

  // Board time runs at one tick per two core cycles unless a test sets it
  bit time_running = 1;
  always @(posedge clk) if (time_running && cycle[0]) board_time <= board_time + 1;

  task automatic set_time(input tick_t ticks);
    @(negedge clk);
    board_time = ticks;
  endtask

  // Pages the writer has been granted, in order
  logic [12:0] granted [$];
  always @(posedge clk) if (!rst && alloc_grant) granted.push_back(alloc_page);

  task automatic allocate();
    int granted_before;
    granted_before = granted.size();
    @(negedge clk);
    alloc_req = 1;
    while (granted.size() == granted_before) @(posedge clk);
    @(negedge clk);
    alloc_req = 0;
  endtask

  // Writer model
  bit     auto_info = 0;
  int     page_index = 0, page_offset = 0;
  longint words = 0;
  int     entry_of [int];
  longint count_at_end [int];
  slot_t  last_closed;

  function automatic int current_address();
    return {granted[page_index], 8'(page_offset)};
  endfunction

  task automatic write_entry(input slot_t slot, input int address);
    @(negedge clk);
    slot_wr_valid = 1;
    slot_wr_slot  = slot;
    slot_wr_addr  = 21'(address);
    do @(posedge clk); while (!slot_wr_ready);
    @(negedge clk);
    slot_wr_valid = 0;
    entry_of[int'(slot)] = address;
  endtask

  task automatic close_slot(input slot_t slot);
    @(negedge clk);
    closed_valid = 1;
    closed_slot  = slot;
    closed_count = 32'(words);
    @(negedge clk);
    closed_valid = 0;
    count_at_end[int'(slot)] = words;
    last_closed = slot;
  endtask

  // Files the words of one slot, writes the entry of the next slot and closes it
  task automatic fill_slot(input slot_t slot, input int count);
    for (int i = 0; i < count; i++) begin
      page_offset++;
      words++;
      if (page_offset == PAGE_WORDS) begin
        page_offset = 0;
        page_index++;
        while (granted.size() < page_index + 2) allocate();
      end
    end
    write_entry(slot + 1, current_address());
    close_slot(slot);
    if (auto_info) send_info(slot, '0, '0, 0);
  endtask

  task automatic send_info(input slot_t slot, input logic [25:0] late, input logic [25:0] dead, input bit gap);
    @(negedge clk);
    info_valid      = 1;
    info.slot       = slot;
    info.late_mask  = late;
    info.dead_mask  = dead;
    info.gap        = gap;
    info.resync     = 0;
    @(negedge clk);
    info_valid = 0;
  endtask

  function automatic int page_position(input logic [12:0] page);
    foreach (granted[i]) if (granted[i] == page) return i;
    return -1;
  endfunction

  // Pages freed once the reclaim pointer stands at slot R
  function automatic int expected_free(input slot_t reclaim);
    int address;
    address = entry_of[int'(reclaim)];
    return PAGES - granted.size() + page_position(address[20:8]);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic check_reclaim(input string name, input slot_t wanted, input int early);
    wait_cycles(400);
    expect_equal({name, ": reclaim_slot"}, reclaim_slot, wanted);
    expect_equal({name, ": free_pages"}, free_pages, expected_free(wanted));
    if (early >= 0) expect_equal({name, ": early_frees"}, early_frees, early);
  endtask

  // Admission and release
  task automatic admit(input logic [31:0] start, input int length, output answer_t status,
                       output slot_t first, output slot_t last);
    longint limit;
    @(negedge clk);
    adm_valid = 1;
    adm_request.event_number = 32'hE000 + 32'(cycle);
    adm_request.start  = start;
    adm_request.length = 16'(length);
    do @(posedge clk); while (!adm_ready);
    @(negedge clk);
    adm_valid = 0;
    limit = cycle + 200;
    while (!adm_done && cycle < limit) @(posedge clk);
    if (!adm_done) fail($sformatf("no admission answer for start %08h length %0d", start, length));
    status = adm_status;
    first  = adm_first;
    last   = adm_last;
  endtask

  task automatic release_window(input slot_t first, input slot_t last);
    @(negedge clk);
    rel_valid = 1;
    rel_first = first;
    rel_last  = last;
    do @(posedge clk); while (!rel_ready);
    @(negedge clk);
    rel_valid = 0;
  endtask

  task automatic expect_answer(input string name, input logic [31:0] start, input int length, input answer_t wanted);
    answer_t status;
    slot_t   first, last;
    admit(start, length, status, first, last);
    checks++;
    if (status != wanted) fail($sformatf("%s: answer %s, expected %s", name, status.name(), wanted.name()));
    else if (wanted == ANSWER_DATA) begin
      expect_equal({name, ": adm_first"}, first, start[31:8]);
      expect_equal({name, ": adm_last"}, last, 24'((start + length - 1) >> 8));
      release_window(first, last);
    end
  endtask

  // A new epoch clears the tables while an extractor's slot read is under way. The
  // extractor still gets its answer, flagged unreadable, so it never waits for ever.
  task automatic flush_during_read();
    longint limit;
    bit     answered, flagged;
    @(negedge clk);
    slot_rd_valid[2] = 1;
    slot_rd_slot[2]  = 24'h000010;
    do @(posedge clk); while (!slot_rd_ready[2]);
    @(negedge clk);
    slot_rd_valid[2] = 0;
    flush    = 1;
    answered = 0;
    flagged  = 0;
    limit = cycle + 20;
    while (cycle < limit) begin
      @(posedge clk);
      #1;
      flush = 0;
      if (slot_rsp_valid[2]) begin
        answered = 1;
        flagged  = slot_rsp_error[2];
      end
    end
    expect_equal("slot answer after a flush in mid-read", answered, 1);
    expect_equal("that answer flagged unreadable", flagged, 1);
  endtask

  // Slot and next-page reads through one extractor port
  task automatic read_slot(input int port, input slot_t slot, output logic [20:0] start, output logic [20:0] stop,
                           output logic [25:0] mask, output bit gap, output bit error);
    longint limit;
    @(negedge clk);
    slot_rd_valid[port] = 1;
    slot_rd_slot[port]  = slot;
    do @(posedge clk); while (!slot_rd_ready[port]);
    @(negedge clk);
    slot_rd_valid[port] = 0;
    limit = cycle + 100;
    while (!slot_rsp_valid[port] && cycle < limit) @(posedge clk);
    if (!slot_rsp_valid[port]) fail($sformatf("no slot answer on port %0d", port));
    start = slot_rsp_start[port];
    stop  = slot_rsp_end[port];
    mask  = slot_rsp_mask[port];
    gap   = slot_rsp_gap[port];
    error = slot_rsp_error[port];
  endtask

  task automatic check_slot(input string name, input int port, input slot_t slot, input logic [25:0] mask_wanted,
                            input bit gap_wanted);
    logic [20:0] start, stop;
    logic [25:0] mask;
    bit          gap, error;
    read_slot(port, slot, start, stop, mask, gap, error);
    expect_equal({name, ": start"}, start, entry_of[int'(slot)]);
    expect_equal({name, ": end"}, stop, entry_of[int'(slot + 1)]);
    expect_equal({name, ": mask"}, mask, mask_wanted);
    expect_equal({name, ": gap"}, gap, gap_wanted);
    expect_equal({name, ": error"}, error, 0);
  endtask

  // Every link of the ring read through the four ports
  int ring_faults, ring_errors;

  task automatic scan_port(input int port);
    for (int page = port; page < PAGES; page += 4) begin
      longint limit;
      @(negedge clk);
      next_rd_valid[port] = 1;
      next_rd_page[port]  = 13'(page);
      do @(posedge clk); while (!next_rd_ready[port]);
      @(negedge clk);
      next_rd_valid[port] = 0;
      limit = cycle + 100;
      while (!next_rsp_valid[port] && cycle < limit) @(posedge clk);
      if (!next_rsp_valid[port] || next_rsp_page[port] != 13'(page + 1)) begin
        ring_faults++;
        if (ring_faults <= 3)
          fail($sformatf("next of page %0d reads %0d (valid %0b)", page, next_rsp_page[port], next_rsp_valid[port]));
      end
      if (next_rsp_error[port]) ring_errors++;
    end
  endtask

  task automatic scan_ring();
    ring_faults = 0;
    ring_errors = 0;
    fork
      scan_port(0);
      scan_port(1);
      scan_port(2);
      scan_port(3);
    join
  endtask

  // Readable slot as published
  task automatic check_readable(input string name, input bit valid_wanted, input slot_t wanted);
    wait_cycles(400);
    expect_equal({name, ": readable_valid"}, readable_valid, valid_wanted);
    if (valid_wanted) expect_equal({name, ": readable_slot"}, readable_slot, wanted);
  endtask

  localparam slot_t FIRST = 24'h012340;

  function automatic tick_t start_of(input slot_t slot);
    return {slot, 8'h00};
  endfunction

  // Admission of slot X+1 while the reclaimer frees X and reaches X+1.
  // Either the request is admitted and the reclaimer stops at X+1, or the
  // request is expired and X+1 is freed, never both.
  int race_admitted = 0, race_expired = 0;

  task automatic race(input string name, input int offset, input bit by_closure);
    slot_t   slot;
    answer_t status;
    slot_t   first, last;
    longint  trigger;
    slot = last_closed + 2;

    time_running = 0;
    if (by_closure) begin
      set_time(start_of(slot) + 256 + retention + 1000);
      for (int s = 0; s < 2; s++) begin
        for (int i = 0; i < 37; i++) begin
          page_offset++;
          words++;
          if (page_offset == PAGE_WORDS) begin
            page_offset = 0;
            page_index++;
            while (granted.size() < page_index + 2) allocate();
          end
        end
        write_entry(last_closed + 2 + s, current_address());
      end
    end else begin
      set_time(start_of(slot) + 256 + retention - 400);
      fill_slot(slot - 1, 37);
      fill_slot(slot, 37);
      wait_cycles(50);
      expect_equal({name, ": reclaim before the horizon"}, reclaim_slot, slot - 1);
    end
    retired_count = 32'(words);

    trigger = cycle + 10;
    fork
      begin
        while (cycle < trigger) @(posedge clk);
        if (by_closure) begin
          close_slot(slot - 1);
          close_slot(slot);
        end else begin
          @(negedge clk);
          board_time = start_of(slot) + 256 + retention + 10;
        end
      end
      begin
        while (cycle < trigger + offset) @(posedge clk);
        admit(start_of(slot) + 20, 30, status, first, last);
      end
    join
    if (by_closure) begin
      send_info(slot - 1, '0, '0, 0);
      send_info(slot, '0, '0, 0);
    end

    wait_cycles(100);
    checks++;
    if (status == ANSWER_DATA) begin
      race_admitted++;
      if (reclaim_slot != slot)
        fail($sformatf("%s: slot %06h admitted, reclaim_slot %06h", name, slot, reclaim_slot));
      release_window(first, last);
      wait_cycles(100);
      if (reclaim_slot != slot + 1)
        fail($sformatf("%s: slot %06h not freed after its release (reclaim_slot %06h)", name, slot, reclaim_slot));
    end else if (status == ANSWER_EXPIRED) begin
      race_expired++;
      if (reclaim_slot != slot + 1)
        fail($sformatf("%s: slot %06h answered expired but not freed (reclaim_slot %06h)", name, slot, reclaim_slot));
    end else fail($sformatf("%s: answer %s", name, status.name()));
    if (verbose) $display("%s: %s", name, status.name());
    time_running = 1;
  endtask

  // Two admissions of one slot in consecutive cycles
  task automatic admit_pair(input logic [31:0] start, input int length, output answer_t status [2]);
    int answers;
    answers = 0;
    fork
      begin
        @(negedge clk);
        adm_valid = 1;
        adm_request.event_number = 32'hD000;
        adm_request.start  = start;
        adm_request.length = 16'(length);
        do @(posedge clk); while (!adm_ready);
        @(negedge clk);
        adm_request.event_number = 32'hD001;
        do @(posedge clk); while (!adm_ready);
        @(negedge clk);
        adm_valid = 0;
      end
      begin
        longint limit;
        limit = cycle + 400;
        while (answers < 2 && cycle < limit) begin
          @(posedge clk);
          if (adm_done) begin
            status[answers] = adm_status;
            answers++;
          end
        end
      end
    join
    checks++;
    if (answers != 2) fail($sformatf("two admissions in consecutive cycles got %0d answers", answers));
  endtask

  // Directed cases from the protocol-model counterexamples
  task automatic model_cases();
    answer_t status, pair [2];
    slot_t   first, last, held;
    slot_t   firsts [$], lasts [$];
    int      taken;

    time_running = 0;
    retention = DEF_RETENTION;
    low_mark = 0;
    for (int i = 0; i < 4; i++) fill_slot(last_closed + 1, 30);
    retired_count = 32'(words);
    set_time(start_of(last_closed + 1) + 10);
    wait_cycles(100);

    // Adjacent admissions: both pins must hold
    held = reclaim_slot + 1;
    admit_pair(start_of(held) + 10, 20, pair);
    expect_equal("adjacent admissions: first answer", pair[0], ANSWER_DATA);
    expect_equal("adjacent admissions: second answer", pair[1], ANSWER_DATA);
    low_mark = 13'd8191;
    wait_cycles(300);
    expect_equal("adjacent admissions: reclaim_slot", reclaim_slot, held);
    release_window(held, held);
    wait_cycles(300);
    expect_equal("adjacent admissions: reclaim_slot after one release", reclaim_slot, held);
    release_window(held, held);
    wait_cycles(300);
    expect_equal("adjacent admissions: reclaim_slot after both", reclaim_slot, last_closed + 1);
    low_mark = 0;

    // Releases in flight while the same slot is admitted again
    for (int i = 0; i < 3; i++) fill_slot(last_closed + 1, 30);
    retired_count = 32'(words);
    set_time(start_of(last_closed + 1) + 10);
    held = last_closed;
    admit(start_of(held) + 10, 20, status, first, last);
    expect_equal("release in flight: first admission", status, ANSWER_DATA);
    admit(start_of(held) + 20, 20, status, first, last);
    expect_equal("release in flight: second admission", status, ANSWER_DATA);
    fork
      begin
        release_window(held, held);
        release_window(held, held);
      end
      begin
        wait_cycles(1);
        admit(start_of(held) + 30, 20, status, first, last);
      end
    join
    expect_equal("release in flight: new admission", status, ANSWER_DATA);
    low_mark = 13'd8191;
    wait_cycles(300);
    expect_equal("release in flight: reclaim_slot", reclaim_slot, held);
    release_window(held, held);
    wait_cycles(300);
    expect_equal("release in flight: reclaim_slot after the last release", reclaim_slot, held + 1);
    low_mark = 0;

    // Scrub write-backs against a run of admissions one slot ahead
    for (int i = 0; i < 3; i++) fill_slot(last_closed + 1, 30);
    retired_count = 32'(words);
    set_time(start_of(last_closed + 1) + 10);
    wait_cycles(100);
    held = last_closed;
    low_mark = 13'd8191;
    taken = injections;
    arm_injection(4'b1010);
    for (int i = 0; i < 24; i++) begin
      admit(start_of(reclaim_slot + 1) + 5, 10, status, first, last);
      if (status == ANSWER_DATA) begin
        firsts.push_back(first);
        lasts.push_back(last);
      end
      wait_cycles(7);
    end
    @(negedge clk);
    ecc_inject = '0;
    wait_cycles(20000);
    checks++;
    foreach (firsts[i])
      if (slot_before(firsts[i], reclaim_slot)) begin
        fail($sformatf("scrub after admission: slot %06h freed while pinned (reclaim_slot %06h)", firsts[i], reclaim_slot));
        break;
      end
    foreach (firsts[i]) release_window(firsts[i], lasts[i]);
    wait_cycles(400);
    expect_equal("scrub after admission: reclaim_slot after every release", reclaim_slot, last_closed + 1);
    low_mark = 0;

    // Early frees never pass the newest slot whose writes have retired
    retired_count = 32'(words);
    held = last_closed + 1;
    for (int i = 0; i < 3; i++) fill_slot(last_closed + 1, 30);
    retired_count = 32'(count_at_end[int'(held)]);
    low_mark = 13'd8191;
    wait_cycles(400);
    checks++;
    if (slot_before(held + 1, reclaim_slot))
      fail($sformatf("free before retire: reclaim_slot %06h passed slot %06h, the newest with its writes retired",
                     reclaim_slot, held));
    retired_count = 32'(words);
    wait_cycles(400);
    expect_equal("free before retire: reclaim_slot once retired", reclaim_slot, last_closed + 1);
    low_mark = 0;
    time_running = 1;
  endtask

  // ECC_INJECT as the register holds it: the arm bit clears when the error is taken
  int injections = 0;
  bit clear_arm = 0;
  always @(posedge clk)
    if (!rst && ecc_inject_done) begin
      injections++;
      clear_arm = 1;
    end
  always @(negedge clk)
    if (clear_arm) begin
      ecc_inject = '0;
      clear_arm  = 0;
    end

  task automatic arm_injection(input logic [3:0] setting);
    @(negedge clk);
    ecc_inject = setting;
  endtask

  task automatic wait_injection(input string name, input int taken_before, input int cycles);
    longint limit;
    limit = cycle + cycles;
    while (injections == taken_before && cycle < limit) @(posedge clk);
    checks++;
    if (injections == taken_before) fail($sformatf("%s: injection not taken within %0d cycles", name, cycles));
    if (injections > taken_before + 1) fail($sformatf("%s: %0d injections for one arm", name, injections - taken_before));
    @(negedge clk);
    ecc_inject = '0;
  endtask

  task automatic ecc_slot_entries();
    logic [20:0] start, stop;
    logic [25:0] mask;
    bit          gap, error;
    int          taken;
    logic [31:0] corrected_before, uncorrectable_before;

    // Single error in a slot entry
    time_running = 1;
    corrected_before = ecc_corrected;
    taken = injections;
    arm_injection(4'b1001);
    fill_slot(last_closed + 1, 20);
    wait_injection("single slot-table error", taken, 2000);
    retired_count = 32'(words);
    wait_cycles(50);
    check_slot("slot after a single error", 0, last_closed, '0, 0);
    wait_cycles(3000);
    expect_equal("ecc_corrected after a single slot error", ecc_corrected, corrected_before + 1);

    // A double error makes both slots that use the entry unreadable
    uncorrectable_before = ecc_uncorrectable;
    taken = injections;
    arm_injection(4'b1101);
    fill_slot(last_closed + 1, 20);
    wait_injection("double slot-table error", taken, 2000);
    retired_count = 32'(words);
    wait_cycles(50);
    read_slot(1, last_closed + 1, start, stop, mask, gap, error);
    expect_equal("slot whose entry has a double error: error", error, 1);
    read_slot(2, last_closed, start, stop, mask, gap, error);
    expect_equal("slot whose end entry has a double error: error", error, 1);
    wait_cycles(100);
    checks++;
    if (ecc_uncorrectable <= uncorrectable_before) fail("ecc_uncorrectable did not count the double slot error");
  endtask

  task automatic ecc_pin_entry();
    answer_t     status;
    slot_t       first, last;
    int          taken;
    logic [31:0] corrected_before;

    // Single error in a pin entry, the pin still holds
    corrected_before = ecc_corrected;
    time_running = 0;
    fill_slot(last_closed + 1, 20);
    fill_slot(last_closed + 1, 20);
    retired_count = 32'(words);
    set_time(start_of(last_closed) + 100);
    taken = injections;
    arm_injection(4'b1010);
    admit(start_of(last_closed) + 10, 10, status, first, last);
    expect_equal("pin with an injected error", status, ANSWER_DATA);
    wait_injection("single pin-table error", taken, 2000);
    set_time(start_of(last_closed + 1) + retention + 100);
    wait_cycles(400);
    expect_equal("reclaimer held by the pin with a single error", reclaim_slot, last_closed);
    release_window(first, last);
    wait_cycles(50);
    expect_equal("ecc_corrected once the release has read the pin", ecc_corrected, corrected_before + 1);
    wait_cycles(350);
    expect_equal("reclaimer after its release", reclaim_slot, last_closed + 1);
  endtask

  task automatic ecc_next_link();
    int          taken;
    logic [31:0] corrected_before;

    // Single error in a next link, taken by the next write of that table
    corrected_before = ecc_corrected;
    taken = injections;
    arm_injection(4'b1000);
    time_running = 1;
    for (int i = 0; i < 8; i++) fill_slot(last_closed + 1, 300);
    retired_count = 32'(words);
    set_time(start_of(last_closed + 1) + retention + 100);
    wait_injection("single next-table error", taken, 20000);
    wait_cycles(400);
    scan_ring();
    expect_equal("ring links not p+1 after a single error", ring_faults, 0);
    wait_cycles(3000);
    expect_equal("ecc_corrected after a single link error", ecc_corrected, corrected_before + 1);
  endtask

  // Slot information read back up to 8000 slots after it arrived, while a pin
  // holds the second oldest slot, then overwritten by the information of a slot
  // 8192 later
  task automatic old_information();
    answer_t     status;
    slot_t       first, last, held;
    logic [25:0] late_of [int], dead_of [int];
    bit          gap_of [int];
    logic [20:0] start, stop;
    logic [25:0] mask;
    bit          gap, error;
    int          ages [8] = '{0, 1, 2047, 4095, 4096, 4097, 6000, 7999};

    time_running = 0;
    auto_info = 0;
    held = last_closed + 1;
    set_time(start_of(held) + 300);
    for (int age = 0; age <= 8000; age++) begin
      late_of[age] = 26'(age * 32'h9E37_79B1);
      dead_of[age] = age % 5 == 0 ? 26'(1) << (age % 26) : '0;
      gap_of[age]  = age % 7 == 3;
      fill_slot(held + 24'(age), age % 3);
      send_info(held + 24'(age), late_of[age], dead_of[age], gap_of[age]);
      retired_count = 32'(words);
      if (age == 1) begin
        admit(start_of(held + 1) + 10, 10, status, first, last);
        expect_equal("pin of the second oldest slot", status, ANSWER_DATA);
      end
    end
    check_readable("8001 slots informed", 1, held + 24'd8000);
    expect_equal("reclaimer short of the pinned slot", reclaim_slot, held);

    foreach (ages[i])
      check_slot($sformatf("information %0d slots old", 8000 - ages[i]), i % 4, held + 24'(ages[i]),
                 late_of[ages[i]] | dead_of[ages[i]], gap_of[ages[i]]);

    send_info(held + 24'd8192, 26'h155, '0, 0);
    read_slot(0, held, start, stop, mask, gap, error);
    expect_equal("slot whose information a later epoch overwrote: error", error, 1);
    check_slot("slot after the overwritten one", 1, held + 1, late_of[1] | dead_of[1], gap_of[1]);

    release_window(first, last);
    auto_info = 1;
    time_running = 1;
  endtask

  task automatic writer_blocked();
    answer_t     status;
    slot_t       first, last;
    longint      limit;

    // Writer blocked from an entry whose slot is not freed
    time_running = 0;
    begin
      slot_t blocked;
      blocked = last_closed + 2;
      set_time(start_of(blocked) + retention + 10);
      admit(start_of(blocked) + 5, 5, status, first, last);
      expect_equal("pin for the overrun", status, ANSWER_DATA);
      for (slot_t slot = last_closed + 1; slot != blocked + 24'd8191; slot++) fill_slot(slot, 0);
      wait_cycles(100);
      expect_equal("reclaimer held before the overrun", reclaim_slot, blocked);
      @(negedge clk);
      slot_wr_valid = 1;
      slot_wr_slot  = blocked + 24'd8192;
      slot_wr_addr  = 21'(current_address());
      wait_cycles(50);
      expect_equal("slot_wr_ready for the entry of an unfreed slot", slot_wr_ready, 0);
      expect_equal("writer_overrun", writer_overrun, 1);
      release_window(first, last);
      set_time(start_of(blocked + 1) + retention);
      limit = cycle + 2000;
      while (!slot_wr_ready && cycle < limit) @(posedge clk);
      expect_equal("slot_wr_ready once the slot is freed", slot_wr_ready, 1);
      @(negedge clk);
      slot_wr_valid = 0;
      wait_cycles(10);
      expect_equal("writer_overrun once the slot is freed", writer_overrun, 0);
    end
  endtask

  initial begin
    answer_t     status;
    slot_t       first, last;
    logic [20:0] start, stop;
    logic [25:0] mask;
    bit          gap, error;
    longint      limit;
    int          early;
    logic [31:0] corrected_before, uncorrectable_before;

    if ($test$plusargs("break")) break_one = 1;
    if ($test$plusargs("verbose")) verbose = 1;
    time_running = 0;
    board_time = start_of(FIRST) + 100;

    wait_cycles(10);
    @(negedge clk);
    rst = 0;

    // After reset the ring holds p+1 for page p and every page is free
    limit = cycle + 40000;
    while (free_pages != PAGES && cycle < limit) @(posedge clk);
    expect_equal("free_pages after reset", free_pages, PAGES);
    scan_ring();
    expect_equal("ring links not p+1", ring_faults, 0);
    expect_equal("ring links with an error", ring_errors, 0);
    expect_equal("ecc_corrected after reset", ecc_corrected, 0);
    expect_equal("ecc_uncorrectable after reset", ecc_uncorrectable, 0);

    // Pages are granted in ring order
    allocate();
    allocate();
    for (int i = 0; i < 3; i++) allocate();
    for (int i = 1; i < granted.size(); i++)
      expect_equal($sformatf("page granted %0d", i), granted[i], 13'(granted[i - 1] + 1));
    wait_cycles(10);
    expect_equal("free_pages after the grants", free_pages, PAGES - granted.size());
    $display("first page granted %0d, %0d grants for 5 requests", granted[0], granted.size());

    // Forty slots of mixed sizes, some spanning several pages
    write_entry(FIRST, current_address());
    begin
      int sizes [40] = '{0, 1, 300, 255, 1000, 0, 0, 513, 17, 256,
                         2, 700, 0, 40, 90, 600, 5, 5, 5, 1200,
                         10, 20, 30, 0, 256, 256, 1, 0, 77, 400,
                         3, 3, 3, 3, 900, 0, 12, 64, 128, 8};
      foreach (sizes[i]) fill_slot(FIRST + i, sizes[i]);
    end
    board_time = start_of(FIRST + 40) + 100;
    time_running = 1;
    expect_equal("closed_slot_out", closed_slot_out, FIRST + 39);

    // Readable only when closed, retired and informed
    for (int i = 0; i < 5; i++) send_info(FIRST + i, i == 0 ? 26'h8 : '0, '0, 0);
    check_readable("nothing retired", 1, FIRST);
    retired_count = 32'(count_at_end[int'(FIRST + 2)]);
    check_readable("retired to the end of slot 2", 1, FIRST + 2);
    retired_count = 32'(count_at_end[int'(FIRST + 4)] - 1);
    check_readable("one word short of slot 4", 1, FIRST + 3);
    retired_count = 32'(words);
    check_readable("slot 5 without information", 1, FIRST + 4);

    // Information arrives in slot order, so slot 5 is lost once slot 6's arrives
    for (int i = 6; i < 40; i++) send_info(FIRST + i, '0, i == 12 ? 26'h200000 : '0, i == 23);
    check_readable("slot 5 behind later information", 1, FIRST + 39);
    check_slot("slot 5 lost", 2, FIRST + 5, '1, 1);
    send_info(FIRST + 5, '0, 26'h3, 0);
    check_readable("every slot informed", 1, FIRST + 39);
    auto_info = 1;

    // Slot entries, masks and flags on every port
    check_slot("slot 0", 0, FIRST, break_one ? 26'h9 : 26'h8, 0);
    check_slot("slot 4", 1, FIRST + 4, '0, 0);
    check_slot("slot 5", 2, FIRST + 5, 26'h3, 0);
    check_slot("slot 12", 3, FIRST + 12, 26'h200000, 0);
    check_slot("slot 23", 0, FIRST + 23, '0, 1);
    check_slot("slot 39", 1, FIRST + 39, '0, 0);
    read_slot(2, FIRST + 7 + 24'd8192, start, stop, mask, gap, error);
    expect_equal("slot of a later epoch: error", error, 1);
    read_slot(3, FIRST + 7 - 24'd8192, start, stop, mask, gap, error);
    expect_equal("slot of an earlier epoch: error", error, 1);

    // Admission answers
    time_running = 0;
    set_time(start_of(FIRST + 40) + 100);
    expect_answer("length 0", start_of(FIRST + 30), 0, ANSWER_INVALID);
    expect_answer("length 257", start_of(FIRST + 30), 257, ANSWER_INVALID);
    expect_answer("length 256", start_of(FIRST + 30), 256, ANSWER_DATA);
    expect_answer("end at board time plus tolerance", board_time + 80 - 50, 50, ANSWER_DATA);
    expect_answer("end one tick later", board_time + 81 - 50, 50, ANSWER_INVALID);
    expect_answer("start far ahead", board_time + 32'h1000_0000, 10, ANSWER_INVALID);
    refuse = 1;
    expect_answer("refusing", start_of(FIRST + 30), 10, ANSWER_EXPIRED);
    expect_answer("refusing, length 0", start_of(FIRST + 30), 0, ANSWER_INVALID);
    refuse = 0;
    check_reclaim("before any horizon", FIRST, 0);

    // Reclaimer in time order, stopping at a pinned slot
    admit(start_of(FIRST + 20) + 200, 100, status, first, last);
    expect_equal("pin of slots 20 and 21", status, ANSWER_DATA);
    retention = 2560;
    check_reclaim("pinned at slot 20", FIRST + 20, 0);
    expect_answer("first slot behind the reclaim pointer", start_of(FIRST + 19), 10, ANSWER_EXPIRED);
    expect_answer("first slot at the reclaim pointer", start_of(FIRST + 20), 10, ANSWER_DATA);
    expect_answer("first slot one past the reclaim pointer", start_of(FIRST + 21), 10, ANSWER_DATA);
    expect_answer("old start, length 0", start_of(FIRST + 3), 0, ANSWER_INVALID);
    release_window(first, last);
    check_reclaim("horizon at slot 30", FIRST + 30, 0);
    expect_answer("start wrapped into the past", start_of(FIRST + 10) - 32'h4000_0000, 10, ANSWER_EXPIRED);

    // Never past the last closed slot
    set_time(start_of(FIRST + 40) + 100000);
    check_reclaim("stops after the last closed slot", FIRST + 40, 0);

    // Early frees below the low mark, still stopping at a pinned slot
    retention = DEF_RETENTION;
    for (int i = 40; i < 50; i++) fill_slot(FIRST + i, 50 + 30 * i);
    retired_count = 32'(words);
    set_time(start_of(FIRST + 50) + 10);
    check_reclaim("low mark off", FIRST + 40, 0);
    admit(start_of(FIRST + 45) + 10, 20, status, first, last);
    expect_equal("pin of slot 45", status, ANSWER_DATA);
    low_mark = 13'd8191;
    check_reclaim("low mark, pinned at 45", FIRST + 45, 5);
    expect_equal("pool_low", pool_low, 1);
    release_window(first, last);
    check_reclaim("low mark, released", FIRST + 50, 10);
    low_mark = 0;
    wait_cycles(10);
    expect_equal("pool_low at mark 0", pool_low, 0);

    // Pool flags against their marks
    busy_mark = 13'(free_pages + 1);
    critical_mark = 13'(free_pages);
    wait_cycles(10);
    expect_equal("pool_busy one above", pool_busy, 1);
    expect_equal("pool_critical at the count", pool_critical, 0);
    busy_mark = 13'(free_pages);
    critical_mark = 13'(free_pages + 1);
    wait_cycles(10);
    expect_equal("pool_busy at the count", pool_busy, 0);
    expect_equal("pool_critical one above", pool_critical, 1);
    busy_mark = 0;
    critical_mark = 0;

    // Admission against reclamation of the same slot, a few cycles apart
    retention = 2560;
    early = int'(early_frees);
    for (int offset = -4; offset <= 12; offset++) race($sformatf("closure race %0d", offset), offset, 1);
    for (int offset = -4; offset <= 12; offset++) race($sformatf("horizon race %0d", offset), offset, 0);
    $display("races: %0d admitted, %0d expired", race_admitted, race_expired);
    expect_equal("early_frees after the races", early_frees, early);

    model_cases();
    ecc_slot_entries();
    ecc_pin_entry();
    ecc_next_link();
    old_information();
    writer_blocked();
    flush_during_read();

    expect_equal("status port answers unlike the outputs", status_mismatches, 0);
    checks++;
    if (status_reads < 1000) fail($sformatf("only %0d status port reads", status_reads));

    if (errors == 0) $display("PASS tb_page_table_spec: %0d checks", checks);
    else $display("FAIL tb_page_table_spec: %0d errors in %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL tb_page_table_spec: time-out");
    $finish;
  end

endmodule
