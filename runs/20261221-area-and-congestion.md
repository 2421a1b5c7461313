# Area changes against routing congestion, and the carry and RAM mapping faults

This record follows the first routed design. Between d7ff5b4 and the head we
took out the counter baselines (each unit clears its own counters), replaced
the region-map re-sum by copies per slot in the tracker, moved the lane
counters into one block-RAM store per side, replaced the 1,192-bit status bus
by a read chain of slices beside the units, and shrank the lane (pair copies
of board time and settings, the payload read in the write cycle). Every run
used `flow/pnr.sh` (static placer, router2, two threads, SRAM and centre
regions unless noted) on a machine shared with simulations at a load of 10
to 30 on 15 cores.

## Runs

| Run | Netlist | LUT4 / CCU2C / DPR16X4 / FF | Logic cells | Wire after placement | Router2 lowest overuse (iteration) |
|---|---|---|---|---|---|
| trial, seeds 1 to 4 | d7ff5b4 with the counter, region and lane-counter changes | 39,537 / 9,505 / 651 / 45,870 | 62,494 (74 %) | 508,475 to 521,392 | 899 to 1,674 (20 to 25), then climbing to 6,500 to 9,300 |
| 7f49b1d, seeds 1 and 2 | the same with the latency, housekeeping and hold work | 40,411 / 9,605 / 651 / 46,166 | 63,568 (76 %) | 515,760, 516,511 | 1,264 (21), 1,350 (24) |
| 7f49b1d, seed 3 with heat maps | | | | 515,197 | 1,817 (18), 4,229 by 32 |
| 2f57dd4, seeds 3 and 4, SRAM region only | with the status chain, the smaller lane and the two mapping fixes below | 42,806 / 10,082 / 673 / 43,009 | 67,049 (80 %) | 494,306, 480,907 | 623 (33), 593 (34), then climbing to 3,750 and 5,500 |
| 2f57dd4, seeds 5 and 6, no regions | | | | 504,377, 508,753 | 516 (36), 1,015 (26), then climbing to about 4,000 |
| 2f57dd4, seeds 1 and 2, SRAM and widened centre regions | | | | 505,775, 491,529 after 5 and 10 refinement iterations | stopped after 45 minutes still refining the placement |

With the SRAM and centre regions the placed wire hardly fell, and the router
still reached its lowest overuse early and then climbed on every seed, as on
bb17b76. The area taken out of the lanes (about 3,700 packed logic cells with
the counter store and the smaller lane) did not move the routes, because the
congestion is not in the lane strips. Each run was
`PNR_DIR=build/pnr HEATMAP=1 flow/pnr.sh <seed>`, with `FLOORPLAN_REGIONS`
or `FLOORPLAN=0` where noted, on the netlist of `make synth`.

## Where the router stalls

The router2 heat maps of 7f49b1d seed 3 put three quarters of the overused
wires in the centre of the die, x 56 to 80 and y 16 to 56, just below the
SRAM region. By net, at iteration 20 (1,900 overused wires):

```
556 extractors       457 request queue      402 register block
331 settings copies  329 page table         269 lanes
129 status_held      100 flash window data   82 reclaim pointer
```

The lanes, which earlier records named, now carry a small share. The
status read chain (2da7528) takes `status_held` and 1,160 status wires away
from the register block; the extractors, the request queue, the page table
and the settings copies remain. 

## The centre region

The centre region of `flow/floorplan.py` held the merge root, page writer,
page table, queue and extractors in x 30 to 96, y 8 to 84. On 2f57dd4 its
block RAM was 106 of 116 sites, above the 85 % fill limit, so the default
flow stopped before placement; the region is now x 22 to 104 (106 of 144).
Seeds 3 and 4 ran with the SRAM region alone. Their placed wire fell from
about 516,000 to 494,306 and 480,907, and router2's lowest overuse from
1,264 to 1,817 on 7f49b1d to 623 and 593, about a third. The overuse still
sits in the upper middle of the die, around the SRAM region, and still
climbs after iteration 34. At the lowest point of seed 4:

```
215 extractors   157 request queue   147 page table   72 network stack
 58 settings      51 reclaim pointer  36 lanes         35 register block
```

![Router2 overuse of 2f57dd4, seed 4, at its lowest iteration](20261221-congestion-2f57dd4-seed4.png)

White is no overused wire and full red the most; the outlines are every
region of the floorplan script, of which only the SRAM region was applied.

Without any region seed 5 came lowest of all, 516 wires, and seed 6 reached
1,015. With the widened centre region the placer's refinement ran for more
than 40 minutes on both seeds, where the runs without it took under 20, and
they were stopped. The default flow now applies the SRAM region alone.

## Two mapping faults found on the way

The smoke case on the synthesized netlist answered no register request. Our
carry map leaves chain heads and taps in a form that abc9's view of CCU2C
does not share, and abc9 folded a pair of range tests in the register
parser into a constant (a nine-bit `i >= 11 && i < 140` shows it, 129 of
512 inputs wrong). The chains now pass LUT mapping as blackboxes
(`flow/carry_hide.v`), which takes the 129 to 0, and `make carry` runs that
pair through the whole flow with a planted run that leaves the chains
visible. The whole design's CCU2C rose from 9,605 at 7f49b1d to 10,082 at
2f57dd4, against the lane changes that took some out, so hiding the chains
costs several hundred CCU2C that abc9 used to merge or drop.

The banked tables that clear the slot, pin and information tables in 1,024
cycles after a reset read their banks into an array of registers, which
Yosys took for a memory of its own, so every bank became an asynchronous
LUT RAM: 80,834 LUT4 and 11,937 DPR16X4, 206 % of the device. Each bank now
has its own read register and maps onto block RAM (165 DP16KD). nextpnr
packed the 206 % netlist without an error, so `make pack` now fails on any
resource above the device's count. The banks' multiplexers still cost about
2,800 LUT4 beside the page table, in the congested area.

## Not done

None of these netlists routed, so there are no new timing, hold,
crossing or I/O figures; the head's worst paths are unknown. The runs used
2f57dd4, which lacks the clock-loss merge (5cd645a, about 280 more LUT4).
