# First routed design, after the primitive frame store

These runs follow the record of the lane flops and the primitive path. Every
run used nextpnr-ecp5 0.11 with the static placer and router2, two threads,
on a machine shared with simulations and other seeds. Two of them routed
completely, and their figures are the first routed ones of the whole design.
Neither meets every clock.

## The primitive frame store

On ba94d76 more than half of router2's overuse lay in the primitive path, where
every transmitter held its 384-bit frame twice (sys40 capture and word80 frame
register) and picked the byte on the line with a 48-way AND-OR. 6a9ec6c keeps
up to eight frames in one LUT-RAM store beside the frame packer and forwards
each as seven 64-bit words into a 16-word dual-clock FIFO per transmitter
(`rtl/prim/primitive_path.rst`). The path alone, out of context
(`rtl/prim/ooc/run.sh`, seed 1):

| Figure | f2f960a | 6a9ec6c |
|---|---|---|
| LUT4 | 6,285 | 5,969 |
| TRELLIS_FF | 7,444 | 4,388 |
| TRELLIS_DPR16X4 | 206 | 323 |
| logic cells after placement | 8,613 | 9,147 |
| placed wire length | 53,881 | 32,295 |
| word80 left / right, sys40 MHz | 123.1 / 137.1, 78.1 | 130.5 / 134.9, 81.8 |

On the whole design the flops fell from 48,753 to 45,697 and the logic cells
at packing rose from 63,709 to 64,244, because a LUT RAM weighs six cells.
The wire after placement fell from 531,000 to 541,000 (ba94d76) to 495,000 to
510,000, and router2's lowest overuse fell from about 5,000 to between 0 and
711 overused wires.

## Seeds

| Run | Netlist | Regions | Seed | Wire after placement | Router2 lowest overuse (iteration) | Routed |
|---|---|---|---|---|---|---|
| fr_s1 | 6a9ec6c | SRAM, centre | 1 | 502,586 | 318 (34) | no, climbing, stopped |
| fr_s2 | 6a9ec6c | SRAM, centre | 2 | 509,321 | 711 (25) | no, stopped |
| fr_s3 | 6a9ec6c | SRAM, centre | 3 | 500,884 | 23 (116) | no, climbed to 1,177 by iteration 204 |
| fr2_s7 | 6a9ec6c | SRAM, centre | 7 | 494,698 | 0 (120) | **yes**, in 1,951 s |
| rc_s1 to s6 | 79dd15f | SRAM, centre | 1, 2, 3, 5, 6 | 505,809 to 522,275 | 504 to 3,200 | no, stopped |
| st_s1 to s3 | 79dd15f | SRAM only | 1 to 3 | 511,799 to 525,202 | 263 to 1,060 | no, stopped |
| nf_s1 | 79dd15f | none | 1 | 530,878 | 556 (32) | no, stopped |
| nf_s2 | 79dd15f | none | 2 | 508,935 | 0 (97) | **yes**, in 1,834 s |

79dd15f adds register copies of the core80 reset for the large units and
raises the LATENCY floor; its netlist is 4 flops larger. Router1 on 6a9ec6c,
seed 4, still had 257,951 of 288,182 arcs to route after 2,024 s and was
stopped. Routing the placement of 79dd15f, seed 3, again without placing it
(`--no-place`) gave 562 overused wires at best with the default weights and
about 440 after 300 iterations with `--router2-alt-weights`. HeAP with a
density limit of 0.75 had not finished placing when it was stopped.

The two runs that routed have the shortest wire after placement of their
netlists, and no run above about 510,000 routed. Every run that failed
reached its lowest overuse within 40 iterations and then climbed. At the
lowest point of fr_s3 the overused wires were short ones (H02, V02, H06, V06)
around the register block and the settings bridges, in x 40 to 56, y 74 to
85; on 79dd15f, seed 3, they were in x 60 to 90, y 27 to 48, among the
extractors, the right subtree and the settings bridges.

## Routed figures

