# Routing after the lane flop cuts, and the primitive path

These runs follow the routing-congestion record of ec22095. Every run used
nextpnr-ecp5 0.11 with the static placer and the SRAM and centre regions of
`flow/floorplan.py`, two threads, on a machine shared with simulations. None
finished routing, so the frequencies are nextpnr's estimates after placement.

## HeAP with a lower density limit

HeAP's `--placer-heap-beta` is the only density limit that nextpnr-ecp5
exposes, so we ran it on ec22095 at 0.55, 0.65 and 0.75 (cell placement
time-out 0, which the default limit needs on this netlist). None of the three
had finished the first iteration of the main analytical placer after 50
minutes, and they were stopped. The static placer stays.

## The lane's flops

The lane kept its nine 32-bit counters in a ring of 288 flops that shifted
every cycle. ccf4660 keeps them in a second LUT RAM beside the one the
register port reads, which takes 6,912 flops off the design for 192 more LUT
RAMs. 45518aa then gives each lane its own register of the side reset for
its logic, while the input DDR cells keep the shared side reset, so the reset
net of a side reaches 13 flops instead of about 11,000.

| Netlist | FF | Seed | Placement s | Wire after placement | core80 MHz | word80 L / R MHz | sram100 MHz | Router2 lowest overuse |
|---|---|---|---|---|---|---|---|---|
| ec22095 | 55,481 | 1 | 725 | 689,298 | 54.8 | 69.1 / 52.9 | 128.1 | 11,640 (seed 2) |
| ccf4660, counters in LUT RAM | 48,569 | 1 | 1,090 | 524,117 | 51.2 | 79.5 / 76.1 | 123.2 | 4,291 (iteration 15) |
| ccf4660 | | 2 | 926 | 531,220 | 56.9 | 85.8 / 75.4 | 140.8 | 3,928 (iteration 16) |
| 45518aa, lane reset registers | 48,593 | 1 | 1,035 | 538,613 | 53.9 | 81.4 / 76.4 | 123.2 | 7,089 (iteration 13) |
| 45518aa | | 2 | 810 | 534,215 | 56.3 | 80.2 / 71.3 | 120.4 | 6,451 (iteration 14) |
| 45518aa | | 3 | 931 | 530,979 | 55.0 | 74.6 / 77.6 | 134.9 | 4,175 (iteration 17) |

The placed wire length fell by a quarter and word80 rose from 53 to 69 MHz
to 71 to 86 MHz, so the lane flops were what held word80 back. core80 did
not move. Router2's lowest overuse fell to about a third, but every run then
climbed again (to 10,000 to 16,000 overused wires by iteration 30) and was
stopped. Router1 on 45518aa, seed 4, still had 234,947 of 288,293 arcs to
route after 3,186 s.

## Where router2 stalls now

We ran 45518aa, seed 2, again with `--router2-heatmap`. At iteration 10 the
overuse has moved from the lane edges to the lower middle of the die, where
the completion tracker, the region builders, the frame packer and the
primitive transmitters meet. Summed by unit:

```
3136 g_prim_tx[*].u_tx       (byte_select 779, frame 627, byte_next 599, held_bytes 523)
2247 g_lane[*].u_rx
 886 g_extract[*].u_extract
 663 frame_bytes[*]
 642 g_region[*].u_builder
 601 g_collect[*].u_collector
 323 accept_summary[*]
      of 15,064 overused wire uses
```

Each primitive transmitter picked the byte on the line from its 384-bit
frame with a 48-bit one-hot select and an AND-OR tree, so every frame bit and
every select bit converged on eight flops. 0d5a466 shifted the frame up a
byte per data pull instead, so that the byte on the line is the top byte, but
it made placement worse (below) and ba94d76 reverts it. The
highest burst-buffer level was picked by one 24-way selection across the die
(`burst_lane`, 30 overused wires); 280e63b keeps a maximum per side.

## A decode table in block RAM per link

3fda173 decoded every link from a 1024-entry table in one DP16KD, which took
about 3,200 logic cells off the design (179 block RAMs). On four seeds the
placed wire rose from about 530,000 to 620,000 to 645,000, word80 fell to
41 to 67 MHz and router2 had more overuse at every iteration than on 45518aa
(13,057 against about 8,000 at iteration 9). Each link's logic was pulled
towards the block RAM rows and away from its pins, so cf16227 takes the
tables out again.

## Legalisation after the primitive change

Every netlist from 0d5a466 on legalises badly. The static placer's strict
legalisation adds about 300,000 to the wire length, against 195,000 on
45518aa, and router2 then starts from far more overuse (14,000 to 17,000
overused wires at iteration 10 on cde431a, seeds 1 to 3, against 7,450 on
45518aa, seed 2). Its congestion map is spread over the whole die again, with
the lanes (7,239 of 34,342) on top. Between 45518aa and cde431a only the
primitive transmitter's shifting frame (0d5a466) and the per-side burst
level (280e63b) changed. An A/B placement without 0d5a466 follows below.

## Paths in the placed design

