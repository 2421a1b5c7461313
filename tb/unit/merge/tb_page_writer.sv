`timescale 1ns/1ps
// page_writer against its addressing rules: page fill, pre-allocation, slot entries, closures
module tb_page_writer;
  import daq_pkg::*;

  logic clk = 0;
  logic rst = 1;
  logic restart = 0;
  always #6.25 clk = ~clk;

  logic        in_valid = 0, in_ready, in_is_end = 0;
  tick_t       in_ticks = '0;
  sram_word_t  in_word = '0;
  logic        alloc_req, alloc_grant = 0;
  logic [12:0] alloc_page = '0;
  logic        slot_wr_valid, slot_wr_ready = 1;
  slot_t       slot_wr_slot;
  logic [20:0] slot_wr_addr;
  logic        sram_wr_valid, sram_wr_ready = 1;
  logic [20:0] sram_wr_addr;
  logic [35:0] sram_wr_data;
  logic        closed_valid;
  slot_t       closed_slot;
  logic [31:0] closed_count, write_count, stall_cycles;

  page_writer dut (
    .clk(clk), .rst(rst), .restart(restart), .in_valid(in_valid), .in_ready(in_ready), .in_is_end(in_is_end),
    .in_ticks(in_ticks), .in_word(in_word), .alloc_req(alloc_req), .alloc_grant(alloc_grant),
    .alloc_page(alloc_page), .slot_wr_valid(slot_wr_valid), .slot_wr_ready(slot_wr_ready),
    .slot_wr_slot(slot_wr_slot), .slot_wr_addr(slot_wr_addr), .sram_wr_valid(sram_wr_valid),
    .sram_wr_ready(sram_wr_ready), .sram_wr_addr(sram_wr_addr), .sram_wr_data(sram_wr_data),
    .closed_valid(closed_valid), .closed_slot(closed_slot), .closed_count(closed_count),
    .write_count(write_count), .stall_cycles(stall_cycles));

  int     errors = 0;
  bit     break_one = 0;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 25) $display("FAIL tb_page_writer: %s (cycle %0d)", text, cycle);
    if (break_one) $fatal(1, "FAIL tb_page_writer: stopped at the first error");
  endtask

  // Items of one epoch, and what they must produce
  typedef struct {
    logic        is_end;
    tick_t       ticks;
    logic [35:0] word;
  } item_t;

  item_t       items [$];
  logic [35:0] want_data [$];     // hit words in order
  slot_t       want_slot [$];     // slot-table entries in order: slot, and hit index it points at
  int          want_index [$];
  slot_t       want_closed [$];   // closed reports: slot and cumulative hit count
  int          want_count [$];

  // Allocator: grants pages in a shuffled order, with a delay, never twice within three cycles
  logic [12:0] granted [$];
  int          grant_delay_max = 3;
  bit          grants_held = 0;
  int          pool [$];

  initial begin
    int wait_cycles;
    forever begin
      @(posedge clk);
      if (rst || grants_held || !alloc_req) continue;
      wait_cycles = $urandom_range(0, grant_delay_max);
      repeat (wait_cycles) @(posedge clk);
      if (rst || grants_held || !alloc_req) continue;
      #2;
      alloc_page <= 13'(pool.pop_front());
      alloc_grant <= 1;
      @(posedge clk);
      granted.push_back(alloc_page);
      #2;
      alloc_grant <= 0;
      repeat (2) @(posedge clk);
    end
  end

  // Observed streams
  int hits_taken = 0, ends_taken = 0, sram_seen = 0, slot_seen = 0, closed_seen = 0;
  int slot_accept_cycle [$];
  int measured_stalls = 0;
  int owned_violations = 0;
  int restart_requests = 0;

  function automatic logic [20:0] address_of(int index);
    if (index / 256 >= granted.size()) return 21'h1FFFFF;
    return {granted[index / 256], 8'(index % 256)};
  endfunction

  logic        sram_held = 0, slot_held = 0;
  logic [56:0] sram_last, slot_last;

  always @(posedge clk) begin
    if (!rst) begin
      // items taken, and the rule that the next write address lies in an owned page
      if (in_valid && in_ready) begin
        if (in_is_end) ends_taken++;
        else hits_taken++;
      end
      if (in_valid && !in_ready && alloc_req) measured_stalls++;
      if (restart && alloc_req) restart_requests++;

      // SRAM stream
      if (sram_held && !(sram_wr_valid && {sram_wr_addr, sram_wr_data} == sram_last))
        fail("SRAM write changed or dropped while sram_wr_ready was low");
      if (sram_wr_valid && sram_wr_ready) begin
        if (sram_seen >= want_data.size()) fail($sformatf("ghost SRAM write %h at %h", sram_wr_data, sram_wr_addr));
        else begin
          if (sram_wr_data !== want_data[sram_seen])
            fail($sformatf("SRAM write %0d: data %h, want %h", sram_seen, sram_wr_data, want_data[sram_seen]));
          if (sram_wr_addr !== address_of(sram_seen))
            fail($sformatf("SRAM write %0d: address %h, want %h (page %0d of %0d granted)", sram_seen,
                           sram_wr_addr, address_of(sram_seen), sram_seen / 256, granted.size()));
        end
        sram_seen++;
      end
      sram_held = sram_wr_valid && !sram_wr_ready;
      sram_last = {sram_wr_addr, sram_wr_data};

      // slot-table writes
      if (slot_held && !(slot_wr_valid && {slot_wr_slot, slot_wr_addr} == slot_last[44:0]))
        fail("slot-table write changed or dropped while slot_wr_ready was low");
      if (slot_wr_valid && slot_wr_ready) begin
        if (slot_seen >= want_slot.size()) fail($sformatf("ghost slot-table write %h -> %h", slot_wr_slot, slot_wr_addr));
        else begin
          if (slot_wr_slot !== want_slot[slot_seen] || slot_wr_addr !== address_of(want_index[slot_seen]))
            fail($sformatf("slot-table write %0d: slot %h address %h, want slot %h address %h", slot_seen,
                           slot_wr_slot, slot_wr_addr, want_slot[slot_seen], address_of(want_index[slot_seen])));
          if (want_index[slot_seen] / 256 >= granted.size())
            fail($sformatf("slot %h points into a page not yet granted", slot_wr_slot));
        end
        slot_accept_cycle.push_back(int'(cycle));
        slot_seen++;
      end
      slot_held = slot_wr_valid && !slot_wr_ready;
      slot_last = {12'h0, slot_wr_slot, slot_wr_addr};

      // closed reports follow the entry of the next slot
      if (closed_valid) begin
        if (closed_seen >= want_closed.size()) fail($sformatf("ghost closed report for slot %h", closed_slot));
        else begin
          if (closed_slot !== want_closed[closed_seen] || closed_count !== want_count[closed_seen])
            fail($sformatf("closed report %0d: slot %h count %0d, want slot %h count %0d", closed_seen,
                           closed_slot, closed_count, want_closed[closed_seen], want_count[closed_seen]));
          if (slot_seen < closed_seen + 2)
            fail($sformatf("slot %h reported closed before the entry of the next slot was taken", closed_slot));
        end
        closed_seen++;
      end
    end
  end

  // The write address after every accepted item must lie in a granted page
  always @(negedge clk)
    if (!rst && hits_taken > 0 && hits_taken / 256 >= granted.size()) begin
      owned_violations++;
      if (owned_violations == 1)
        fail($sformatf("next write address (word %0d) lies in a page not yet granted, %0d granted",
                       hits_taken, granted.size()));
    end

  // Build one epoch: slots from first, each with a random number of hits, some empty
  task automatic build_epoch(slot_t first, int slots, bit start_empty, int fill_max);
    int count, index;
    tick_t t;
    items.delete();
    want_data.delete();
    want_slot.delete();
    want_index.delete();
    want_closed.delete();
    want_count.delete();
    index = 0;
    want_slot.push_back(first);
    want_index.push_back(0);
    for (int s = 0; s < slots; s++) begin
      slot_t slot;
      slot = first + slot_t'(s);
      case ($urandom_range(0, 9))
        0, 1: count = 0;
        2:    count = 256;
        3:    count = $urandom_range(500, fill_max);
        default: count = $urandom_range(1, 300);
      endcase
      if (s == 0 && start_empty) count = 0;
      if (s == 0 && !start_empty && count == 0) count = 7;
      t = {slot, 8'h00};
      for (int h = 0; h < count; h++) begin
        sram_word_t w;
        t = t + tick_t'($urandom_range(0, 1) & (h % 3 == 0 ? 1 : 0));
        w = {5'($urandom_range(0, 23)), 6'($urandom), 8'($urandom), 5'($urandom), t[11:0]};
        items.push_back('{1'b0, t, w});
        want_data.push_back(w);
        index++;
      end
      items.push_back('{1'b1, {slot + slot_t'(1), 8'h00}, 36'h0});
      want_slot.push_back(slot + slot_t'(1));
      want_index.push_back(index);
      want_closed.push_back(slot);
      want_count.push_back(index);
    end
  endtask

  // Drive the items of the epoch, with gaps when gap_pct is non-zero
  int gap_pct = 20;

  task automatic drive(int from, int to);
    for (int i = from; i < to && i < items.size(); i++) begin
      while ($urandom_range(0, 99) < gap_pct) @(posedge clk);
      #1;
      in_valid  = 1;
      in_is_end = items[i].is_end;
      in_ticks  = items[i].ticks;
      in_word   = items[i].word;
      @(posedge clk);
      while (!in_ready) @(posedge clk);
      #1;
      in_valid = 0;
    end
  endtask

  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic check_epoch(string name);
    if (sram_seen != want_data.size()) fail($sformatf("%s: %0d SRAM writes, want %0d", name, sram_seen, want_data.size()));
    if (slot_seen != want_slot.size()) fail($sformatf("%s: %0d slot-table writes, want %0d", name, slot_seen, want_slot.size()));
    if (closed_seen != want_closed.size())
      fail($sformatf("%s: %0d closed reports, want %0d", name, closed_seen, want_closed.size()));
    if (write_count != want_data.size()) fail($sformatf("%s: write_count %0d, want %0d", name, write_count, want_data.size()));
    // the writer keeps one page being filled and at most one spare
    if (granted.size() > want_data.size() / 256 + 2)
      fail($sformatf("%s: %0d pages granted for %0d words", name, granted.size(), want_data.size()));
  endtask

  int stalls_before, measured_before, stalls_after, measured_after, throughput_cycles, throughput_from;
  bit backpressure = 1;

  initial begin
    break_one = $test$plusargs("break");
    for (int p = 0; p < 8192; p++) pool.push_back(p);
    pool.shuffle();

    // Epoch one starts with a hit, with random gaps and SRAM and slot-table back-pressure
    build_epoch(24'h00F0F0, 60, 0, 900);
    if (break_one) want_count[3]++;
    repeat (4) @(posedge clk);
    #1 rst = 0;
    fork
      forever begin
        @(posedge clk);
        #1;
        sram_wr_ready = !backpressure || ($urandom_range(0, 99) < 85);
        slot_wr_ready = !backpressure || ($urandom_range(0, 99) < 70);
      end
    join_none
    drive(0, items.size() / 2);

    // the allocator stops granting for a long spell while hits keep coming, with no other
    // back-pressure, so every cycle the writer refuses an item is a stall for a page
    backpressure = 0;
    settle(10);
    stalls_before = stall_cycles;
    measured_before = measured_stalls;
    grants_held = 1;
    fork
      drive(items.size() / 2, items.size() * 3 / 4);
      begin
        settle(1500);
        grants_held = 0;
      end
    join
    settle(10);
    stalls_after = stall_cycles;
    measured_after = measured_stalls;
    backpressure = 1;
    drive(items.size() * 3 / 4, items.size());
    settle(2000);
    check_epoch("epoch one");
    if (measured_after - measured_before < 500)
      fail($sformatf("the stall spell did not stall the writer: %0d cycles seen, stall_cycles grew by %0d",
                     measured_after - measured_before, stalls_after - stalls_before));
    if (int'(stalls_after - stalls_before) < measured_after - measured_before - 8 ||
        int'(stalls_after - stalls_before) > measured_after - measured_before + 8)
      fail($sformatf("stall_cycles grew by %0d over a spell of %0d stalled cycles",
                     stalls_after - stalls_before, measured_after - measured_before));

    // Reset in mid-stream, then epoch two starts with an empty slot, full speed, no back-pressure
    disable fork;
    rst = 1;
    in_valid = 0;
    sram_wr_ready = 1;
    slot_wr_ready = 1;
    settle(3);
    granted.delete();
    sram_seen = 0;
    slot_seen = 0;
    closed_seen = 0;
    hits_taken = 0;
    build_epoch(24'hFFFFF8, 40, 1, 600);
    #1 rst = 0;
    gap_pct = 0;
    grant_delay_max = 2;
    throughput_from = int'(cycle);
    drive(0, items.size());
    throughput_cycles = int'(cycle) - throughput_from;
    settle(200);
    check_epoch("epoch two");
    // only the wait for the first page after reset may count
    if (stall_cycles > 8) fail($sformatf("stall_cycles %0d with a page always at hand", stall_cycles));
    if (throughput_cycles > items.size() + items.size() / 50 + 20)
      fail($sformatf("%0d items took %0d cycles with nothing stalling", items.size(), throughput_cycles));

    // A long restart asks for no page, and the writer takes its two pages once it ends
    granted.delete();
    hits_taken = 0;
    #1 restart = 1;
    settle(2000);
    if (granted.size() != 0 || restart_requests != 0)
      fail($sformatf("%0d pages granted and alloc_req high for %0d cycles during a restart of 2000 cycles",
                     granted.size(), restart_requests));
    #1 restart = 0;
    settle(50);
    if (granted.size() != 2) fail($sformatf("%0d pages taken after the restart, want 2", granted.size()));

    if (errors == 0)
      $display("PASS tb_page_writer: two epochs and a restart, %0d hits and %0d slots in epoch two, %0d cycles for %0d items",
               want_data.size(), want_closed.size(), throughput_cycles, items.size());
    else $fatal(1, "FAIL tb_page_writer: %0d errors", errors);
    $finish;
  end

  initial begin
    #(5ms);
    $fatal(1, "FAIL tb_page_writer: time-out");
  end
endmodule
