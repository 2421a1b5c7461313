# Extractor aborts, and the store's first slot at a slot's end

## An extractor closed with its link read in flight

An extractor that enters READ with the last page of its list in hand asks
the page table for that page's next link in its first cycle. The close test
of READ looked at the registered `link_busy`, so when nothing else was left
to do, as with an aborted request, the extractor closed in the same cycle as
the link read went out. The reply came back in CLOSE and was never taken,
and `link_busy` stayed set into the next request, which then sat in READ for
good. The extractor took no further request.

In 2c3b69f a link read issued in the cycle counts as in flight for the close
test, and a simulation assertion fails any request taken with a read in
flight. Reading the bench's first failures on the mend showed two more
departures from the specification's abort rule, and both are mended too:

- An aborted extractor that waited in OPEN for buffer room held its done,
  and with it the request's pins, until the host made room. It now reports
  done in OPEN at once, since nothing is in flight there, and writes its last
  datagram when room frees (9b76c99).
- After an abort it still issued the next-link read at the start of READ
  (9b76c99), and SLOT_REQUEST had no abort test, so an abort registered with
  the first slot's entry started the second slot's read (cb8a122). Neither
  happens now.

## The store one slot late at a slot's end

sys40 takes the slot after the one in progress as the first slot of a new
board time. The core80 copy arrives a few ticks later, and core80 started
the merger at the first slot only while its own board time was still before
it, otherwise at the slot after board time. A decision in a slot's last tick
therefore started the merger, the page writer and the reclaim pointer one
slot late, and the leaves dropped that slot's hits although its primitive
frame counted them. In 2c3b69f power-up, a new epoch and a forward step take
the copy's first slot also when board time is already in it. After a core80
reset in mid-epoch the store still starts at the first slot after the
release. core80 tells the two apart because after its own reset the first
copy it takes already carries a time.

## Cases

| Case or bench | Before | After |
|---|---|---|
| `clock_loss_epoch_abort` | 60 of 68 events answered, e9a10000 to e9a10007 missing, all four extractors lost | 68 of 68 |
| `slot_end_epoch` | event 512 answered expired with 24 hits lost, `RECLAIM_SLOT` 0x3feddd against 0x3feddc, `LEAF_DROPS` 24 | pass |
| `slot_end_forward` | event 256 expired with 24 lost, `RECLAIM_SLOT` 0x40000f against 0x40000e, event 512 without its 24 hits, `LEAF_DROPS` 48 | pass |
| `tb_extract_spec`, `abort_waiting_for_room` | request taken with a link read in flight; done 3,008 cycles after the abort, 2,709 after the host resumed | done 2 cycles after the abort |
| `tb_extract_spec`, `abort_at_slot_reply` | a slot read of the second slot 2 cycles after the abort | no read |

Before is the RTL of eeaf07e for the first three rows, of 2c3b69f for the
done timing and of 9b76c99 for the slot read. The decisions of the slot-end
cases fall in tick 255 of their slot, except the power-up of
`slot_end_epoch` at tick 254, which passes on the old RTL too. The epoch
abort shows the fault only when an extractor's window starts after the last
hit of its first slot, so its windows are placed that way; with random
windows 2 of 8 seeds failed.

The model needed three changes to check these cases. After a new epoch the
reclaim pointer now follows the new store, a decision window opened by a
marker fixes the lanes' start to 1.5 us, and a data request that a new epoch
finds unanswered may be answered, expired or aborted, where the checker
takes an aborted answer only as a prefix of the data answer.
`clock_loss_forward_burst` was generated again with the second change and
moved four of its windows.

## Place and route

`flow/pnr.sh` with `NETLIST`, `PNR_DIR` and one thread per seed, eight seeds
side by side. The netlist of 2c3b69f, the first mend, routed on seeds 2, 5,
7 and 8 in about 30 minutes. Seeds 1, 3, 4 and 6 were stopped once they
climbed (lowest overuse 16, 239, 343 and 416 wires). The two later extractor
changes add an early done, an abort term and one state test. The netlist of
cb8a122, the head's RTL, has 43,051 LUT4 against 42,967 and routed on seed 8
only of seeds 1 to 15. Seed 15 came down to 1 overused wire at iteration
140, then climbed to 1,555 by iteration 299 and was stopped, and the others
climbed to thousands (lowest 38, 1,683, 623, 1,664, 1,160, 372, 198, 316,
654, 59, 2,303, 171 and 257 for seeds 1 to 7 and 9 to 14). Eight seeds on
the netlist of 9b76c99 were stopped in placement when cb8a122 followed. No
ECO was made.

| Clock | Target | 2c3b69f seed 2 | 2c3b69f seed 5 | 2c3b69f seed 7 | 2c3b69f seed 8 | cb8a122 seed 8 |
|---|---|---|---|---|---|---|
| sys40 | 40 | 54.7 | 56.8 | 58.2 | 53.6 | 58.8 |
| word80 left | 80 | 93.1 | 89.4 | 94.1 | 96.4 | 88.7 |
| word80 right | 80 | 86.8 | 83.8 | 84.5 | 83.9 | 76.4 |
| core80 | 80 | 69.2 | 67.2 | 59.6 | 62.8 | 66.4 |
| sram100 | 100 | 125.5 | 119.7 | 103.6 | 107.9 | 123.3 |
| tx125 | 125 | 124.5 | 145.0 | 131.7 | 120.8 | 121.6 |
| rx125 | 125 | 132.9 | 131.4 | 104.4 | 123.1 | 116.4 |

The core80 path of cb8a122 seed 8 runs from extractor 0's link-read valid
to the page table's link RAM, 82 columns away (15.05 ns, 13.04 ns routing).
On 2c3b69f it was an extractor's read offset to its `beyond_list` along the
SRAM edge (seed 2, 14.45 ns, 11.90 routing) and the page table's clear flag
to a pin table bank 51 columns away (seed 5, 14.88 ns, 13.41 routing).
word80 right misses on cb8a122 seed 8 through a lane's burst-buffer reset
flag fanning out 55 columns (13.10 ns, 11.98 routing), and rx125 on a
pointer synchronizer whose three cells sit in one column but route for
6.57 ns. Routing, not logic depth, sets every miss.

Hold passes on every routed seed, 116,891 endpoints on cb8a122 seed 8, worst
0.347 ns. On cb8a122 seed 8 the SRAM read capture takes 1.505 ns against
3.125 ns less setup, the write path 1.723 ns against 6.775 ns, the bus enable
reaches its pins by 7.618 ns against 9.35 ns, the closest asynchronous
crossing is rx125 to core80 at 5.192 ns against 8 ns, and `io_timing.py`
passes.

## Release checks on cb8a122

| Check | Result |
|---|---|
| CI cases | 50 of 50 pass, unit benches 12 of 12 (extractor bench 29 cases on two seeds) |
| Line coverage | 95.3 % of 4,105 lines, every case passing |
| Four-state run | passes, 33 groups, no control group with X or Z after reset |
| Netlist smoke case | passes, 20 of 20 events and 49 of 49 register replies; the copy with one LUT inverted fails on 6 frame CRCs |

The full-length runs were not repeated, and none of the new cases was run at
26 lanes.
