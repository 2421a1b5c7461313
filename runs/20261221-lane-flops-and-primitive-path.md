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
every select bit converged on eight flops. 0d5a466 shifts the frame up a
byte per data pull instead, and the byte on the line is the top byte. The
highest burst-buffer level was picked by one 24-way selection across the die
(`burst_lane`, 30 overused wires); 280e63b keeps a maximum per side.

## Not checked

Routed timing of any netlist here, and the effect of 0d5a466, 280e63b and
the lane decode table (3fda173) on routing, which the next runs measure.
