// Window extractor against a behavioural page table and SRAM
`timescale 1ns / 1ps

module tb_extract_spec;
  import daq_pkg::*;

  int errors = 0;
  int cases  = 0;
  bit break_one = 0;
  bit verbose = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) $display("FAIL tb_extract_spec: %s", text);
    if (break_one) $fatal(1, "FAIL tb_extract_spec: stopped at the first error");
  endtask

  // Clock and reset
  logic clk = 0;
  logic rst = 1;
  always #6.25 clk = !clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Ports
  logic        req_valid = 0;
  logic        req_ready;
  request_t    req = '0;
  answer_t     req_status = ANSWER_DATA;
  slot_t       req_first = '0, req_last = '0;
  logic        done_valid;
  slot_t       done_first, done_last;
  logic        abort = 0;

  logic        slot_rd_valid, slot_rd_ready = 0;
  slot_t       slot_rd_slot;
  logic        slot_rsp_valid = 0;
  logic [20:0] slot_rsp_start = '0, slot_rsp_end = '0;
  logic [25:0] slot_rsp_mask = '0;
  logic        slot_rsp_gap = 0, slot_rsp_error = 0;

  logic        next_rd_valid, next_rd_ready = 0;
  logic [12:0] next_rd_page;
  logic        next_rsp_valid = 0;
  logic [12:0] next_rsp_page = '0;
  logic        next_rsp_error = 0;

  logic        sram_rd_valid, sram_rd_ready = 0;
  logic [20:0] sram_rd_addr;
  logic        sram_rsp_valid = 0;
  logic [35:0] sram_rsp_data = '0;

  logic        dg_valid, dg_ready = 0;
  logic [31:0] dg_data;
  logic        dg_first, dg_last;
  logic [8:0]  dg_words;

  window_extractor #(.INDEX(2)) dut (.*);

  // Store image
  logic [12:0] next_page [PAGES];
  logic [35:0] memory [int];
  int          entry_of [int];
  logic [25:0] mask_of [int];
  bit          gap_of [int];
  bit          error_of [int];

  function automatic int step(input int address);
    if (address[7:0] == 8'hFF) return {next_page[address[20:8]], 8'h00};
    return address + 1;
  endfunction

  function automatic logic [35:0] random_word(input logic [31:0] ticks);
    sram_word_t word;
    word.lane    = 5'($urandom % 24);
    word.channel = 6'($urandom);
    word.tot     = 8'($urandom);
    word.fine    = 5'($urandom);
    word.coarse  = ticks[11:0];
    return word;
  endfunction

  // Word that was never written, made up from the address
  function automatic logic [35:0] stale_word(input int address);
    logic [31:0] hash;
    hash = 32'(address) * 32'h9E3779B1;
    hash = hash ^ (hash >> 15);
    return {5'(hash[4:0] % 24), hash[10:5], hash[18:11], hash[23:19], hash[31:20]};
  endfunction

  // Files the hits of one slot at the write address, in time order
  task automatic write_slot(input slot_t slot, inout int write_address, input int count,
                            input int low_tick, input int high_tick, input int tick_step);
    int ticks [$];
    ticks = {};
    for (int i = 0; i < count; i++)
      ticks.push_back(low_tick + tick_step * int'($urandom % ((high_tick - low_tick) / tick_step + 1)));
    ticks.sort();
    entry_of[int'(slot)] = write_address;
    foreach (ticks[i]) begin
      memory[write_address] = random_word({slot, 8'(ticks[i])});
      write_address = step(write_address);
    end
    entry_of[int'(slot + 1)] = write_address;
  endtask

  // Expected event words of a window, read from the store image
  typedef struct {
    logic [31:0] words [$];
    logic [25:0] mask;
    bit          gap;
    bit          ecc;
    int          legal [int];
  } expected_t;

  function automatic expected_t expect_window(input request_t request, input slot_t first, input slot_t last);
    expected_t result;
    slot_t     slot;
    int        address;
    result.mask = '0;
    result.gap  = 0;
    result.ecc  = 0;
    slot = first;
    forever begin
      result.mask |= mask_of.exists(int'(slot)) ? mask_of[int'(slot)] : '0;
      result.gap  |= gap_of.exists(int'(slot)) && gap_of[int'(slot)];
      if (error_of.exists(int'(slot)) && error_of[int'(slot)]) result.ecc = 1;
      else begin
        address = entry_of[int'(slot)];
        while (address != entry_of[int'(slot + 1)]) begin
          sram_word_t  word;
          logic [31:0] ticks, offset;
          word   = memory[address];
          ticks  = {slot[23:4], word.coarse};
          offset = ticks - request.start;
          result.legal[address] = 1;
          if (offset < 32'(request.length))
            result.words.push_back({word.lane, word.channel, word.tot, offset[7:0], word.fine});
          address = step(address);
        end
      end
      if (slot == last) break;
      slot++;
    end
    return result;
  endfunction

  // Behavioural page table: in-order answers two to four cycles after a read
  typedef struct { longint due; slot_t slot; longint started; } slot_read_t;
  typedef struct { longint due; logic [12:0] page; longint started; } next_read_t;
  typedef struct { longint due; int address; longint started; } sram_read_t;

  slot_read_t slot_reads [$];
  next_read_t next_reads [$];
  sram_read_t sram_reads [$];

  // Per-request observations
  int          sram_read_count, sram_outstanding, sram_outstanding_max;
  int          sram_addresses [$];
  slot_t       slots_read [$];
  int          done_count;
  slot_t       seen_done_first, seen_done_last;
  bit          done_seen_flag;
  int          reads_after_done;
  bit          stall_host;
  bit          late_link_in_abort;
  int          ready_percent = 75;
  longint      seen_done_cycle, last_reply_cycle, reply_before_done;

  // Reads started once an abort has registered. The extractor samples abort
  // at the first edge that sees it and may still start a read there, so that
  // read shows from the next cycle and is allowed. A request held from before,
  // valid without ready, is not a new one.
  bit     watch_reads = 0;
  longint watch_from;
  int     reads_after_abort;
  string  first_read_after_abort;
  bit     slot_held = 0, next_held = 0, sram_held = 0;
  longint slot_started, next_started, sram_started;

  task automatic note_read_after_abort(input string text);
    if (reads_after_abort == 0)
      first_read_after_abort = $sformatf("%s %0d cycles after the abort", text, cycle - (watch_from - 2));
    reads_after_abort++;
  endtask

  task automatic watch_after_abort(input longint abort_at);
    watch_from = abort_at + 2;
    reads_after_abort = 0;
    first_read_after_abort = "";
    watch_reads = 1;
  endtask

  always @(posedge clk) begin
    // Start of each request, and reads started after an abort
    if (slot_rd_valid && !slot_held) slot_started = cycle;
    if (next_rd_valid && !next_held) next_started = cycle;
    if (sram_rd_valid && !sram_held) sram_started = cycle;
    if (!rst && watch_reads) begin
      if (slot_rd_valid && !slot_held && cycle >= watch_from)
        note_read_after_abort($sformatf("slot read of %06h", slot_rd_slot));
      if (next_rd_valid && !next_held && cycle >= watch_from)
        note_read_after_abort($sformatf("link read of page %0d", next_rd_page));
      if (sram_rd_valid && !sram_held && cycle >= watch_from)
        note_read_after_abort($sformatf("SRAM read of %06h", sram_rd_addr));
    end
    slot_held = slot_rd_valid && !slot_rd_ready;
    next_held = next_rd_valid && !next_rd_ready;
    sram_held = sram_rd_valid && !sram_rd_ready;

    if (!rst && slot_rd_valid && slot_rd_ready) begin
      slot_reads.push_back('{cycle + 2 + $urandom % 3, slot_rd_slot, slot_started});
      slots_read.push_back(slot_rd_slot);
    end
    if (!rst && next_rd_valid && next_rd_ready)
      next_reads.push_back('{cycle + (abort && late_link_in_abort ? 2500 : 2 + $urandom % 3), next_rd_page,
                             next_started});
    if (!rst && sram_rd_valid && sram_rd_ready) begin
      longint due;
      due = cycle + 5 + $urandom % 8;
      if (sram_reads.size() > 0 && due < sram_reads[$].due) due = sram_reads[$].due;
      sram_reads.push_back('{due, int'(sram_rd_addr), sram_started});
      sram_addresses.push_back(int'(sram_rd_addr));
      sram_read_count++;
      sram_outstanding++;
      if (sram_outstanding > sram_outstanding_max) sram_outstanding_max = sram_outstanding;
      if (done_seen_flag) reads_after_done++;
    end
    if (!rst && req_valid && req_ready
        && (slot_reads.size() + next_reads.size() + sram_reads.size() != 0
            || slot_rd_valid || next_rd_valid || sram_rd_valid))
      fail($sformatf("request %08h taken with %0d slot, %0d link and %0d SRAM reads in flight", req.event_number,
                     slot_reads.size() + int'(slot_rd_valid), next_reads.size() + int'(next_rd_valid),
                     sram_reads.size() + int'(sram_rd_valid)));
    if (!rst && done_valid) begin
      done_count++;
      done_seen_flag  = 1;
      seen_done_first = done_first;
      seen_done_last  = done_last;
      seen_done_cycle = cycle;
      reply_before_done = last_reply_cycle;
    end
  end

  // last_reply_cycle leaves out replies to reads started after an abort, so
  // that such a read cannot stretch the time allowed for done
  function automatic bit counts_for_done(input longint started);
    return !watch_reads || started < watch_from;
  endfunction

  always @(negedge clk) begin
    slot_rsp_valid = 0;
    next_rsp_valid = 0;
    sram_rsp_valid = 0;

    if (slot_reads.size() > 0 && slot_reads[0].due <= cycle) begin
      slot_t slot;
      if (counts_for_done(slot_reads[0].started)) last_reply_cycle = cycle;
      slot = slot_reads.pop_front().slot;
      slot_rsp_valid = 1;
      slot_rsp_start = 21'(entry_of.exists(int'(slot)) ? entry_of[int'(slot)] : 0);
      slot_rsp_end   = 21'(entry_of.exists(int'(slot + 1)) ? entry_of[int'(slot + 1)] : 0);
      slot_rsp_mask  = mask_of.exists(int'(slot)) ? mask_of[int'(slot)] : '0;
      slot_rsp_gap   = gap_of.exists(int'(slot)) && gap_of[int'(slot)];
      slot_rsp_error = error_of.exists(int'(slot)) && error_of[int'(slot)];
    end

    if (next_reads.size() > 0 && next_reads[0].due <= cycle) begin
      if (counts_for_done(next_reads[0].started)) last_reply_cycle = cycle;
      next_rsp_valid = 1;
      next_rsp_page  = next_page[next_reads.pop_front().page];
      next_rsp_error = 0;
    end

    if (sram_reads.size() > 0 && sram_reads[0].due <= cycle) begin
      int address;
      if (counts_for_done(sram_reads[0].started)) last_reply_cycle = cycle;
      address = sram_reads.pop_front().address;
      sram_rsp_valid = 1;
      sram_rsp_data  = memory.exists(address) ? memory[address] : stale_word(address);
      sram_outstanding--;
    end

    slot_rd_ready = ($urandom % 100) < 70;
    next_rd_ready = ($urandom % 100) < 70;
    sram_rd_ready = ($urandom % 100) < 80;
    dg_ready      = !stall_host && (($urandom % 100) < ready_percent);
  end

  // Datagram collector
  typedef struct {
    logic [31:0] words [$];
    int          announced;
    bit          first_ok;
  } datagram_t;

  datagram_t datagrams [$];
  datagram_t building;
  bit        in_datagram = 0;

  always @(posedge clk) begin
    if (!rst && dg_valid && dg_ready) begin
      if (dg_first) begin
        if (in_datagram) fail($sformatf("dg_first inside a datagram after %0d words", building.words.size()));
        building.words     = {};
        building.announced = int'(dg_words);
        in_datagram = 1;
      end else if (!in_datagram) begin
        fail("datagram word without dg_first");
        building.words = {};
        building.announced = -1;
        in_datagram = 1;
      end
      building.words.push_back(dg_data);
      if (dg_last) begin
        datagrams.push_back(building);
        in_datagram = 0;
      end
    end
  end

  // Request driver
  task automatic send_request(input request_t request, input answer_t status, input slot_t first, input slot_t last);
    longint limit;
    @(negedge clk);
    req        = request;
    req_status = status;
    req_first  = first;
    req_last   = last;
    req_valid  = 1;
    limit = cycle + 200000;
    do @(posedge clk); while (!req_ready && cycle < limit);
    if (!req_ready) fail($sformatf("request %08h not taken within 200000 cycles", request.event_number));
    @(negedge clk);
    req_valid = 0;
  endtask

  function automatic request_t make_request(input logic [31:0] event_number, input logic [31:0] start, input int length);
    request_t request;
    request.event_number = event_number;
    request.start        = start;
    request.length       = 16'(length);
    return request;
  endfunction

  function automatic slot_t slot_of(input logic [31:0] ticks);
    return ticks[31:8];
  endfunction

  task automatic clear_observations();
    datagrams.delete();
    sram_addresses.delete();
    slots_read.delete();
    sram_read_count      = 0;
    sram_outstanding_max = 0;
    done_count           = 0;
    done_seen_flag       = 0;
    reads_after_done     = 0;
  endtask

  // Waits for the datagram with the last flag (and done for data), with a watchdog
  task automatic wait_answer(input string name, input bit data_request, output bit finished);
    longint limit;
    limit = cycle + 200000;
    finished = 0;
    while (cycle < limit) begin
      @(posedge clk);
      if (datagrams.size() > 0 && datagrams[$].words.size() > 0 && datagrams[$].words[0][15]
          && (!data_request || done_count > 0) && sram_outstanding == 0) begin
        finished = 1;
        break;
      end
    end
    repeat (40) @(posedge clk);
    if (!finished) fail($sformatf("%s: no complete answer within 200000 cycles (%0d datagrams, %0d done)",
                                  name, datagrams.size(), done_count));
  endtask

  // Header and framing checks common to every answer
  task automatic check_headers(input string name, input request_t request, input logic [7:0] flags_every,
                               input logic [7:0] flags_last, input logic [25:0] mask,
                               output logic [31:0] words [$]);
    words = {};
    foreach (datagrams[i]) begin
      logic [31:0] header0;
      logic [7:0]  flags;
      int          total;
      total = datagrams[i].words.size();
      if (verbose)
        $display("  %s datagram %0d: %0d words, header %08h %08h %08h %08h %08h", name, i, total,
                 datagrams[i].words[0], datagrams[i].words[1], datagrams[i].words[2], datagrams[i].words[3],
                 datagrams[i].words[4]);
      if (total < 5) begin
        fail($sformatf("%s: datagram %0d has %0d words", name, i, total));
        continue;
      end
      if (datagrams[i].announced != total)
        fail($sformatf("%s: datagram %0d announced %0d words, carried %0d", name, i, datagrams[i].announced, total));
      if (total > 5 + 363) fail($sformatf("%s: datagram %0d has %0d event words", name, i, total - 5));
      header0 = datagrams[i].words[0];
      flags   = header0[15:8];
      if (header0[31:24] != 8'hE1) fail($sformatf("%s: datagram %0d type %02h", name, i, header0[31:24]));
      if (header0[23:16] != 8'(i)) fail($sformatf("%s: datagram %0d carries fragment index %0d", name, i, header0[23:16]));
      if (header0[7:0] != 0) fail($sformatf("%s: datagram %0d word 0 low byte %02h", name, i, header0[7:0]));
      if (flags != ((i == datagrams.size() - 1) ? flags_last : flags_every))
        fail($sformatf("%s: datagram %0d of %0d flags %02h, expected %02h", name, i, datagrams.size(), flags,
                       (i == datagrams.size() - 1) ? flags_last : flags_every));
      if (datagrams[i].words[1] != request.event_number)
        fail($sformatf("%s: datagram %0d event number %08h", name, i, datagrams[i].words[1]));
      if (datagrams[i].words[2] != request.start)
        fail($sformatf("%s: datagram %0d window start %08h", name, i, datagrams[i].words[2]));
      if (datagrams[i].words[3] != {request.length, 16'h0})
        fail($sformatf("%s: datagram %0d word 3 %08h", name, i, datagrams[i].words[3]));
      if (datagrams[i].words[4] != {6'd0, mask})
        fail($sformatf("%s: datagram %0d mask %08h, expected %08h", name, i, datagrams[i].words[4], {6'd0, mask}));
      for (int w = 5; w < total; w++) words.push_back(datagrams[i].words[w]);
    end
  endtask

  // Reads stay inside the window's slots and below the last end address
  task automatic check_read_range(input string name, input slot_t first, input slot_t last, input expected_t expected);
    foreach (slots_read[i])
      if (slot_before(slots_read[i], first) || slot_before(last, slots_read[i]))
        fail($sformatf("%s: slot entry %06h read outside %06h..%06h", name, slots_read[i], first, last));
    foreach (sram_addresses[i])
      if (!expected.legal.exists(sram_addresses[i])) begin
        fail($sformatf("%s: SRAM read of %06h outside the window's slots (end address %06h)", name,
                       sram_addresses[i], entry_of[int'(last + 1)]));
        break;
      end
  endtask

  // One data request, checked against the store image
  task automatic run_data(input string name, input logic [31:0] start, input int length);
    request_t    request;
    slot_t       first, last;
    expected_t   expected;
    logic [31:0] words [$];
    logic [7:0]  flags;
    bit          finished;
    int          datagram_count;

    cases++;
    request = make_request(32'h1000 + cases, start, length);
    first   = slot_of(start);
    last    = slot_of(start + length - 1);
    expected = expect_window(request, first, last);
    if (break_one && cases == 1) expected.words[0] ^= 32'h1;

    clear_observations();
    send_request(request, ANSWER_DATA, first, last);
    wait_answer(name, 1, finished);
    if (!finished) return;

    flags = {1'b0, 1'b0, 1'b0, 1'b0, expected.mask != 0, expected.ecc, expected.gap, 1'b0};
    check_headers(name, request, flags, flags | 8'h80, expected.mask, words);

    datagram_count = expected.words.size() == 0 ? 1 : (expected.words.size() + 362) / 363;
    if (datagrams.size() != datagram_count)
      fail($sformatf("%s: %0d datagrams for %0d hits, expected %0d", name, datagrams.size(),
                     expected.words.size(), datagram_count));
    if (words.size() != expected.words.size())
      fail($sformatf("%s: %0d event words, expected %0d", name, words.size(), expected.words.size()));
    begin
      int wrong, first_wrong;
      wrong = 0;
      first_wrong = -1;
      foreach (words[i])
        if (i < expected.words.size() && words[i] != expected.words[i]) begin
          if (first_wrong < 0) first_wrong = i;
          wrong++;
        end
      if (wrong > 0)
        fail($sformatf("%s: %0d event words differ, the first is word %0d, %08h against %08h", name, wrong,
                       first_wrong, words[first_wrong], expected.words[first_wrong]));
    end

    // Done report
    check_done_once(name, first, last);
    if (reads_after_done != 0) fail($sformatf("%s: %0d SRAM reads after done", name, reads_after_done));

    check_read_range(name, first, last, expected);
    if (sram_read_count > expected.words.size() + SEARCH_PROBES + 2)
      fail($sformatf("%s: %0d SRAM reads for %0d hits", name, sram_read_count, expected.words.size()));
    if (sram_outstanding_max > 12)
      fail($sformatf("%s: %0d SRAM reads outstanding", name, sram_outstanding_max));
    $display("case %-22s hits %5d  datagrams %2d  SRAM reads %5d (hits + %0d)  slot reads %0d", name,
             expected.words.size(), datagrams.size(), sram_read_count, sram_read_count - expected.words.size(),
             slots_read.size());
  endtask

  // A header-only answer for a non-data status
  task automatic run_status(input string name, input answer_t status, input logic [7:0] flag);
    request_t    request;
    logic [31:0] words [$];
    bit          finished;
    cases++;
    request = make_request(32'h2000 + cases, 32'h0123_4500, 100);
    clear_observations();
    send_request(request, status, slot_of(request.start), slot_of(request.start));
    wait_answer(name, 0, finished);
    if (!finished) return;
    if (datagrams.size() != 1) fail($sformatf("%s: %0d datagrams", name, datagrams.size()));
    check_headers(name, request, 8'h80 | flag, 8'h80 | flag, '0, words);
    if (words.size() != 0) fail($sformatf("%s: %0d event words", name, words.size()));
    if (done_count != 0) fail($sformatf("%s: done reported for a non-data answer", name));
    if (sram_read_count != 0) fail($sformatf("%s: %0d SRAM reads", name, sram_read_count));
    $display("case %-22s header-only, flags %02h", name, datagrams.size() > 0 ? datagrams[0].words[0][15:8] : 8'h0);
  endtask

  // Once the abort has registered and the replies in flight are back, an
  // aborted request waits for nothing but the header writes of its datagram,
  // and never for the host.
  localparam int ABORT_DONE_CYCLES = 24;

  // Done reported once, for the request's slots
  task automatic check_done_once(input string name, input slot_t first, input slot_t last);
    if (done_count != 1) fail($sformatf("%s: %0d done reports", name, done_count));
    else if (seen_done_first != first || seen_done_last != last)
      fail($sformatf("%s: done for slots %06h..%06h, expected %06h..%06h", name, seen_done_first,
                     seen_done_last, first, last));
  endtask

  // Aborted answer, a strict prefix of the window's hits with the aborted flag on its last datagram
  task automatic check_aborted_prefix(input string name, input request_t request, input expected_t expected,
                                      output logic [31:0] words [$]);
    logic [7:0] flags;
    flags = {4'b0000, expected.mask != 0, expected.ecc, expected.gap, 1'b0};
    check_headers(name, request, flags, flags | 8'h90, expected.mask, words);
    if (words.size() >= expected.words.size())
      fail($sformatf("%s: abort returned every one of the %0d hits", name, words.size()));
    foreach (words[i])
      if (words[i] != expected.words[i]) begin
        fail($sformatf("%s: event word %0d is %08h, expected %08h (not a prefix)", name, i, words[i], expected.words[i]));
        break;
      end
  endtask

  task automatic check_abort_done(input string name, input longint abort_at);
    longint settled;
    settled = reply_before_done > abort_at + 1 ? reply_before_done : abort_at + 1;
    if (seen_done_cycle - settled > ABORT_DONE_CYCLES)
      fail($sformatf("%s: done %0d cycles after the abort, %0d after it registered and the replies then in flight were back, allowed %0d",
                     name, seen_done_cycle - abort_at, seen_done_cycle - settled, ABORT_DONE_CYCLES));
  endtask

  task automatic check_reads_after_abort(input string name);
    watch_reads = 0;
    if (reads_after_abort != 0)
      fail($sformatf("%s: %0d reads started after the abort, the first a %s", name, reads_after_abort,
                     first_read_after_abort));
  endtask

  // Abort in mid-read, optionally with the host stalled the whole time
  task automatic run_abort(input string name, input logic [31:0] start, input int length,
                           input int delay, input bit stalled);
    request_t    request;
    slot_t       first, last;
    expected_t   expected;
    logic [31:0] words [$];
    bit          finished;
    longint      abort_cycle, done_delay;

    cases++;
    request  = make_request(32'h3000 + cases, start, length);
    first    = slot_of(start);
    last     = slot_of(start + length - 1);
    expected = expect_window(request, first, last);
    clear_observations();
    stall_host = stalled;
    send_request(request, ANSWER_DATA, first, last);
    repeat (delay) @(posedge clk);
    @(negedge clk);
    abort = 1;
    abort_cycle = cycle;
    while (done_count == 0 && cycle < abort_cycle + 2000) @(posedge clk);
    done_delay = cycle - abort_cycle;
    if (done_count == 0) fail($sformatf("%s: no done within 2000 cycles of abort (host stalled %0d)", name, stalled));
    else if (done_delay > 600) fail($sformatf("%s: done %0d cycles after abort", name, done_delay));
    @(negedge clk);
    abort = 0;
    stall_host = 0;
    wait_answer(name, 1, finished);
    if (!finished) return;

    check_aborted_prefix(name, request, expected, words);
    check_done_once(name, first, last);
    if (reads_after_done != 0) fail($sformatf("%s: %0d SRAM reads after done", name, reads_after_done));
    check_read_range(name, first, last, expected);
    $display("case %-22s aborted after %0d of %0d hits in %0d datagrams, done %0d cycles after abort", name,
             words.size(), expected.words.size(), datagrams.size(), done_delay);
  endtask

  // Abort while the extractor reads, with a link read and SRAM reads in flight
  // and the host taking words. The link reply is held back for longer than the
  // host needs to drain a full fragment buffer, so an extractor that closes
  // without it still has it in flight when it takes the next request.
  localparam int LATE_LINK_CYCLES = 4000;

  task automatic run_abort_in_flight(input string name, input logic [31:0] start, input int length);
    request_t    request;
    slot_t       first, last;
    expected_t   expected;
    logic [31:0] words [$];
    bit          found, finished;
    longint      limit, abort_cycle;
    int          sram_in_flight;

    cases++;
    request  = make_request(32'h5000 + cases, start, length);
    first    = slot_of(start);
    last     = slot_of(start + length - 1);
    expected = expect_window(request, first, last);
    clear_observations();
    stall_host = 0;
    send_request(request, ANSWER_DATA, first, last);

    // A link read and SRAM reads in flight together, some way into the event
    repeat (300) @(posedge clk);
    limit = cycle + 20000;
    found = 0;
    while (!found && done_count == 0 && cycle < limit) begin
      @(posedge clk);
      #1;
      found = next_reads.size() == 1 && sram_outstanding >= 2;
    end
    if (!found) fail($sformatf("%s: no link read in flight alongside SRAM reads before done", name));

    // Reads taken at the last edge are queued by now, and replies go out only
    // at the negedge, so the link reply can still be held back here
    sram_in_flight = sram_outstanding;
    if (found) next_reads[0].due = cycle + LATE_LINK_CYCLES;
    abort = 1;
    abort_cycle = cycle;
    watch_after_abort(abort_cycle);
    limit = cycle + LATE_LINK_CYCLES + 2000;
    while (done_count == 0 && cycle < limit) @(posedge clk);
    @(negedge clk);
    abort = 0;
    if (done_count == 0) begin
      fail($sformatf("%s: no done within %0d cycles of abort", name, LATE_LINK_CYCLES + 2000));
      check_reads_after_abort(name);
      return;
    end
    check_abort_done(name, abort_cycle);
    wait_answer(name, 1, finished);
    check_reads_after_abort(name);
    if (!finished) return;

    check_aborted_prefix(name, request, expected, words);
    check_done_once(name, first, last);
    if (reads_after_done != 0) fail($sformatf("%s: %0d SRAM reads after done", name, reads_after_done));
    check_read_range(name, first, last, expected);
    $display("case %-22s aborted after %0d of %0d hits with %0d SRAM reads and a link read in flight, done %0d cycles after abort",
             name, words.size(), expected.words.size(), sram_in_flight, seen_done_cycle - abort_cycle);
  endtask

  // Abort of a two-slot request timed so that the extractor registers it at
  // the edge that takes the reply to its first slot-entry read. The abort is
  // raised at the negedge on which the page table sends that reply, so both
  // are sampled at the same edge. The extractor must then close without
  // asking for the second slot's entry.
  task automatic run_abort_at_slot_reply(input string name, input logic [31:0] start, input int length);
    request_t    request;
    slot_t       first, last;
    expected_t   expected;
    logic [31:0] words [$];
    logic [7:0]  flags;
    bit          finished;
    longint      limit, abort_cycle, reply_due;

    cases++;
    request  = make_request(32'h6000 + cases, start, length);
    first    = slot_of(start);
    last     = slot_of(start + length - 1);
    expected = expect_window(request, first, last);
    clear_observations();
    stall_host = 0;
    send_request(request, ANSWER_DATA, first, last);

    // First slot read taken, then its reply's negedge
    limit = cycle + 2000;
    while (slot_reads.size() == 0 && cycle < limit) @(negedge clk);
    if (slot_reads.size() == 0 || slots_read.size() != 1) begin
      fail($sformatf("%s: first slot read not taken alone within 2000 cycles", name));
      return;
    end
    reply_due = slot_reads[0].due;
    while (cycle < reply_due) @(negedge clk);
    if (cycle != reply_due)
      fail($sformatf("%s: abort raised %0d cycles after the slot reply", name, cycle - reply_due));
    abort = 1;
    abort_cycle = cycle;
    watch_after_abort(abort_cycle);
    while (done_count == 0 && cycle < abort_cycle + 2000) @(posedge clk);
    @(negedge clk);
    abort = 0;
    if (done_count == 0) begin
      fail($sformatf("%s: no done within 2000 cycles of abort", name));
      check_reads_after_abort(name);
      return;
    end
    check_abort_done(name, abort_cycle);
    wait_answer(name, 1, finished);
    check_reads_after_abort(name);
    if (!finished) return;

    flags = {4'b0000, expected.mask != 0, expected.ecc, expected.gap, 1'b0};
    check_headers(name, request, flags, flags | 8'h90, expected.mask, words);
    if (words.size() != 0) fail($sformatf("%s: %0d event words after an abort before any SRAM read", name,
                                          words.size()));
    check_done_once(name, first, last);
    check_read_range(name, first, last, expected);
    $display("case %-22s aborted at the first slot reply, %0d slot reads, done %0d cycles after abort", name,
             slots_read.size(), seen_done_cycle - abort_cycle);
  endtask

  // Abort of a request that waits for buffer room with its read start in the
  // last page of its first slot's list, then one more data request. A full
  // fragment buffer holds the request back before its first read, so the
  // abort finds it there. The first slot has no hit in the window, so no hit
  // is carried in, and the read must start by asking for that page's next
  // link.
  task automatic run_abort_waiting(input string name, input slot_t slot);
    request_t    fill, aborted;
    expected_t   fill_expected, aborted_expected;
    datagram_t   answers [$];
    logic [31:0] words [$];
    longint      quiet_since, abort_cycle, done_cycle, release_cycle;
    int          reads_at_done;

    cases++;
    ready_percent = 75;
    fill    = make_request(32'h4000 + cases, slot_start(slot + 1), 256);
    aborted = make_request(32'h4100 + cases, slot_start(slot) + 200, 256);
    fill_expected    = expect_window(fill, slot + 1, slot + 1);
    aborted_expected = expect_window(aborted, slot, slot + 1);
    clear_observations();

    // Fill the buffer with a finished event while the host takes nothing
    stall_host = 1;
    send_request(fill, ANSWER_DATA, slot + 1, slot + 1);
    begin
      longint limit;
      limit = cycle + 20000;
      while (!(done_count == 1 && sram_outstanding == 0) && cycle < limit) @(posedge clk);
    end
    if (done_count != 1) begin
      fail($sformatf("%s: no done for the filling event within 20000 cycles", name));
      stall_host = 0;
      return;
    end

    // The next request reads its slots, walks and probes, then goes quiet
    send_request(aborted, ANSWER_DATA, slot, slot + 1);
    quiet_since = cycle;
    begin
      longint limit;
      int     reads;
      limit = cycle + 20000;
      reads = sram_read_count + slots_read.size();
      while (cycle < limit && cycle < quiet_since + 200) begin
        @(posedge clk);
        if (sram_read_count + slots_read.size() != reads || sram_outstanding != 0 || next_reads.size() != 0
            || next_rd_valid) begin
          reads = sram_read_count + slots_read.size();
          quiet_since = cycle;
        end
      end
      if (cycle < quiet_since + 200) fail($sformatf("%s: the extractor never went quiet", name));
    end
    if (datagrams.size() != 0) fail($sformatf("%s: %0d datagrams left while the host was stalled", name,
                                              datagrams.size()));

    // Abort while it waits. Done must come while the host is still held, and
    // the host is given back 300 cycles after the abort. A link read that goes
    // out during the abort is answered only after the aborted answer has left,
    // so that an extractor which closes without its reply is caught when it
    // takes the next request.
    if (done_count != 1) fail($sformatf("%s: %0d done reports before the abort", name, done_count));
    @(negedge clk);
    late_link_in_abort = 1;
    abort = 1;
    abort_cycle = cycle;
    watch_after_abort(abort_cycle);
    repeat (300) @(posedge clk);
    stall_host = 0;
    release_cycle = cycle;
    while (done_count < 2 && cycle < abort_cycle + 20000) @(posedge clk);
    reads_at_done = sram_read_count;
    @(negedge clk);
    abort = 0;
    late_link_in_abort = 0;
    if (done_count < 2) begin
      fail($sformatf("%s: no done within 20000 cycles of abort (%0d datagrams)", name, datagrams.size()));
      check_reads_after_abort(name);
      return;
    end
    done_cycle = seen_done_cycle;
    check_abort_done(name, abort_cycle);
    if (done_cycle > release_cycle)
      fail($sformatf("%s: done %0d cycles after the abort, %0d after the host resumed", name,
                     done_cycle - abort_cycle, done_cycle - release_cycle));
    if (seen_done_first != slot || seen_done_last != slot + 1)
      fail($sformatf("%s: done for slots %06h..%06h, expected %06h..%06h", name, seen_done_first,
                     seen_done_last, slot, slot + 1));

    // Both answers leave
    begin
      longint limit;
      bit     finished;
      limit = cycle + 20000;
      finished = 0;
      while (!finished && cycle < limit) begin
        @(posedge clk);
        foreach (datagrams[i])
          if (datagrams[i].words.size() > 1 && datagrams[i].words[1] == aborted.event_number
              && datagrams[i].words[0][15])
            finished = 1;
      end
      repeat (40) @(posedge clk);
      if (!finished) begin
        fail($sformatf("%s: no last datagram of the aborted event within 20000 cycles (%0d datagrams)", name,
                       datagrams.size()));
        check_reads_after_abort(name);
        return;
      end
    end
    if (sram_read_count != reads_at_done)
      fail($sformatf("%s: %0d SRAM reads after done", name, sram_read_count - reads_at_done));
    if (done_count != 2) fail($sformatf("%s: %0d done reports for the filling and the aborted request", name,
                                        done_count));
    check_reads_after_abort(name);
    check_read_range(name, slot, slot + 1, aborted_expected);

    // Filling event, whole
    answers = datagrams;
    datagrams = {};
    foreach (answers[i]) if (answers[i].words[1] == fill.event_number) datagrams.push_back(answers[i]);
    check_headers({name, " filling"}, fill, 8'h00, 8'h80, '0, words);
    if (datagrams.size() != (fill_expected.words.size() + 362) / 363)
      fail($sformatf("%s: filling event in %0d datagrams", name, datagrams.size()));
    if (words != fill_expected.words)
      fail($sformatf("%s: filling event has %0d words, differing from the %0d expected", name, words.size(),
                     fill_expected.words.size()));

    // Aborted event, a prefix with the aborted flag on its last datagram
    datagrams = {};
    foreach (answers[i]) if (answers[i].words[1] == aborted.event_number) datagrams.push_back(answers[i]);
    check_aborted_prefix({name, " aborted"}, aborted, aborted_expected, words);
    if (answers.size() != datagrams.size() + (fill_expected.words.size() + 362) / 363)
      fail($sformatf("%s: %0d datagrams of other events", name, answers.size()));
    $display("case %-22s aborted after %0d of %0d hits, done %0d cycles after abort, host held for %0d", name,
             words.size(), aborted_expected.words.size(), done_cycle - abort_cycle, release_cycle - abort_cycle);
  endtask

  // Store layout
  localparam slot_t BASE = 24'h1234D;   // BASE+2 ends a run of 16 slots
  localparam slot_t WAIT_SLOT = 24'h0ABC10;
  int write_address;

  function automatic logic [31:0] slot_start(input slot_t slot);
    return {slot, 8'h00};
  endfunction

  initial begin
    bit finished;
    if ($test$plusargs("break")) break_one = 1;
    if ($test$plusargs("verbose")) verbose = 1;

    for (int p = 0; p < PAGES; p++) next_page[p] = 13'((p * 37 + 11) % PAGES);

    // Main run of slots, starting in mid-page
    write_address = {13'd100, 8'd200};
    write_slot(BASE,     write_address, 300,  0, 255, 1);
    write_slot(BASE + 1, write_address, 2000, 3, 237, 6);
    write_slot(BASE + 2, write_address, 0,    0, 0, 1);
    write_slot(BASE + 3, write_address, 60,   40, 255, 1);
    write_slot(BASE + 4, write_address, 20,   0, 255, 1);
    write_slot(BASE + 5, write_address, 100,  0, 150, 1);
    mask_of[int'(BASE)]     = 26'h0000008;
    mask_of[int'(BASE + 3)] = 26'h0000080;
    gap_of[int'(BASE + 2)]  = 1;

    // BASE+5 is the newest slot. The words after its end address hold
    // plausible hits of its own later ticks, as a page reused or a write
    // still queued would.
    begin
      int address;
      address = write_address;
      for (int i = 0; i < 400; i++) begin
        memory[address] = random_word({BASE + 24'd5, 8'(151 + i / 4)});
        address = step(address);
      end
    end

    // Slots across the wrap of board time, the last one with a table error
    write_address = {13'd5000, 8'd17};
    write_slot(24'hFFFFFE, write_address, 50,  0, 255, 1);
    write_slot(24'hFFFFFF, write_address, 200, 0, 255, 1);
    write_slot(24'h000000, write_address, 150, 0, 255, 1);
    write_slot(24'h000001, write_address, 80,  0, 255, 1);
    error_of[1] = 1;
    mask_of[int'(24'hFFFFFF)] = 26'h2000001;

    // Two slots for the abort while waiting for room. The first spans four
    // pages and has no hit from tick 200 on.
    write_address = {13'd6000, 8'd100};
    write_slot(WAIT_SLOT,     write_address, 700,  0, 199, 1);
    write_slot(WAIT_SLOT + 1, write_address, 1300, 0, 255, 1);

    repeat (10) @(posedge clk);
    @(negedge clk);
    rst = 0;
    repeat (10) @(posedge clk);

    run_data("inside_one_slot",     slot_start(BASE) + 40, 100);
    run_data("across_boundary",     slot_start(BASE) + 200, 200);
    run_data("ends_on_boundary",    slot_start(BASE + 3) + 100, 156);
    run_data("newest_to_its_end",   slot_start(BASE + 5) + 10, 246);
    run_data("newest_past_last_hit", slot_start(BASE + 5) + 100, 100);
    run_data("empty_window",        slot_start(BASE + 3) + 10, 30);
    run_data("empty_slot_gap",      slot_start(BASE + 2), 256);
    run_data("equal_times",         slot_start(BASE + 1) + 3 + 6 * 17, 1);
    run_data("equal_times_offset",  slot_start(BASE + 1) + 4, 6);
    run_data("first_tick_of_slot",  slot_start(BASE + 1) + 0, 4);
    run_data("whole_page_chain",    slot_start(BASE + 1), 256);
    run_data("across_slot_run_16",  slot_start(BASE + 2) + 100, 256);
    run_data("across_time_wrap",    32'hFFFF_FF80, 256);
    run_data("wrap_short",          32'hFFFF_FEFA, 10);
    run_data("ecc_error_slot",      slot_start(24'h000001) + 10, 100);
    run_data("length_one_last_tick",    slot_start(BASE + 4) + 255, 1);

    // The host stalls past the fragment buffer, then drains
    stall_host = 1;
    fork
      begin repeat (6000) @(posedge clk); stall_host = 0; end
    join_none
    run_data("stalled_host",        slot_start(BASE + 1) + 10, 246);
    stall_host = 0;

    run_status("answer_expired", ANSWER_EXPIRED, 8'h40);
    run_status("answer_invalid", ANSWER_INVALID, 8'h20);
    run_status("answer_aborted", ANSWER_ABORTED, 8'h10);

    run_abort("abort_host_stalled", slot_start(BASE + 1), 256, 1500, 1);
    run_abort("abort_while_reading", slot_start(BASE + 1), 256, 400, 0);
    run_abort_in_flight("abort_link_in_flight", slot_start(BASE) + 200, 256);
    run_data("after_abort",         slot_start(BASE) + 40, 100);
    run_abort_at_slot_reply("abort_at_slot_reply", slot_start(BASE) + 200, 200);

    // Same requests again with the host always ready
    ready_percent = 100;
    run_data("across_boundary_fast", slot_start(BASE) + 200, 200);
    run_data("whole_chain_fast",     slot_start(BASE + 1), 256);

    // Last, because an extractor that hangs here serves nothing after it
    run_abort_waiting("abort_waiting_for_room", WAIT_SLOT);
    run_data("after_abort_waiting",  slot_start(WAIT_SLOT) + 180, 200);

    if (errors == 0) $display("PASS tb_extract_spec: %0d cases", cases);
    else $display("FAIL tb_extract_spec: %0d errors in %0d cases", errors, cases);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_extract_spec: time-out");
    $finish;
  end

endmodule