| Clock | Target MHz | nf_s2 (79dd15f, no regions) | fr2_s7 (6a9ec6c, SRAM and centre regions) |
|---|---|---|---|
| sys40 | 40 | 58.2 | 65.7 |
| word80 left | 80 | 75.7 | 76.2 |
| word80 right | 80 | 75.9 | 69.6 |
| core80 | 80 | 70.6 | 73.6 |
| sram100 | 100 | 91.3 | 144.6 |
| tx125 | 125 | 132.9 | 110.3 |
| rx125 | 125 | 143.6 | 124.3 |

Utilisation of nf_s2: 64,254 of 83,640 logic cells (76 %), 45,701 FF (54 %),
154 of 208 DP16KD, 127 I/O, 1,005 RAMW. Every clock crossing that
`scripts/timing_summary.py` lists has its routed delay inside its bound
(worst core80 to tx125, 6.82 ns against 8 ns). `ecppack --compress` made a
1.7 MB bitstream from nf_s2 in 4 s. Hold is not analysed (hold-check record).

Worst paths of nf_s2, from the timing report:

```
word80_left  13.21 ns, 12 levels, 10.35 ns routing
  g_lane[6].u_rx.open_slot -> watermark_passed (carry) -> close_late -> close_dead
  -> sum_valid -> close_now -> floor_write -> entry LSR
word80_right 13.18 ns, the same path in g_lane[18]
core80       14.17 ns, 25 levels, 10.33 ns routing
  g_extract[0].u_extract.window_start -> distance (carry) -> u_sram port 0
  response FIFO -> stop_found ...
sram100      10.95 ns, u_sram.urgent -> issue_write -> u_write_fifo.mem_read
  -> write FIFO block RAM CEB (2.44 ns of routing to the block)
tx125        7.53 ns, rst_tx125 at (64, 71) -> u_tx_mac.fetch at (111, 68)
```

The tx125 reset path is the one 7f61465 gives its own register copy. The SRAM
controller meets 144.6 MHz where the SRAM region holds it (fr2_s7) and misses
100 MHz without it, so the regions stay in the default flow.

![Placement of nf_s2](20261221-placement-79dd15f-seed2-routed.png)

Orange: lanes and their bridges, light blue: merge subtrees, dark blue: merge
root and page writer, red: SRAM controller, purple: page table and request
queue, green: extractors, cyan: network stack, yellow: primitive path, brown:
register block, grey: other.

Both runs used the flow of `flow/pnr.sh` with two threads: on a checkout of
79dd15f, `FLOORPLAN=0 make pnr SEED=2`, and on 6a9ec6c, `make pnr SEED=7`.

## The head netlist does not route yet

bb17b76 adds the counter baselines to the register block, the region-map
re-sum, the lane counter clear and the tx125 reset copy: 40,057 LUT4 and
46,008 FF against 39,563 and 45,701, and in the flattened netlist the register
block grows from 1,338 to 1,863 logic cells and `region_resum` takes 302. On
seventeen seeds (1 to 9 with the SRAM and centre regions, 1 to 8 without
regions) its wire after placement was 522,018 to 567,524, above every run that
routed, and router2's lowest overuse was 756 to 5,361 wires, reached by
iteration 30 and followed by a climb on every seed. Routing an earlier
placement without timing-driven costs (`--no-tmdriv`, route only) reached 895
overused wires, worse than with them.

To see which addition costs the routes, two variants of the head were
synthesized outside the repository and placed and routed on four of the same
seeds: without the counter baselines (the register block of 79dd15f), and
without both the baselines and the region-map re-sum.

| Seed | Head | Without baselines | Without baselines and re-sum |
|---|---|---|---|
| 2, regions | 523,749 wire, 793 lowest overuse | 510,872, 1,282 | 501,516, 398 |
| 6, regions | 538,579, 804 | 518,249, 2,129 | 509,927, 12 (iteration 84) |
| 8, regions | 522,018, 765 | 514,341, 1,682 | 507,562, 1,246 |
| 7, no regions | 546,936, 756 | 522,992, 1,375 | 524,808, 82 (iteration 70) |

Taking out the baselines shortens the placed wire by 10,000 to 24,000 but
does not help the router, while taking out both brings two of the four seeds
within 100 overused wires, as close as the runs that routed. None of the
variants finished routing in the time left, and neither is in the repository.

## Not done

The head netlist has not routed, so its frequencies are not known. No hold
analysis, no timing closure, and the fixes for the worst paths above are
open.
