# Requests while the store starts, and board time registered before its compares

## Requests refused while admission waited

Admission waits for the store to start, which after power-up is the 102.4 us
clearing of the tables and then the epoch's first hit or slot end. Busy fell
when board time was set, about 78 us after the core80 release, and requests
then waited in a 16-entry request FIFO in front of the queue. At the link's
peak rate that FIFO filled in 5.5 us, and the ones it refused were neither
answered nor counted. Busy is now also asserted while admission waits, the
FIFO has 64 entries (the 29 requests of the 10 us the trigger processor may
take to see busy, and 35 to spare), and a request that still finds it full
counts in `REQUESTS_RECEIVED` and `REQUESTS_DROPPED` (specification, Request
queue, expiry and busy).

`request_burst` sends 40 requests back to back as busy falls at power-up and
again after a core80 reset, from a testbench action on the falling edge of
`busy_p`. On the RTL of 112e8e0, before the change:

    FAIL request_burst: 96 s, FAIL: 5 busy, 24 missing answer, 6 register
      register: reg_read 0x228 at 166000 ns: read 18 (0x00000012), expected 40
      busy: low at 76400 ns while admission waits for the store to start
    events: 80 predicted, 80 required, 56 answered

On aa6e1f0 and later it passes, with busy falling at 103.86 us and 202.38 us
and `REQUESTS_DROPPED` at 0. The model now holds busy high until the earliest
store start and leaves it unjudged until the latest. Its first version let
busy fall a slot after the clearing; `board_reset_pool` showed the store
starting 18 us after board time was set, once the lanes had closed the first
slot, so the latest start now waits for that closure too.

`request_burst_first_slot` asks for the first slot that begins after the
core80 release, where the clock and reset plan starts the store. On aa6e1f0
all 40 were answered as expired: core80 got board time back only at the time
bridge's refresh, 5.7 us after the release, and the merger started a slot
later. The bridge now sends its word again as soon as the destination
leaves reset (d58229b), and the case passes.

Every other unit that waits in front of a held stage without back-pressure
was checked by reading the RTL against the documents, with two simulations of
the Ethernet receive path. Lane hits, slot summaries, sync reports, slot
information and primitive frames lose only what the documents name. On
Ethernet, frames are refused at their SFD, and counted in `RX_BAD_FRAMES`,
while a register request waits behind a long one (40 credit frames at line
rate behind two 64-read requests: 36 credits arrived, `RX_BAD_FRAMES` rose by
4), and a second ARP request is ignored while the first reply waits. The
interface now states both (Framing). A forward step that resets the subtree
FIFOs while they still drain a burst is listed in the README.

## Board time registered before its compares

On 30d5bba seed 1 the core80 and word80 right critical paths compared a
board time rebuilt by the time bridge's adder in the same cycle. In a486a89
`core_time` registers the bridged copy and its flags before the `ahead`
compare, and `lane_start` registers the board slot and the first slot
before its compare, releasing the lanes one cycle later.

