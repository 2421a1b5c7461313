// Request queue against a behavioural page table and four extractors
`timescale 1ns / 1ps

module tb_request_queue_spec;
  import daq_pkg::*;

  int errors = 0;
  int checks = 0;
  bit break_one = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) $display("FAIL tb_request_queue_spec: %s", text);
    if (break_one) $fatal(1, "FAIL tb_request_queue_spec: stopped at the first error");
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
  logic        flush = 0;
  tick_t       board_time = 32'h2000_0000;
  logic [31:0] expiry = DEF_EXPIRY;
  logic [15:0] tolerance = DEF_TOLERANCE;
  logic [11:0] busy_level = DEF_BUSY_QUEUE;
  logic        accept = 1;

  logic        in_valid = 0, in_ready, in_dropped = 0;
  request_t    in_request = '0;

  logic        adm_valid, adm_ready = 0;
  request_t    adm_request;
  logic        adm_done = 0;
  answer_t     adm_status = ANSWER_DATA;
  slot_t       adm_first = '0, adm_last = '0;

  logic        rel_valid, rel_ready = 0;
  slot_t       rel_first, rel_last;

  logic        readable_valid = 1;
  slot_t       readable_slot = '0, reclaim_slot = '0;
  logic        pool_busy = 0, pool_critical = 0;

  logic [3:0]  disp_valid, disp_ready = '0;
  request_t    disp_request;
  answer_t     disp_status;
  slot_t       disp_first, disp_last;
  logic [3:0]  done_valid = '0;
  slot_t [3:0] done_first = '0, done_last = '0;
  logic [3:0]  abort;

  logic [11:0] level;
  logic        busy;
  logic [31:0] requests_received, requests_admitted, requests_expired, requests_invalid, requests_dropped;
  logic [31:0] early_expiries;
  logic        clear_counters = 1'b0;
  reg_types_pkg::status_link_t status_in = '0, status_out;

  request_queue dut (.*);

  // Status chain port: a read of each word in turn, one a cycle, whose answer must
  // equal the unit's own output in the cycle the slice takes it
  localparam int STATUS_WORDS = 7;
  localparam logic [15:0] STATUS_ADDRESSES [STATUS_WORDS] = '{16'h210, 16'h228, 16'h22C, 16'h230, 16'h234, 16'h238, 16'h278};
  int          status_index = 0, status_reads = 0, status_mismatches = 0;
  logic        status_pending = 0;
  logic [31:0] status_wanted;

  function automatic logic [31:0] status_output(input logic [15:0] address);
    case (address)
      reg_types_pkg::ADDR_QUEUE_LEVEL:        return 32'(level);
      reg_types_pkg::ADDR_REQUESTS_RECEIVED:  return requests_received;
      reg_types_pkg::ADDR_REQUESTS_ADMITTED:  return requests_admitted;
      reg_types_pkg::ADDR_REQUESTS_EXPIRED:   return requests_expired;
      reg_types_pkg::ADDR_REQUESTS_INVALID:   return requests_invalid;
      reg_types_pkg::ADDR_REQUESTS_DROPPED:   return requests_dropped;
      reg_types_pkg::ADDR_EARLY_EXPIRIES:     return early_expiries;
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

  bit time_running = 1;
  always @(posedge clk) if (time_running && cycle[0]) board_time <= board_time + 1;

  // Steps board time between clock edges, clear of the running counter
  task automatic step_time(input int ticks);
    @(negedge clk);
    time_running = 0;
    board_time = board_time + 32'(ticks);
  endtask

  function automatic slot_t slot_of(input tick_t ticks);
    return ticks[31:8];
  endfunction

  // Behavioural page table: admission answers and the pins they hold
  typedef struct { longint due; answer_t status; slot_t first; slot_t last; logic [31:0] event_number; } answer_item_t;
  answer_item_t answers [$];
  answer_t      answer_of [int];
  slot_t        first_of [int], last_of [int];
  int           pins_held [int];       // per event number, 1 while pinned
  int           admitted_model = 0, expired_model = 0, invalid_model = 0;
  int           release_faults = 0;

  function automatic answer_t judge(input request_t request);
    tick_t window_end;
    window_end = request.start + 32'(request.length);
    if (request.length == 0 || request.length > 256 || time_before(board_time + 32'(tolerance), window_end))
      return ANSWER_INVALID;
    if (!slot_before(reclaim_slot, slot_of(request.start))) return ANSWER_EXPIRED;
    return ANSWER_DATA;
  endfunction

  always @(posedge clk) begin
    if (!rst && adm_valid && adm_ready) begin
      answer_item_t item;
      item.due          = cycle + 3;
      item.status       = judge(adm_request);
      item.first        = slot_of(adm_request.start);
      item.last         = slot_of(adm_request.start + 32'(adm_request.length) - 1);
      item.event_number = adm_request.event_number;
      answers.push_back(item);
      answer_of[int'(item.event_number)] = item.status;
      first_of[int'(item.event_number)]  = item.first;
      last_of[int'(item.event_number)]   = item.last;
      if (item.status == ANSWER_DATA) pins_held[int'(item.event_number)] = 1;
    end
  end

  always @(negedge clk) begin
    adm_done = 0;
    if (answers.size() > 0 && answers[0].due <= cycle) begin
      answer_item_t item;
      item = answers.pop_front();
      adm_done   = 1;
      adm_status = item.status;
      adm_first  = item.first;
      adm_last   = item.last;
    end
    adm_ready = ($urandom % 100) < 80;
    rel_ready = ($urandom % 100) < 80;
  end

  // Releases must each match a pin that is held and not inside an extractor
  int releases = 0;
  bit in_extractor [int];

  always @(posedge clk) begin
    if (!rst && rel_valid && rel_ready) begin
      bit matched;
      matched = 0;
      releases++;
      foreach (pins_held[event_number])
        if (!matched && pins_held[event_number] == 1 && first_of[event_number] == rel_first
            && last_of[event_number] == rel_last && !in_extractor.exists(event_number)) begin
          pins_held[event_number] = 0;
          matched = 1;
        end
      if (!matched) begin
        release_faults++;
        fail($sformatf("release of %06h..%06h matches no pin that may be released", rel_first, rel_last));
      end
    end
  end

  // Extractors
  typedef struct { int extractor; logic [31:0] event_number; answer_t status; slot_t first; slot_t last; longint at; } dispatch_t;
  dispatch_t dispatches [$];
  bit        extractor_busy [4];
  logic [31:0] extractor_event [4];
  longint    extractor_done_at [4];
  bit        hold_extractors = 0;
  bit        aborted_seen [4];
  int        aborts = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int e = 0; e < 4; e++) begin
        if (disp_valid[e] && disp_ready[e]) begin
          dispatch_t record;
          record.extractor    = e;
          record.event_number = disp_request.event_number;
          record.status       = disp_status;
          record.first        = disp_first;
          record.last         = disp_last;
          record.at           = cycle;
          dispatches.push_back(record);
          if (disp_status == ANSWER_DATA) begin
            in_extractor[int'(disp_request.event_number)] = 1;
            extractor_busy[e]    = 1;
            extractor_event[e]   = disp_request.event_number;
            extractor_done_at[e] = cycle + 20 + $urandom % 100;
            aborted_seen[e]      = 0;
            if (!readable_valid || slot_before(readable_slot, disp_last))
              fail($sformatf("event %0h dispatched with last slot %06h beyond readable %06h", disp_request.event_number,
                             disp_last, readable_slot));
          end
        end
        if (abort[e] && extractor_busy[e] && !aborted_seen[e]) begin
          aborted_seen[e] = 1;
          aborts++;
          extractor_done_at[e] = cycle + 5;
        end
      end
    end
  end

  always @(negedge clk) begin
    done_valid = '0;
    for (int e = 0; e < 4; e++) begin
      if (extractor_busy[e] && cycle >= extractor_done_at[e] && (!hold_extractors || aborted_seen[e])) begin
        done_valid[e] = 1;
        done_first[e] = first_of[int'(extractor_event[e])];
        done_last[e]  = last_of[int'(extractor_event[e])];
        in_extractor.delete(int'(extractor_event[e]));
        extractor_busy[e] = 0;
      end
      disp_ready[e] = !extractor_busy[e] && !done_valid[e];
    end
  end

  // Request source
  logic [31:0] next_event = 32'h100;
  logic [31:0] taken_events [$];

  always @(posedge clk) if (!rst && in_valid && in_ready) taken_events.push_back(in_request.event_number);

  task automatic send(input tick_t start, input int length, output logic [31:0] event_number);
    longint limit;
    event_number = next_event;
    next_event++;
    @(negedge clk);
    in_valid = 1;
    in_request.event_number = event_number;
    in_request.start  = start;
    in_request.length = 16'(length);
    limit = cycle + 2000;
    do @(posedge clk); while (!in_ready && cycle < limit);
    if (!in_ready) fail($sformatf("request %0h not taken in 2000 cycles", event_number));
    @(negedge clk);
    in_valid = 0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int dispatched(input logic [31:0] event_number);
    int count;
    count = 0;
    foreach (dispatches[i]) if (dispatches[i].event_number == event_number) count++;
    return count;
  endfunction

  function automatic answer_t dispatched_status(input logic [31:0] event_number);
    foreach (dispatches[i]) if (dispatches[i].event_number == event_number) return dispatches[i].status;
    return ANSWER_DATA;
  endfunction

  // Busy follows its conditions within 8 cycles
  task automatic expect_busy(input string name, input bit wanted);
    longint limit;
    limit = cycle + 8;
    while (busy != wanted && cycle < limit) @(posedge clk);
    expect_equal({name, ": busy"}, busy, wanted);
  endtask

  // Dispatch order, status and slots against the arrivals
  task automatic check_order(input string name);
    int index;
    index = 0;
    foreach (dispatches[i]) begin
      logic [31:0] event_number;
      event_number = dispatches[i].event_number;
      while (index < taken_events.size() && taken_events[index] != event_number) index++;
      if (index >= taken_events.size()) begin
        fail($sformatf("%s: event %0h dispatched out of arrival order or never taken", name, event_number));
        return;
      end
      index++;
    end
  endtask

  initial begin
    logic [31:0] event_number, head, second, third, first_expired;
    logic [31:0] events [$];
    int          received_before, expired_before, invalid_before, admitted_before, dropped_before;
    slot_t       now_slot;

    if ($test$plusargs("break")) break_one = 1;
    readable_slot = slot_of(board_time) + 10;
    reclaim_slot  = slot_of(board_time) - 100;

    wait_cycles(10);
    @(negedge clk);
    rst = 0;
    wait_cycles(50);
    expect_busy("after reset", 0);

    // Mixed answers, dispatched in arrival order with their answers
    for (int i = 0; i < 40; i++) begin
      case (i % 5)
        0, 1: send(board_time - 2000 + 32'(i * 10), 50, event_number);
        2:    send(board_time - 500, 0, event_number);
        3:    send(32'(slot_of(board_time) - 150) << 8, 100, event_number);
        4:    send(board_time + 1000, 20, event_number);
      endcase
      events.push_back(event_number);
    end
    wait_cycles(3000);
    foreach (events[i]) begin
      expect_equal($sformatf("event %0h dispatched", events[i]), dispatched(events[i]), 1);
      if (dispatched(events[i]) == 1)
        expect_equal($sformatf("event %0h status", events[i]), dispatched_status(events[i]),
                     break_one && i == 0 ? ANSWER_INVALID : answer_of[int'(events[i])]);
    end
    check_order("mixed answers");
    foreach (dispatches[i])
      if (dispatches[i].status == ANSWER_DATA) begin
        expect_equal("dispatched first slot", dispatches[i].first, first_of[int'(dispatches[i].event_number)]);
        expect_equal("dispatched last slot", dispatches[i].last, last_of[int'(dispatches[i].event_number)]);
      end
    expect_equal("requests_received", requests_received, 40);
    expect_equal("requests_admitted", requests_admitted, 16);
    expect_equal("requests_invalid", requests_invalid, 16);
    expect_equal("requests_expired", requests_expired, 8);
    expect_equal("level when idle", level, 0);
    foreach (events[i])
      if (answer_of[int'(events[i])] == ANSWER_DATA) expect_equal($sformatf("pin of event %0h released", events[i]),
                                                                 pins_held[int'(events[i])], 0);

    // A data request waits for readability, and the requests behind it wait too
    now_slot = slot_of(board_time);
    readable_slot = now_slot - 10;
    send(board_time - 1000, 256, head);
    send(board_time - 500, 0, second);
    send(board_time - 3000, 10, third);
    wait_cycles(400);
    expect_equal("waiting head dispatched", dispatched(head), 0);
    expect_equal("invalid request behind the waiting head dispatched", dispatched(second), 0);
    expect_equal("readable request behind the waiting head dispatched", dispatched(third), 0);
    readable_valid = 0;
    readable_slot = slot_of(board_time - 1000 + 255);
    wait_cycles(200);
    expect_equal("head dispatched while readable_valid is low", dispatched(head), 0);
    readable_valid = 1;
    wait_cycles(400);
    expect_equal("head once readable", dispatched(head), 1);
    expect_equal("invalid request behind it", dispatched(second), 1);
    expect_equal("data request behind it", dispatched(third), 1);
    check_order("readability wait");

    // A non-data answer leaves at once while nothing is readable
    readable_slot = slot_of(board_time) - 20;
    send(board_time - 500, 300, event_number);
    wait_cycles(300);
    expect_equal("invalid request at the head dispatched", dispatched(event_number), 1);
    send(32'(reclaim_slot - 2) << 8, 10, event_number);
    wait_cycles(300);
    expect_equal("expired request at the head dispatched", dispatched(event_number), 1);

    // Expiry of a waiting head and of requests behind it, with their pins released
    expiry = 4000;
    expired_before = int'(requests_expired);
    readable_slot = slot_of(board_time) - 40;
    step_time(0);
    send(board_time - 1000, 100, head);
    send(board_time - 900, 100, second);
    send(board_time - 100, 100, third);
    wait_cycles(100);
    expect_equal("admission of the expiring head", answer_of[int'(head)], ANSWER_DATA);
    step_time(3500);
    wait_cycles(6000);
    expect_equal("expired head released", pins_held[int'(head)], 0);
    expect_equal("expired second released", pins_held[int'(second)], 0);
    expect_equal("younger request still pinned", pins_held[int'(third)], 1);
    expect_equal("expired head dispatched", dispatched(head), 1);
    if (dispatched(head) == 1) expect_equal("expired head status", dispatched_status(head), ANSWER_EXPIRED);
    expect_equal("requests_expired after expiry", requests_expired, expired_before + 2);
    readable_slot = slot_of(board_time);
    time_running = 1;
    wait_cycles(400);
    expect_equal("younger request served", dispatched(third), 1);
    if (dispatched(third) == 1) expect_equal("younger request status", dispatched_status(third), ANSWER_DATA);

    // Expiry of a request an extractor holds aborts it, and the pin waits for done
    hold_extractors = 1;
    readable_slot = slot_of(board_time) + 4;
    send(board_time - 200, 100, event_number);
    wait_cycles(200);
    expect_equal("held request dispatched", dispatched(event_number), 1);
    aborts = 0;
    step_time(4500);
    wait_cycles(6000);
    expect_equal("abort for an expired request in an extractor", aborts, 1);
    wait_cycles(100);
    expect_equal("pin of the aborted request released after done", pins_held[int'(event_number)], 0);
    hold_extractors = 0;
    time_running = 1;
    expiry = DEF_EXPIRY;

    // Busy from the pool and from the queue level
    pool_busy = 1;
    expect_busy("pool_busy", 1);
    pool_busy = 0;
    expect_busy("pool_busy cleared", 0);

    // Queue full: requests wait for a slot that is not readable
    readable_slot = slot_of(board_time) - 50;
    busy_level = 12'd1024;
    dropped_before = int'(requests_dropped);
    events.delete();
    send(board_time - 300, 100, event_number);
    events.push_back(event_number);
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      send(board_time - 300, 100, event_number);
      events.push_back(event_number);
      if (i == 1022) begin
        wait_cycles(20);
        expect_equal("busy at 1023 queued", busy, 0);
      end else if (i == 1023) expect_busy("1024 queued", 1);
    end
    wait_cycles(50);
    expect_equal("level when full", level, QUEUE_DEPTH);
    send(board_time - 300, 100, event_number);
    wait_cycles(20);
    expect_equal("requests_dropped at a full queue", requests_dropped, dropped_before + 1);
    readable_slot = slot_of(board_time) + 2;
    wait_cycles(QUEUE_DEPTH * 30);
    expect_equal("dropped request dispatched", dispatched(event_number), 0);
    foreach (events[i]) if (dispatched(events[i]) != 1) begin
      fail($sformatf("queued request %0h of %0d dispatched %0d times", events[i], events.size(), dispatched(events[i])));
      break;
    end
    expect_busy("queue drained", 0);
    check_order("full queue");

    // Below the critical mark, requests on the blocked slot expire early
    hold_extractors = 1;
    now_slot = slot_of(board_time);
    readable_slot = now_slot - 3;
    send({now_slot - 24'd5, 8'd10}, 20, head);
    wait_cycles(100);
    expect_equal("request for the blocked slot dispatched", dispatched(head), 1);
    readable_slot = now_slot - 6;
    send({now_slot - 24'd5, 8'd40}, 20, second);
    send({now_slot - 24'd2, 8'd40}, 20, third);
    wait_cycles(100);
    expired_before = int'(requests_expired);
    aborts = 0;
    reclaim_slot = now_slot - 6;
    pool_critical = 1;
    wait_cycles(200);
    reclaim_slot = now_slot - 5;
    wait_cycles(6000);
    expect_equal("early expiry: abort of the extractor on the blocked slot", aborts, 1);
    expect_equal("early expiry: queued request on the blocked slot released", pins_held[int'(second)], 0);
    expect_equal("early expiry: request on a later slot still pinned", pins_held[int'(third)], 1);
    expect_equal("early expiry: requests_expired", requests_expired, expired_before + 1);
    pool_critical = 0;
    hold_extractors = 0;
    readable_slot = now_slot;
    wait_cycles(400);
    expect_equal("early expiry: expired request answered", dispatched(second), 1);
    if (dispatched(second) == 1) expect_equal("early expiry: status", dispatched_status(second), ANSWER_EXPIRED);
    expect_equal("early expiry: later request served", dispatched(third), 1);

    // Requests refused while CONTROL bit 0 is clear
    accept = 0;
    readable_slot = slot_of(board_time) + 5;
    expired_before = int'(requests_expired);
    send(board_time - 500, 50, event_number);
    wait_cycles(300);
    accept = 1;
    expect_equal("refused request dispatched", dispatched(event_number), 1);
    if (dispatched(event_number) == 1) expect_equal("refused request status", dispatched_status(event_number), ANSWER_EXPIRED);
    expect_equal("refused request counted expired", requests_expired, expired_before + 1);
    wait_cycles(200);
    if (pins_held.exists(int'(event_number))) expect_equal("refused request pin", pins_held[int'(event_number)], 0);

    // Every pin taken was released exactly once
    wait_cycles(500);
    foreach (pins_held[event_number])
      if (pins_held[event_number] != 0) fail($sformatf("pin of event %0h never released", event_number));
    expect_equal("releases that matched no pin", release_faults, 0);
    expect_equal("requests_received", requests_received, taken_events.size());
    expect_equal("answers dispatched", dispatches.size(), taken_events.size() - int'(requests_dropped));
    expect_equal("status port answers unlike the outputs", status_mismatches, 0);
    checks++;
    if (status_reads < 1000) fail($sformatf("only %0d status port reads", status_reads));

    if (errors == 0) $display("PASS tb_request_queue_spec: %0d checks", checks);
    else $display("FAIL tb_request_queue_spec: %0d errors in %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #30ms;
    $display("FAIL tb_request_queue_spec: time-out");
    $finish;
  end

endmodule