nextpnr lists no path until routing finishes, so `scripts/placed_paths.py`
walks a placed netlist (`--no-route --write`) with nextpnr's pre-routing
distance formula and rounded cell delays. On cde431a, seed 1 (estimates
core80 68.5, word80 53.5 and 68.3 MHz), it named:

```
core80  17.07 ns  u_core_time.new_epoch -> u_page_table.clear -> u_writer.spare_valid
                  -> u_page_table.overrun_now -> u_writer.slot_free -> u_merge.load
                  -> u_merge.head_valid -> u_merge.side_value   (13 LUT levels)
word80  16.83 ns  g_lane[9].u_rx.clearing (8,87) -> counter RAM placed at (49,43)
                  -> g_lane[9].stat_value_held (8,76)
word80  13.35 ns  g_lane[13].u_rx.dead at (100,73) -> close logic at (111,31)
sys40   20.48 ns  summary collector FIFO -> tracker masks in LUT RAM -> accept_summary
```

3c982a0 puts a four-entry FIFO between the merger and the page writer, so
the writer's ready is registered. 003e4b3 lets the lane's aligned and dead
flags reach their core80 synchronizers through per-lane copies, which had
pulled the dead flag 40 rows away from the closing logic that reads it. The
lane counter RAM drifting to the middle of the die is not explained. sys40
still has 4.5 ns of slack at 40 MHz.

## The A/B placement

We placed 44de22f with 0d5a466 reverted, which is the RTL of ba94d76, on
seeds 1 and 2:

| Netlist | Seed | Legalisation adds | Wire after placement | core80 MHz | word80 L / R MHz | sram100 MHz |
|---|---|---|---|---|---|---|
| cde431a, shifting frame | 1 | 330,735 | 658,072 | 68.5 | 53.5 / 68.3 | 119.6 |
| cde431a | 2 | 302,805 | 631,558 | 64.8 | 55.1 / 63.9 | 130.2 |
| ba94d76, one-hot select | 1 | 190,482 | 532,118 | 66.6 | 73.1 / 79.8 | 128.1 |
| ba94d76 | 2 | 196,119 | about 530,000 | 68.6 | 84.3 / 73.5 | 119.6 |

So the shifting frame caused the bad legalisation, and ba94d76 takes it out
again. With the merger FIFO and the copied lane flags, core80 rose from 51 to
57 MHz on 45518aa to 67 to 69 MHz. `scripts/placed_paths.py` on ba94d76,
seed 1, now names these paths:

```
core80  16.29 ns  g_core_time.u_time.dst_rst (41,51) -> net stack receive FIFO (104,13)
core80  15.60 ns  extractor 0 next_rd_valid -> page table next-table pick -> block RAM address
word80  14.22 ns  counter bridge place register (42,61) -> lane select (9,8) -> answer
sys40   17.14 ns  tracker accept_summary -> accept_valid -> builder mine -> saturated enable
```

`20261221-placement-ba94d76-seed1.png` is that placement, with the colours of
the earlier pictures.

Router2 on ba94d76 reached its lowest overuse at iteration 13 or 14 on three
seeds (4,902 on seed 1, 5,114 on seed 2, 5,238 on seed 3) and then climbed
again, as before. Router1 on seed 4 (estimates core80 72.2, word80 82.3 and
77.3, sram100 124.2 MHz) still had 230,229 of about 288,000 arcs to route
after 2,315 s and was stopped. The heatmap of seed 3 at iteration 13 has
the overuse in the lower middle of the die (x 32 to 72, y 64 to 96), where
the four primitive transmitters now sit beside the frame packer rather than
beside their pins:

```
2795 g_prim_tx[*].u_tx     855 frame_bytes[*]     584 g_collect[*].u_collector
 558 g_region[*].u_builder 424 u_tracker          371 accept_summary[*]
1199 g_lane[*].u_rx        422 u_merge.u_left     229 g_extract[*].u_extract
      of 10,608 overused wire uses
```

The primitive path holds more than half of it, the lanes about a ninth.

## Regions at the die edges

With the lane, counter-bridge and collector regions of `flow/floorplan.py`
added to the SRAM and centre regions (003e4b3, seed 1, and all regions), the
strict legalisation ran for more than 20 minutes on all three runs and was
stopped, as on earlier netlists. We then tried the two primitive regions
alone beside the SRAM and centre regions on ba94d76 (seeds 1 and 2), to pull
the transmitters back to their pins: the strict legalisation of 69,082 cells
stalled there too and was stopped after 22 minutes. Every region at a die
edge stalls it, while the SRAM region under the top edge does not, and we
have not found why at first. With flops left free to follow their LUTs
(308c22d), the primitive regions legalised in minutes (ba94d76, seed 1,
estimates core80 73.1, word80 85.3 and 72.8, sram100 126.1 MHz, placed wire
562,919), while the lane regions still stalled for more than 25 minutes.
Routing was worse with the primitive regions, though: router2 had 10,864
overused wires at iteration 10 against 6,679 without them, because the frame
bus then runs from the packer to both die edges. `flow/pnr.sh` therefore
keeps the SRAM and centre regions only.

## Not checked

Routed timing of any netlist here.
