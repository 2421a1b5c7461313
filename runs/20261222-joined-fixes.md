# Joined fixes: the checks, the faults they found, and a full run

The fixes for the store start, the lane return, the resets of tx125 and
word80, the primitive hand-over and the register faults were made apart and
then joined. This record covers the first runs of the joined tree and what
was changed after each.

## Checks

| Run | Result | Cause | Change |
|---|---|---|---|
| `make pytest` | 14 failed, 3 errors | `SUMMARIES_DROPPED` had two rules after the join, the second reading a prediction field that no longer exists; two scenarios had lost their `return case`; one test was there twice | one rule (a returning lane adds nothing), the returns and one test kept; then 172 passed |
| `tools/gen_stimulus.py` into a scratch folder | `reset_sys40_delayed: no frame is delayed` | the skew steps of a lane sat after a `return` in `lag_ticks`, so the late lane never lagged | `local_time` applies both; every CI case then wrote byte for byte as committed but `cap_lagging_lane`, whose requests follow the clipped `CAP` and were written again |
| `make unit`, `lane_restart` | failed at 300, 2100 and 3000 slots | the bench gave `lane_rx` the epoch's first slot itself, which `lane_start` no longer does | the bench drives `lane_rx` through `lane_start` as `provins_top` does; passes |
| `make model` | planted fault 1 caught by "slot freed while pinned", fault 3 by "read of a word that is not yet readable" | the verifier runs 15 threads and stops at the first error any of them meets | each fault lists the checks that may catch it; all three caught |
| `make top`, 44 cases | 41 pass | below | 44 of 44 pass on 5e43790 |

`reset_word80_right_counters` read `REQUEST_LINK_ERRORS` 2 higher for one
invalid code. The model took the running disparity after an invalid code from
the whole code group, `dec8b10b` from each sub-block as IEEE 802.3 clause 36
gives it, so the next symbol was a disparity error at the board. The model
now uses the sub-block rule, which agrees with the code table on all 536
valid codes, and the generator picks only codes that keep the disparity by
it. `code_errors` then had no idle symbol left to break, because inside each
sub-block of K28.5 every rising and falling pair gives a valid code or a new
disparity; pairs across the two sub-blocks are now tried after those inside
one, and the case breaks 4 hit and 6 idle symbols.

`late_front_ends` read `RECLAIM_SLOT` 0x28E567 against 0x28E568. Prints
added to a scratch build showed both sides' lanes and the page table starting
at 0x28E567, with board time loaded at about 365 us; the model loaded it at
375 us. The model starts the marker window at its alignment figure, 50 us
after the front ends start, but in this case they sent idles for 40 us, the
links had aligned by then, and the board started its window with the first
marker at 340 us. The window now starts at the first marker when none
arrives within a microsecond of the alignment figure, and the case sends
idles for 60 us. A first try that started every window at the first marker
moved the load of `store_start` by 125 ns and lost three of its hits, so
where markers flow the figure stays.

`clock_loss_epoch` sent slot 0x49A724 at 194.8 us with flags 0x03 and the
new epoch's first frame, 0x4994E0, at 274 us with 0x08, where the interface
gives 0x0B for the first frame after a loss that starts an epoch. Prints
showed board time continued from the core copy at 182.4 us, markers
collected from 230.5 to 255.5 us and the epoch started at 255.5 us, as the
model has it. Builds with the earlier `completion_tracker` or the earlier
`time_bridge` each passed. The tracker's new return rule started a return
when the word80 sides left reset at about 185 us, while board time was
still collecting markers, and closed 0x49A724 with every lane dead; its
frame took the gap and resync flags. A side that comes back while
`sync_wanted` is high now starts no return (specification, Completion), and
the case passes.

The time-bridge bench allows one step of the core80 copy of up to 24 ticks
across a sys40 reset, where it allowed 12: the bridge now holds its Gray
count until the destination has taken a word without a time, and the copy
then steps over the held ticks once. The bench passes at both handshake
phases and across the 2^31 count.

## Full run

Synthesis of a665350 (`make synth`, 704 s): 43,036 LUT4, 10,262 CCU2C, 673
DPR16X4, 43,035 FF, 165 DP16KD. `make pack`: 67,639 of 83,640 logic cells
(81 %), no carry feed cells.

`make seeds` on that netlist, four seeds side by side, static placer, SRAM
region, router2. The placer's estimates and router2's overused wires:

