# Flash and I2C units: size, speed and packing

We added `flash_spi` and `i2c_master` on core80 and wanted to know what they
cost and whether they come near any critical path. Each unit was synthesized
alone with `flow/synth.tcl` and placed and routed out of context at 107 MHz
(`make ooc`, heap placer, seed 1), and the whole design was synthesized and
packed with `make synth pack` before and after the units went in.

The first version kept its own copy of every register request and echoed
written data in its answers. The register block already holds the request
until the answer, and the register protocol ignores the data of a write
answer, so both were dropped (1f76e70).

    Info: Max frequency for clock 'clk': 136.54 MHz (PASS at 107.00 MHz)    flash_spi, 1f76e70
    Info: Max frequency for clock 'clk': 180.86 MHz (PASS at 107.00 MHz)    i2c_master, 1f76e70

| Unit, commit | LUT4 | CCU2C | FF | DP16KD | core80 Fmax |
|---|---|---|---|---|---|
| `flash_spi`, 2b0c241 | 484 | 34 | 260 | 1 | 124.7 MHz |
| `flash_spi`, 1f76e70 | 381 | 34 | 220 | 1 | 136.5 MHz |
| `i2c_master`, 2b0c241 | 419 | 9 | 130 | 0 | 178.0 MHz |
| `i2c_master`, 1f76e70 | 381 | 9 | 130 | 0 | 180.9 MHz |
| `i2c_master`, 9024857, with the SCL hold limit | 403 | 17 | 145 | 0 | 185.8 MHz |

At 1f76e70 the worst flash path runs from the byte position through the
position comparison on a carry chain and the window address into the block
RAM (7.3 ns against 12.5 ns). The whole design, with the units
of 2b0c241:

| Figure | d7ff5b4 | 2b0c241 |
|---|---|---|
| LUT4 | 40,617 | 41,419 |
| CCU2C | 9,502 | 9,549 |
| TRELLIS_FF | 46,436 | 46,827 |
| DP16KD | 155 | 156 |
| logic cells at pack | 65,788 (78.7 %) | 66,684 (79.7 %) |
| USRMCLK | 0 | 1 of 1 |
| I/O | 127 | 127 |

`scripts/netlist_ports.py` found every inout still an inout, and the pack has
no carry feed cells. The whole design was not placed or routed with the
units, so their effect on the congested routes is unknown, and the I/O timing
of the flash pins through `USRMCLK` is not analysed by nextpnr at all.
