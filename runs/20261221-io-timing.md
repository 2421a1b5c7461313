# Routed I/O timing and the interface budgets

The sign-off asks for a timing budget on every external interface with its
assumed figures marked. Until now only the SRAM had one, written before any
route with an ODDRX1F pad time of 3.0 to 5.0 ns assumed, and the RGMII delays
rested on the 25 ps tap alone. We wrote `scripts/io_timing.py`, which reads a
routed design back into nextpnr-ecp5 and adds the routed pip delays between
each pad and its I/O register to the Trellis grade 8 figures of the IOLOGIC
and PIO cells, and derived the budgets of `doc/io_budgets.rst` from its report.
`flow/pnr.sh` now writes `io_timing.txt` beside `hold.txt` and fails the run
when the analysis fails.

## The routed design

No netlist after 79dd15f has routed, so we used 79dd15f seed 2 without
regions, the design of the hold-analysis record. Its pad cells match the head: `sram_phy`,
`net_rgmii_io`, `link_phy`, the primitive ODDRX2F, the clock plan and the
constraints have not changed at the pads since. The run took 1 min 20 s
(`python3 scripts/io_timing.py build/pnr79/seed_2/routed.json --lpf
constraints/provins.lpf`), almost all of it nextpnr reading the design:

```
| SRAM | out ODDRX1F | sram100 | 24 | 2.825 / 2.859 |  |
| SRAM | out ODDRX1F | sram100_rd | 36 | 2.825 / 2.859 |  |
| SRAM | enable fabric | sram100_rd | 36 | 3.549 / 8.912 |  |
| SRAM | in IDDRX1F | sram100_rd | 36 |  | 0.981 / -0.429 |
| RGMII receive | in IDDRX1F | rgmii_rxc | 5 |  | 0.155 / 0.447 |
| RGMII receive | clock in | rgmii_rxc | 1 | arrival 1.176 / 1.226 |  |
| RGMII transmit | out ODDRX1F | tx125 | 6 | 2.825 / 2.859 |  |
| lanes | in IDDRX2F | edge160_left | 12 |  | 0.521 / -0.139 |
| lanes | in IDDRX2F | edge160_right | 12 |  | 0.371 / 0.011 |
| primitives | out ODDRX2F | edge160_right | 2 | 2.530 / 2.536 |  |
| busy | out fabric | core80 | 1 | 5.758 / 6.479 |  |
clock cells without a figure, counted as zero: DCCA, ECLKBRIDGECS, ECLKSYNCB, TRELLIS_ECLKBUF, dedicated edge-clock wiring
input delay cell stepped at run time, its taps not included: 30 pins
pins analysed: 102
io timing: PASS
```

102 pins were traced and 25 are listed with the reason they carry no budget
(PLL references, straps, lamps, the flash, I2C, the unused management pins
and the six SRAM pins held at one level).

## What changed in the SRAM budget

| Figure | Before (assumed) | Routed 79dd15f seed 2 |
|---|---|---|
| ODDRX1F pad time | 3.0 to 5.0 ns | 2.825 to 2.859 ns |
| Spread between ODDRX1F outputs | 0.3 ns | 0.034 ns |
| IDDRX1F window at the pin | 1.0 before, 1.0 after | 0.981 before, 0.429 before the edge |
| Read capture setup, hold | 1.875, 2.625 ns | 3.935, 3.779 ns |
| Bus enable, sram100_rd edge to pad | 4.3 ns route (unit run) | 3.549 to 8.912 ns |
| Bus enable setup margin at the SRAM | not derived | 0.438 ns |

The enable is the surprise. One fabric register drives 36 inverters, one per
tristate input, and in the whole design they are spread along the top edge,
so `sram_dq[33]` gets its enable 8.912 ns after the sram100_rd edge and
`sram_dq[0]` 4.231 ns. The budget allows 9.35 ns, and the script now fails a
routed design that exceeds it. Our debug bench, which delays the enable on its
own, brackets that limit:

| Debug bench corner (pad time, enable) | Result |
|---|---|
| 2.825, 3.549 (routed early) | PASS |
| 2.859, 8.912 (routed late) | PASS |
| 2.825, 9.3 | PASS |
| 2.825, 9.6 | FAIL, `sram_nobl: write data setup violated` |

The unit bench `tb_sram_spec` passed at an `OUT_DELAY` of 3.35 ns (routed pad
time plus the 0.5 ns trace), below its usual lowest run of 3.5 ns, and its
`+break` run failed as it must. A tristate register in each pin's IOLOGIC would
give the enable the data's pad time; that RTL change was not made here.

## Seeing it fail

We kept the extracted graph, marked the route into `sram_a[5]`'s pad as
missing and gave `lane_p[7]` an I/O standard without a figure. The analysis
failed on both pins and on nothing else:

```
cannot analyse: lane_p[7]: no input buffer figure for HSUL12
cannot analyse: sram_a[5]: net sram_a[5]$TRELLIS_IO_OUT into sram_a[5]$tr_io.IOLDO is not routed
pins analysed: 100
io timing: FAIL
```

The 13 pytest cases of `tests/test_io_timing.py` check the sums on hand-made
graphs and fail nine bad inputs, among them a clock from logic, a port without
an interface and an enable beyond its limit. All 108 Python tests pass.

## Not checked

The global and edge-clock networks have no delay in the database, so every
clock arrival lacks their insertion. On the SRAM both sides ride globals of
PLL_XTAL and the budget takes the two as equal. On RGMII receive nothing
cancels it, and hold fails once the RXC global adds more than 0.95 ns beyond
the routed 1.176 to 1.226 ns, which nothing here can measure. The DELAYF tap
of 25 ps and the delay cell's insertion at tap 0 are assumed. The head netlist
has not been analysed, because it has not routed.