| Seed | word80 left | word80 right | core80 | tx125 | sram100 | lowest overused | at stop |
|---|---|---|---|---|---|---|---|
| 1 | 43.6 | 50.7 | 58.7 | 125.0 | 123.2 | 1,013 | 8,000 |
| 2 | 51.7 | 52.7 | 58.8 | 96.3 | 114.7 | 3 | 3,025 |
| 3 | 50.7 | 51.8 | 63.9 | 124.9 | 152.3 | 293 | 8,223 |
| 4 | 49.2 | 54.4 | 56.0 | 119.0 | 135.8 | 24 | 8,863 |

Figures in MHz; targets 80, 80, 80, 125 and 100. Seed 2 reached 3 overused
wires about 140 iterations in, stayed between 3 and 30 for some 400 more and
then climbed; the other three climbed past 8,000. All four were stopped after
about 80 minutes, so no seed routed and no timing, hold or I/O report was
made. `20261222-placement-a665350-seed2.png` is the placement of seed 2,
placed again with `--no-route`.

Even routed, the placer puts word80 and core80 at 44 to 64 MHz against 80,
so the paths named in the earlier records are still the work ahead.

## The word80 path of the lane counters

`scripts/placed_paths.py` on the placement of seed 2 named the longest word80
path: the crossed lane number of a counter read through `place_of` in
`lane_stat_bridge`, a chain of 32 conditional adders, 18.2 ns. In 30d5bba the
places come from a table of constants. Synthesis: 42,972 LUT4 and 10,166
CCU2C (60 and 96 fewer). Seed 2 placed again (`--no-route`), with the placer's
estimates:

| Clock | a665350 | 30d5bba | target |
|---|---|---|---|
| word80 left | 51.7 | 81.0 | 80 |
| word80 right | 52.7 | 77.8 | 80 |
| core80 | 58.8 | 54.9 | 80 |
| tx125 | 96.3 | 100.3 | 125 |
| sram100 | 114.7 | 138.3 | 100 |
| sys40 | 58.4 | 60.2 | 40 |

The walk of the placed design now puts the longest word80 paths at 14.7 ns
(the lane counter store's pre-read register) and 14.2 ns (a lane start's
slot). The longest core80 path, 20.5 ns, runs inside extractor 0 from its
outstanding-read count at column 56 to the carry chain of its datagram room
test at column 99 and back to column 53: the extractor's cells are spread
over some 45 columns, and each crossing costs about 4.3 ns of wire.

## First routed design of the head

`flow/pnr.sh` on seeds 1 to 4 of the 30d5bba netlist (whose RTL is that of
84e1c2d), side by side with the CI run of 84e1c2d. Seed 1 routed: router2
reached 0 overused wires at iteration 177, about 75 minutes after the start.
Seeds 3 and 4 were stopped at 7,407 and 5,060 overused wires (lowest 391
and 1,401), and seed 2, which held between 2 and 30 for several hundred
iterations, at 251 after 701 iterations. `scripts/timing_summary.py` on seed 1:

| Clock | Target MHz | Achieved MHz | Met |
|---|---|---|---|
| sys40 | 40.0 | 49.5 | yes |
| word80_left | 80.0 | 82.1 | yes |
| word80_right | 80.0 | 70.3 | NO |
| core80 | 80.0 | 63.8 | NO |
| sram100 | 100.0 | 103.9 | yes |
| tx125 | 125.0 | 140.4 | yes |
| rx125 | 125.0 | 130.5 | yes |

Every crossing of the table is inside its bound; the closest are tx125 to
core80 at 4.403 ns and core80 to tx125 at 4.907 ns against 8 ns. The SRAM
paths take 1.686 ns from sram100_rd to sram100 against 3.125 ns less setup,
and 1.548 ns from sram100 to sram100_rd against 6.775 ns. The hold check
passes on 117,322 endpoints of eleven related pairs, worst 0.347 ns, and the
I/O timing report traces every pin.

The core80 critical path, 15.68 ns (3.07 ns logic, 12.61 ns routing), runs in
`core_time` from the crossed board-time copy through the `copy_board` adder
and the `ahead` comparison to the enable of `gap_first`. The word80 right
path, 14.22 ns (3.31 ns logic, 10.90 ns routing), runs from the time bridge's
`dst_free` through the board-time adder and slot comparison of `lane_start`
to `start_slot`. Both compare a board time that is rebuilt in the same cycle;
registering the rebuilt time first would take the adder off each path, and is
the next change. `20261222-placement-30d5bba-seed1-routed.png` is the placement
of the routed seed.
