# A forward step keeps the subtree FIFOs

## Cause and mend

A forward step of board time used to reset both merge subtrees whole, with
their 8192-word FIFOs, and the root's receive buffers. The subtrees need a
restart there because they order times over 20 bits. After a burst at the
full link rate, though, the FIFOs still hold thousands of words when the step
is decided, and those hits were missing from the store without a count or a
gap flag, while `HITS` and the primitive frames had them.

In 3f1aa37 a step restarts only the tree of each subtree (leaves, nodes,
guard, settle count, R and the FIFO writer). The FIFO, its credits, the link
and the root's sides keep their words. The time entries in the FIFO carry
full slot numbers, so the root files the old words first and closes the
skipped slots once they are gone. A simulation assertion in `merge_subtree`
fails if the tree or its writer still holds a hit when it restarts. No hit of
the old time can be there, because the leaves drained their buffers before
the word80 sides were released and the lanes take no words until the step is
decided. Synthesis gives 42,965 LUT4 against 43,028 before.

## The case

`clock_loss_forward_burst` sends 800 hits on every lane at one every 5 ticks,
stops the system clock for 5 us 1.6 us after the last hit has left the front
ends, and steps front-end time 5,000 ticks ahead meanwhile. 24 windows over
the burst, six of them in its last 600 ticks, are asked after the step, and
every answer is required.

| RTL | Events answered | Hits lost | Ghosts | `words_written` |
|---|---|---|---|---|
| 29da3d0, before the mend | 28 of 28 | 700 (events 611 and 612) | 1 | 19,044 |
| 3dd0a9e | 28 of 28 | 0 | 0 | 19,767 (the model's figure) |

Before the mend, with the current testbench and checker:

    hits: event 611: 484 lost, 1 ghost, 0 misordered of 600 expected
    header: event 611 fragment 0: flags 0x8a expected 0xa
    hits: event 612: 216 lost, 0 ghost, 0 misordered of 216 expected
    FAIL clock_loss_forward_burst: 179 s, FAIL: 1 header, 2 hits, 1 split

On the mended RTL the case first failed on its resets alone. The checker
wanted both word80 sides out of reset 10 us after the clock's return, but a
side stays in reset until the merger has drained its burst buffers, and here
the drain ended 33.8 us after the return (`drained_left` at 243.15 us) and
the sides left reset 2.4 us later. The testbench now logs each side's drained
flag, and the checker allows a word80 release up to 5 us after it. The links
then align about 50 us after the release, later than the model's fixed
50 us after the return, so the case keeps its front ends idle until 310 us
(README, Known issues).

The other 46 CI cases pass on 3f1aa37, and the merge unit benches pass.
The case was not run at 26 lanes.

## Place and route of 3f1aa37

The netlist was synthesized from the working tree of 3f1aa37 before a
whitespace change in `merge_subtree`; a second synthesis of 3f1aa37 differs
from it only in the column numbers of source attributes. `flow/pnr.sh` with
`NETLIST` and `PNR_DIR` set, seeds 1 to 6 side by side, then 7 and 8, then 9
and 10:

| Seed | Outcome |
|---|---|
| 1 | stopped at iteration 398, 6,079 overused (lowest 15 at 184) |
| 2 | stopped at 161, 1,181 overused (lowest 39 at 75) |
| 3 | stopped at 59, 2,362 overused (lowest 485) |
| 4 | stopped at 94, 1,675 overused (lowest 121) |
| 5 | stopped at 87, 975 overused (lowest 182) |
| 6 | routed |
| 7 | stopped at 63, 1,750 overused (lowest 351) |
| 8 | stopped at 700, 36,291 overused (lowest 5 at 129) |
| 9 | stopped at 66, 15,504 overused (lowest 906) |
| 10 | routed |

| Clock | Target | seed 6 | seed 10 |
|---|---|---|---|
| sys40 | 40 | 55.7 | 56.4 |
| word80 left | 80 | 92.2 | 84.4 |
| word80 right | 80 | 82.1 | 84.6 |
| core80 | 80 | 69.5 | 65.8 |
| sram100 | 100 | 116.3 | 123.2 |
| tx125 | 125 | 116.0 | 136.3 |
| rx125 | 125 | 144.5 | 134.7 |

Figures in MHz. On both seeds hold passes on 116,881 endpoints (worst
0.347 ns), every crossing is inside its bound (closest tx125 to core80,
5.727 ns against 8 ns, seed 6), the SRAM read capture takes at most 1.686 ns
against 3.125 ns less setup and the write path 1.731 ns against 6.775 ns, the
I/O report traces every pin and the bus enable reaches its pins by 8.835 ns
against 9.35 ns. Bitstreams were packed for both.

| Seed, clock | ns | Routing ns | Path |
|---|---|---|---|
| 6, core80 | 14.39 | 11.09 | extractor 2's outstanding-read count (column 67) through its end test (98) and response test (52 to 24) to `beyond_list`, all on row 7 |
| 10, core80 | 15.20 | 12.91 | the request queue's head through its count to a queue block RAM address, the last net 4.93 ns over 27 columns |
| 6, tx125 | 8.62 | 7.61 | the tx125 reset register (column 64) to the transmit token and frame FIFOs (115 to 118) |

The mend moved none of these paths. `20261223-placement-3f1aa37-seed6-routed.png`
is the placement of seed 6.

## Release checks on the head's RTL

`make coverage` at 21570a9: 95.3 % of 4,090 RTL lines by the 47 CI cases,
all passing. `make xcheck` had stopped elaborating its bench when the
frames' delayed pulse became a toggle (a665350); with the frame-word group
reduced to its valids it passes at 21570a9 (33 groups, no control group with
X or Z after reset, the planted undriven TX_CTL caught). `make netsim` no
longer built its bench since the run figures came in, because they read unit
signals the netlist does not keep; 4896859 leaves them out of the netlist
build. With that, `make netsim` passes on
the netlist of the head's RTL (20 of 20 events, 49 of 49 register replies)
and the copy with one CRC LUT inverted fails on 6 frame CRCs.
