# Routing at 83, 78 and 72 % of the logic cells

Each netlist below was placed with `flow/pnr.sh` (static placer, nextpnr-0.11.1)
on two to four seeds side by side, on a machine shared with simulations at a
load of 5 to 10 on 15 cores. None of them finished routing in the time we gave
it, so every frequency here is nextpnr's estimate after placement.

| Netlist | TRELLIS_COMB | Placement s | core80 MHz | sram100 MHz | word80 MHz | Routing |
|---|---|---|---|---|---|---|
| 1aa9948, eight globals | 69,684 (83 %) | 852 to 945 | 52.0 to 62.7 | 57.9 to 91.7 | 60.4 to 69.6 | router1 248,752 arcs left after 1,456 s; router2 stuck near 25,000 overused wires |
| b339373, own carry map | 66,073 (78 %) | 662, 745 | 59.2, 64.2 | 82.3, 87.7 | 56.1 to 67.5 | router1 62,860 arcs left after 7,971 s, gaining about 5 arcs a second |
| 0a798b8, smaller lanes | 60,813 (72 %) | 698 to 794 | 52.4 to 59.3 | 65.3 to 71.4 | 53.5 to 74.2 | router1 62,834 arcs left after 5,890 s; router2 lowest at 18,494 overused wires (iteration 9), then rising |
| 0a798b8, SRAM and centre regions | 60,813 (72 %) | 949 | 60.3 | 120.4 | 54.5, 61.7 | router1 stalled near 194,000 arcs |

Router1 gains quickly at first and then spends most of its time ripping up
the same areas. Router2 shows the same thing as a plateau of overused wires.
So the limit is local congestion rather than the total, and cutting cells
alone did not fix it.

## Where the router got stuck

We ran router2 on the 72 % netlist with `--router2-heatmap`. The overused
wires sit in two patches, one on each side, between x 6 and 30 and between
x 84 and 114, both in the upper half of the die (y 18 to 66), which is where
the lanes of each side, their summary collector, their counter bridge and
their merge subtree meet. The nets with the most overused wires at iteration 10
were:

```
151 rst_word80_right
137 rst_word80_left
 90 g_stat[0].u_bridge.place[0]
 73 g_collect[0].u_collector.granted[4]      (and the other 47 grant bits, 40 to 70 each)
 58 g_lane[12].u_rx.board_valid_seen
 56 g_lane[12].u_rx.board_time ... carry chain
 47 side_board[32]
```

The summary collector chose among 24 sources of 85 bits with a one-hot
grant, so every grant bit reached a column of gates beside every lane. The
counter bridge did the same with 12 counter values of 32 bits, and board
time and the side settings went from one register to twelve lanes in one
cycle.

## What followed

- c9e4183: the collector became a chain of stages, one beside each lane,
  and each lane registers its counter index and value.
- 7eef878 and 0f7ae7a: each lane registers its own copy of board time, the
  valid flag and the settings it uses; the page table and the queue take
  their settings through registers of their own, and the status words are
  registered before the register block selects among them.
- The SRAM and centre regions of `flow/floorplan.py` can now be applied alone
  (`FLOORPLAN_REGIONS`). With them the sram100 estimate went from 65 to 71 MHz
  to 120 MHz on the same netlist, while the static placer still legalised in a
  few minutes.

The first netlist with these changes (0f7ae7a, 61,590 TRELLIS_COMB) also gave
every lane its own copy of its side's reset. On it the static placer's strict
legalisation ran for more than 25 minutes on all four runs, with and without
regions, and they were stopped. Two lanes whose pins share an I/O tile (for
example lanes 8 and 9 at X0/Y50) then gave their input DDR cells different
reset nets, which we suspected, so ec22095 gives the lanes the shared side
reset again. On ec22095 three of four seeds legalised in a few minutes, but
seed 4 was still legalising after 35 minutes, so the suspicion is not
confirmed and the legaliser remains a risk on this netlist.

| ec22095, 61,744 TRELLIS_COMB (73 %) | Placement s | core80 MHz | sram100 MHz | word80 MHz | Routing |
|---|---|---|---|---|---|
| seed 1, SRAM and centre regions | 725 | 54.8 | 128.1 | 52.9, 69.1 | router1 267,770 arcs left after 810 s |
| seed 2, SRAM and centre regions | 849 | 54.8 | 108.3 | 53.0, 67.8 | router2 lowest at 11,640 overused wires (iteration 12), 15,912 at iteration 17, stopped |
| seed 3, no regions | 687 | 53.5 | 79.5 | 57.9, 63.7 | router1 200,209 arcs left after 577 s |
| seed 4, SRAM and centre regions | not finished | | | | legalisation still running after 35 min, stopped |

Router2's plateau dropped from 18,494 to 11,640 overused wires, so the local
stages and copies took away about a third of the congestion, but not enough
for either router to finish. The SRAM region holds the sram100 estimate above
100 MHz on both seeds that used it. core80 and word80 did not move, which
points at paths that the heatmap does not show; without a routed design
there is no critical path report to name them.

`20261220-routing-congestion-seed1.png` is the placement of ec22095, seed 1,
with the SRAM and centre regions (written by a twin run with `--no-route`,
placement 678 s, the same estimates as the routing run). The colours are
those of the earlier placement record, and every region that
`flow/floorplan.py` writes is outlined, although only the SRAM region under
the top edge and the centre were applied. The SRAM controller (red) now sits
under its pins, and the lanes (orange) still take the whole periphery.

Not checked: routed timing of any of these netlists. The router1 runs on
0a798b8 and ec22095 were still routing when this record was written.
