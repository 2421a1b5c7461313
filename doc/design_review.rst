provins-daq design review
=========================

The plan was reviewed against the requirements before design work began. Each
row below is a case that breaks the plan as first written, worked through with
concrete figures, with the fix now in the specification and the test or run
that covers it. Rows 1 to 11 come from the first review of the architecture,
rows 12 to 17 from a second read of it, rows 18 to 20 from the margins
derived in the specification, and row 21 from the span of the slot
information. Top-level testbench cases live in ``tb/top``.
A case marked "not written yet" has no test so far. The full-length runs
(``make long``) were run once, on the RTL of d7ff5b4, and are not part of CI
(run record "Full-length top-level runs").


Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A window ends in the newest readable slot S during a quiet spell, and
       nothing of S+1 is written yet. Reading on to the first hit past the
       window fetches the word after S's last hit, which is stale from the
       page's earlier use or still in the write FIFO. About one read in 50
       lands inside the window and returns a ghost, and at offset 255 the
       walk follows a free-list link.
     - serious
     - The slot-table entry of S+1, written when S closes, is S's end
       address, and no reader passes it. A slot is readable only once its
       writes are retired.
     - ``finding_1_stale_end`` (top level, passes); ``tb_extract_spec`` (unit,
       stale plausible hits beyond the newest slot's end address,
       passes); ``models/page_lifecycle.m``
   * - 2
     - Board time passes 2^32 after 107.4 s. Heads at 0xFFFFFFF8 and
       0x00000003 merge in the wrong order, young requests compare as older
       than the horizon and expire, and the reclaimer stalls at slot
       0xFFFFFF until the pool runs dry.
     - serious
     - Times, slots and window starts are compared by the sign of their
       modular difference.
     - ``finding_2_wrap`` (top level, board time 134 us below the wrap, passes);
       ``finding_2_wrap_full`` (1 ms below the wrap, full-length run, passes on
       the RTL of d7ff5b4);
       ``tb_merge_tree`` across the wrap (unit, passes)
   * - 3
     - Lanes 0 to 2 keep sending hits of slot S at full rate until 20 us
       after its end. Region 0's ToT sum reaches 161,415 and overflows 16
       bits, the slot needs 13 search probes, and a 2 us window can hold
       4,224 hits, more than the 1536-word fragment buffer, so an extractor
       that waits for the whole event hangs.
     - serious
     - Sizes follow link rate times (width + 22 us). ToT sums have 20 bits,
       the search has 13 probes, and events stream in datagram pieces.
     - ``finding_3_full_window`` (top level, lanes fill 15 us after the slot,
       passes); ``finding_3_full_window_full`` (19.5 us after the slot,
       full-length run, fails: a frame carries the delayed flag and the next
       two leave 815 ns late; listed miss);
       ``tb_extract_spec`` with a 5,907-hit slot and 363-word datagrams
       (unit, passes)
   * - 4
     - A 40 Mhit/s background with a 100 us burst every 1.1 ms averages
       53.8 Mhit/s, so 40 ms needs 8,410 pages against 8,192. Busy stops
       triggers but not hits, the writer starves and the lane buffers
       overflow about 0.5 ms later.
     - serious
     - Below the low mark the reclaimer frees unpinned slots before the
       horizon and counts them. The 38.9 ms is recorded against the 40 ms
       figure.
     - ``finding_4_burst_retention`` (full-length run, 46.5 ms; early frees
       began at a retention of 36.6 ms; fails on the RTL of d7ff5b4, four
       requests unanswered)
   * - 5
     - The host withholds credits for 35 ms at 10 Mhit/s and the oldest
       request stays pinned. After 52.4 ms the writer overwrites that slot's
       entry, the extractor returns hits 52.4 ms too new as ghosts, and
       freeing walks into the write page.
     - serious
     - A request pending 45 ms after its window start expires and releases
       its pins. The writer never overwrites the entry of an unfreed slot,
       and entries carry epoch bits.
     - ``models/page_lifecycle.m`` (slot-table wrap and expiry); the 60 ms top-
       level case is not written
   * - 6
     - With 25 ms retention and a 30 ms loss of the system clock, the
       horizon passes the last written slot, freeing reads stale entries and
       the write page is freed twice. If the front ends restart their time,
       board time steps back 30 ms and a late request reads freed pages.
     - serious
     - The reclaimer never passes the last closed slot, board time never
       steps back, and a backward step starts a new epoch that frees the
       store and refuses requests for 20 ms.
     - ``tb_core_time`` (unit: holdover, return with front ends ahead, no step
       back, passes); ``clock_loss_epoch`` (top level, front ends 30 ms back
       after a 20 us loss, passes); the 30 ms loss with 25 ms retention is
       not written yet
   * - 7
     - Lane 9 runs 17 us behind, loses alignment and is flagged dead, so the
       merger passes its slot S. It realigns 2 us later with hits of S,
       which land in a later slot out of order, and a binary search there
       can skip real hits. A lane just beyond the skew bound had hits filed
       that its primitive reported as dropped.
     - serious
     - Each lane applies the cap and the dead rule itself, drops hits of
       closed slots and writes floor entries, and the leaves drop what is
       left. The late mask goes into the primitive and into every event
       covering the slot.
     - ``late_lane`` and ``dead_lane`` (top level, pass); ``tb_lane_rx`` (cap
       and dead closure, late drops, unit, passes); ``tb_merge_tree`` (a
       lane absent then back, unit, passes)
   * - 8
     - A line error that still decodes sets coarse bit 11 of a hit at W+3,
       which extends to 51 us ahead. It is accepted, the next 410 real hits
       are dropped as backwards, and eight slots close with the lane counted
       complete. A marker with bit 31 flipped moves W 53.7 s ahead.
     - serious
     - A time is accepted only between the lane's watermark and board time
       plus the 2 us tolerance, and the rest are counted as time errors.
     - ``finding_8_corrupt_time`` (top level, passes); ``tb_lane_rx`` (beyond
       tolerance, backwards, marker bit 31, coarse bit 11, unit, passes)
   * - 9
     - Busy at 48 of 64 pending entries leaves 16, which is 160 us at
       100 kHz or 5.5 us at the request link's peak. A six-level minimum
       over 64 window starts takes 14 to 17 ns against 12.5 ns, and
       pipelining it lets a request admitted at the horizon slot be freed.
     - serious
     - A 2048-entry queue in block RAM with busy at 1024, and a per-slot
       pin table that admission and the reclaimer update in one pipeline.
     - ``finding_9_request_peak`` (top level with BUSY_QUEUE_LEVEL 32, passes;
       the default-level version is not run); ``models/pin_pipeline.m``;
       ``tb_request_queue_spec`` (unit, passes)
   * - 10
     - D of 3.0 us counted from the closing cycle, plus 125 to 150 ns
       before it and 60 to 75 ns after it, gives 3.19 to 3.23 us pin to pin.
     - moderate
     - D is defined pin to pin, the hardware subtracts its measured fixed
       pipeline in quarter ticks, and the latency lies in
       ``[D, D + 56.25 ns)`` while both word80 sides share a divider phase.
       LATENCY is clipped at 116 ticks.
     - ``latency_band`` and ``latency_limits`` (top level, pass, D + 3.2 to
       D + 42.4 ns at LATENCY 50, 100 and 116, every frame within 3 us);
       ``tb_prim_path`` at D = 50, 100 and 116 with the two sides in
       different divider phases (unit, passes)
   * - 11
     - The I/O count of 160 left out the two spare lane pairs. With them it
       is 164, and bank 3 was full.
     - moderate
     - Pin count corrected. The port list uses 158 pins and the spare pairs
       4 more.
     - ``make pins`` (``scripts/pin_check.py``, reports use per bank; its self-
       test fails on ``tests/cases/pin_check_bad.lpf``)
   * - 12
     - Lane 0 stays at 8 Mhit/s after a 100 us burst on every lane while
       the others share 32 Mhit/s. Its buffer holds every hit it sent after
       the store's time front, about 1,120 words at 240 us against its
       1,024, even if the store drains at the root's full rate.
     - serious
     - Each twelve-lane subtree writes into its own 8192-word FIFO ahead of
       the root, so lanes that stay busy share storage.
     - ``tb/unit/merge_own`` (subtree FIFO filled to 8,189 words, passes);
       ``bursts_full`` (full-length run, eleven bursts with one lane at a
       steady 8 Mhit/s, subtree FIFO peak 4,051 words, passes on the RTL of
       d7ff5b4)
   * - 13
     - Board time is loaded from the first lane to align, which may be the
       one running 20 us late. The other lanes' hits then lie beyond the
       tolerance and the lanes go dead. After a short clock loss the same
       marker reads as a front-end restart.
     - serious
     - Markers of every aligned lane are collected for 1000 ticks, each
       confirmed by a second marker, aged, and the most advanced is loaded.
       The restart test uses the same rule.
     - ``tb_board_time`` (unit: a lane 20 us late aligns first and does not
       win, a lone corrupt marker is ignored, passes);
       ``clock_loss_late_first`` (top level, at power-up and after a 20 us
       loss, passes)
   * - 14
     - A request whose window start has bit 28 flipped is admitted and pins
       the alias entry of the 8192-entry pin table. The reclaimer stops at
       that entry until the pool runs dry.
     - serious
     - A request is admitted only if its window ends no later than board
       time plus the tolerance and its length is 1 to 256, otherwise it is
       invalid. A first slot behind the reclaim pointer is expired.
       Neither pins anything.
     - ``tb_page_table_spec`` (unit: a window ending beyond board time plus the
       tolerance is invalid, passes); ``code_errors`` (top level,
       request answered invalid, passes); ``models/pin_pipeline.m``
   * - 15
     - Under the permitted 53.8 Mhit/s long-run burst load the pool sits at
       the low mark, where early reclamation holds it. Busy at the low mark
       therefore throttles the trigger without need.
     - moderate
     - Busy has its own pool mark, 256 pages, well below the low mark of
       512, and is also asserted at 1024 queued requests.
     - ``tb_request_queue_spec`` (unit: busy from the pool's busy mark,
       passes); ``finding_4_burst_retention`` (full-length run, busy never
       asserted at the low mark; the run fails on other answers, see row 4)
   * - 16
     - With the host stalled at the burst load, the pool holds 38.9 ms and
       runs out 6.1 ms before the pinned requests expire at 45 ms.
     - serious
     - Below a critical mark of 128 pages the queue expires early every
       request whose first slot blocks the reclaimer, aborting one already
       in an extractor before its pins are released. Early expiries are
       counted.
     - ``tb_request_queue_spec`` (unit: critical-mark expiry and abort,
       passes); ``tb_extract_spec`` (unit: an abort finds the extractor
       waiting for buffer room with the host stalled, done within 24 cycles,
       passes); ``models/page_lifecycle.m``; ``case_16_host_stall``
       (full-length run, fails on the RTL of d7ff5b4, whose slot information
       held 26.2 ms; not rerun since row 21's fix)
   * - 17
     - After a clock loss the reset rule clears both sides of a burst
       buffer, so its hits are lost instead of flushed. If the read side is
       left open instead, stale words from before the realignment are filed
       as ghosts.
     - serious
     - Writes stop but each buffer keeps its write pointer. The leaf drains
       it and then treats the lane as absent, both sides are reset together
       only after the drain, and word80 is released after that. A reset of
       one word80 side follows the same order.
     - ``tb_clock_reset`` (unit: drain before the joint reset, passes);
       ``tb_merge_tree`` (absent lanes drained, passes); ``clock_loss_burst``
       (top level, loss 1.5 us after a full-rate burst, passes);
       ``clock_loss_forward_burst`` (top level, 5 us loss after a 100 us
       full-rate burst, sides released after the drain, forward step while
       the subtree FIFOs still hold the burst, passes);
       ``reset_word80_left`` and ``reset_word80_right`` (top level, one side
       reset alone in traffic, pass)
   * - 18
     - A lane more than 22 us late for slot S leads board time by the full
       tolerance four slots later. S closes at its end plus 880 ticks and
       S+4 at its end minus 80, so their frames on one pair are 1.6 us
       apart against a frame of 1.625 us.
     - moderate
     - The later frame starts right after the earlier one, at most two
       symbols late, with the delayed flag, and is counted.
     - ``tb_prim_path`` (unit: delayed flag and count, passes); top-level case
       not written
   * - 19
     - The trigger processor stops taking triggers on busy but still
       delivers the requests of the last 20 ms, up to 2,000 at 100 kHz,
       against the 1,024 entries left above the busy level.
     - moderate
     - None in the board. The interface specification states that the
       trigger processor stops sending requests within 10 us of busy, and
       excess requests are dropped and counted.
     - not written; rests on the trigger processor stopping within 10 us
       (assumed figure)
   * - 20
     - Below the critical mark, a scan pass over a full queue takes 25.6 us
       while the burst load fills four slots. With the queue far from time
       order a pass may release only one or two blocked slots, so early
       expiry can fall behind and the pool still runs dry.
     - moderate
     - Open. The scanner compares with the reclaimer's current blocked
       slot, which helps when the queue is roughly in time order. The rate
       is to be measured.
     - ``case_16_host_stall`` (full-length run, fails on the RTL of d7ff5b4;
       the scan rate below the critical mark is not yet measured)
   * - 21
     - The slot information table held 4096 slots (26.2 ms) while requests
       expire after 45 ms. The host withholds credits for 30 ms, and every
       request queued behind the four extractors reads its slots' information
       after 26.2 ms, finds the entry of a slot 4096 later, and is answered
       with the ECC-error flag and no hits.
     - serious
     - The information table spans 8192 slots with ``slot[17:13]`` as its
       epoch, like the slot table.
     - ``slot_info_span`` (26.75 ms, two lanes with traffic),
       ``slot_info_span_full`` (30 ms stall), store unit bench


Protocol models
---------------

Two Murphi models checked the page lifecycle before its RTL was written. The
message model (``models/page_lifecycle.m``) holds the page writer, the
reclaimer, request admission, one extractor and expiry, at three pages of two
words, two table entries and two queued requests, and renumbers slots and pages
after every free. The pipeline model (``models/pin_pipeline.m``) follows the
shared pin-table pipeline of admission, release, scrub and the reclaimer cycle
by cycle, as built. Both check ownership, data, order and deadlock, and
``make model`` runs them with one planted fault each as well.

==========================  ===========  ==========  ==========================
Model                       States       Run time    Result
==========================  ===========  ==========  ==========================
``page_lifecycle.m``        851,772      13 to 17 s  no error; faults caught
``pin_pipeline.m``          3,078,688    31 to 44 s  no error; faults caught
==========================  ===========  ==========  ==========================

They found that two admissions of one slot in adjacent cycles lose a pin, and
that a scrub write-back right after an admission erases it, unless the
pipeline holds an op while any stage holds the same entry; that a reclaimer
freeing closed but unretired slots frees pages with writes pending; and that a
release in flight still holds its pin, so pin counts need 12 bits. Each became
a rule in the specification and a case in ``tests/cases/model_*.txt``. Neither
model covers SRAM timing, ECC, clock loss, epochs or the datagram path;
``models/README.rst`` lists what each leaves out.
