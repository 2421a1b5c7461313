# Region map and LANE_ENABLE per slot

The whole design of bb17b76 did not route on seventeen seeds, and the
region-map re-sum was one of the parts added where the earlier routes were
congested. It kept every accepted summary in a block RAM and, when a slot
that had taken summaries under an older map completed, held the tracker for
up to 28 sys40 cycles while it summed the slot again.

We replaced it with copies of the settings per slot. The tracker opens slot
S+8 when it completes slot S and then copies the region map and
`LANE_ENABLE` into the slot's entry, so every summary of a slot is added under
one map and no slot is ever summed twice. The same change gives the tracker
the per-slot enable that the interface asked for, takes the wait on the
slot-information FIFO out of the completion test (the information is now
dropped and counted while core80 is in reset), and adds the counter of
dropped summaries. The builders lose their restart port.

## Figures

The primitive path alone was run with `rtl/prim/ooc/run.sh` (synth_ecp5
-nowidelut, nextpnr-ecp5 out of context, clocks a third above their own) on
d7ff5b4, the parent of this change, from an exported copy of that tree, and on
82ddbc7, seeds 1 and 2 each.

| Figure | d7ff5b4 | 82ddbc7 |
|---|---|---|
| LUT4 | 6,182 | 5,970 |
| CCU2C | 491 | 504 |
| TRELLIS_DPR16X4 | 323 | 353 |
| TRELLIS_FF | 4,591 | 4,448 |
| DP16KD | 1 | 0 |
| nextpnr LUT4 total, RAM and RAMW included | 9,102 | 9,096 |
| TRELLIS_COMB after placement | 9,352 | 9,328 |
| sys40 Fmax, seeds 1 and 2, MHz (target 53) | 77.9, 78.8 | 82.0, 83.4 |
| word80 left / right Fmax, seeds 1 and 2, MHz | 139.6 / 129.5, 135.9 / 139.3 | 128.0 / 138.1, 132.9 / 138.3 |
| core80 Fmax, seeds 1 and 2, MHz | 234.3, 252.8 | 205.5, 178.0 |

Each unit alone (`read_slang`, `synth_ecp5 -nowidelut`, 24 lanes):

| Module | d7ff5b4 | 82ddbc7 |
|---|---|---|
| `completion_tracker` | 624 LUT4, 103 CCU2C, 50 DPR16X4, 540 FF | 744 LUT4, 119 CCU2C, 80 DPR16X4, 580 FF |
| `region_resum` | 309 LUT4, 3 CCU2C, 1 DP16KD, 178 FF | removed |
| `primitive_builder`, each of 8 | 92 LUT4, 20 CCU2C, 9 DPR16X4, 54 FF | 80 LUT4, 20 CCU2C, 9 DPR16X4, 54 FF |

The copies cost 30 DPR16X4 (the map at the item's index, the enable mask at
the item's index and at the oldest slot) and the two 32-bit counters about 16
CCU2C. The tracker still takes one summary per sys40 cycle, and its completion
test reads the oldest slot's enable mask from a register, so the collectors'
ready path gained no LUT RAM read. In the nextpnr count the LUT RAM weighs six
LUTs per cell, so the path comes out level in logic cells while losing its
block RAM, the re-sum's 28-cycle hold and about 140 flops.

## Whole design

`make synth` and `make pack` (24 lanes) on both commits:

| Figure | d7ff5b4 | 82ddbc7 |
|---|---|---|
| LUT4 | 40,617 | 40,364 |
| CCU2C | 9,502 | 9,499 |
| TRELLIS_DPR16X4 | 1,021 | 1,051 |
| TRELLIS_FF | 46,436 | 46,259 |
| DP16KD | 155 | 154 |
| TRELLIS_COMB at pack | 65,788 | 65,709 |
| carry feed cells | 0 | 0 |

The whole design is 79 logic cells, 177 flops and one block RAM smaller.

## Not run

Neither commit was placed or routed, so whether the congestion near the
primitive path eased is not known. The core80 figure of the out-of-context run
only covers the read side of the slot-information FIFO, and its fall from
234 and 253 MHz to 206 and 178 MHz is against a 107 MHz target.