`make seeds` on a486a89 (with aa6e1f0's request FIFO): seeds 3 and 4 routed,
router2 reaching 0 overused wires at iterations 154 and 159, about 40 minutes
after the start. Seeds 1 and 2 climbed past 5,000 overused wires after
reaching 463 and 419 and were stopped.

| Clock | Target | 30d5bba s1 | a486a89 s3 | a486a89 s4 |
|---|---|---|---|---|
| sys40 | 40 | 49.5 | 50.3 | 54.2 |
| word80 left | 80 | 82.1 | 72.6 | 85.8 |
| word80 right | 80 | 70.3 | 74.2 | 82.0 |
| core80 | 80 | 63.8 | 61.7 | 63.6 |
| sram100 | 100 | 103.9 | 119.1 | 106.4 |
| tx125 | 125 | 140.4 | 135.4 | 110.4 |
| rx125 | 125 | 130.5 | 131.2 | 143.3 |

Figures in MHz. On both seeds every crossing is inside its bound, hold passes
on 116,862 endpoints (worst 0.347 ns) and the I/O report traces every pin.
The board-time paths are gone from the reports. What replaced them is spread
over the design, and routing is 78 to 92 % of each path:

| Seed, clock | ns | Routing ns | Path |
|---|---|---|---|
| 3, core80 | 16.22 | 12.58 | `i2c_master` count through the register block's region test to `settings`, one net of 7.07 ns |
| 4, core80 | 15.73 | 14.08 | a settings bridge's whole-word compare to the enable of its held word, 4.55 ns inside one tile |
| 3, word80 right | 13.48 | 12.19 | a side's burst-buffer reset flag across 51 columns into lane 15's slot close |
| 4, word80 right | 12.19 | 10.71 | lane 14's watermark test through its close to the slot sums |
| 3, word80 left | 13.77 | 8.28 | the lane counter store's block RAM read (4.10 ns) through the add |
| 4, tx125 | 9.06 | 7.40 | the transmit MAC's byte through the FCS update, spread over 37 rows |

Nets of 4 to 7 ns between cells a few tiles apart are detours around the
congested centre, so no single register stage brings core80 to 80 MHz. The
settings bridge compare is now a register (d58229b); the others were left.

router2's timing-driven rip-up (`--tmg-ripup`) was tried on the same netlist,
seeds 3 and 4, because the critical nets were detoured. Both reached 0
overused wires (iterations 148 and 262) and then kept ripping up for over 700
iterations with 250 to 520 endpoints failing, without a trend, and were
stopped without a report. `flow/pnr.sh` does not use it.

## The head's netlist

d58229b adds the time bridge's resend and the settings bridge's registered
compare to a486a89. Synthesis: 43,028 LUT4, 10,172 CCU2C, 653 DPR16X4,
43,142 FF, 168 DP16KD (the request FIFO takes three block RAMs), and 67,331 of
83,640 logic cells after packing. `flow/pnr.sh` on seeds 1 to 4, then 5 to 8
after the first four had climbed:

| Seed | lowest overused | at stop |
|---|---|---|
| 1 | 1,416 | 11,121 at iteration 47 |
| 2 | 764 | 15,682 at iteration 67 |
| 3 | 47 | 6,215 at iteration 241 |
| 4 | 529 | 8,706 at iteration 65 |
| 5 | 308 | 2,512 at iteration 66 |
| 6 | 832 | 3,293 at iteration 53 |
| 7 | 184 | 1,180 at iteration 115 |
| 8 | 53 | 2,759 at iteration 133 |

The placer's estimates on seeds 1 to 4 were 57 to 65 MHz for core80, as on
a486a89. A seed that routes has fallen below a hundred overused wires by
iteration 60 and stays there; every one of these rose again instead. The
netlists differ by a few registers, so we read this as the spread of a
design at the edge of routability rather than as an effect of the change.

Seeds 9 to 16 were then run side by side. Seeds 10, 13 and 16 routed at
iterations 125, 111 and 152, about 40 minutes after the start; seeds 9, 12,
14 and 15 were stopped at 1,385, 2,040, 1,319 and 1,604 overused wires
(lowest 210, 840, 653 and 180), and seed 11 after 314 iterations, most of them between 2 and about 30 overused wires.

| Clock | Target | seed 10 | seed 13 | seed 16 |
|---|---|---|---|---|
| sys40 | 40 | 60.2 | 52.0 | 55.6 |
| word80 left | 80 | 85.0 | 81.9 | 88.1 |
| word80 right | 80 | 84.8 | 77.7 | 79.9 |
| core80 | 80 | 66.2 | 66.9 | 69.2 |
| sram100 | 100 | 139.3 | 122.9 | 133.8 |
| tx125 | 125 | 135.4 | 132.6 | 141.7 |
| rx125 | 125 | 131.5 | 115.9 | 123.6 |

Seed 10 meets every clock but core80. On all three every crossing is inside
its bound (closest tx125 to core80, 6.796 ns on seed 13), the SRAM read
capture takes at most 1.829 ns against 3.125 ns less setup and the write path
1.673 ns against 6.775 ns, hold passes on 116,881 endpoints (worst 0.347 ns)
and the I/O report traces every pin. The core80 paths:

| Seed | ns | Routing ns | Path |
|---|---|---|---|
| 10 | 15.11 | 11.15 | extractor 3's outstanding-read count (column 62) through its end test (column 98) and response test (columns 49 to 33) to `slack` |
| 16 | 14.45 | 8.61 | the page table's closure FIFO block RAM read (4.10 ns) through its ready test to the RAM's read enable, 37 rows away |

`20261223-placement-d58229b-seed10-routed.png` is the placement of seed 10.
Still open: the extractor spread and the unregistered block RAM reads in the
core80 centre, and routing that succeeds on about one seed in five.
