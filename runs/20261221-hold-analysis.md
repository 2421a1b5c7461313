# Hold analysis of routed designs

The hold-check record showed that nextpnr-ecp5 0.11 never reports hold on
this device, so no routed run could show the hold part of the sign-off. We
now check hold ourselves with `scripts/hold_check.py`, which reads a routed
design back into nextpnr-ecp5, takes the minimum and maximum delay of every
routed pip, and adds clock-to-out and hold from the cell figures of the
Trellis timing database (speed grade 8). The README explains the method and
the clock pairs it relates. `flow/pnr.sh` now runs it after every route and
fails a run whose check fails or cannot run.

## Where the delays come from

nextpnr keeps a minimum and a maximum for each pip, from the min and max
corners of the database, so we need no derate. Its own route delay is the sum
of the maxima, and the check compares its walk with that sum on every sink
and fails on a difference. nextpnr gives no delay at all for nets on the
global network, so there the walk is the only figure. The database has no
delay for the global spines, the clock buffers and dividers, or the dedicated
edge-clock wiring. On the whole design core80 therefore reaches every flop
0.274 to 0.284 ns after the PLL output, and two flops of one global differ
only in their last few pips. A real global has more skew than that, and the
check does not see it.

| Cell | Figure used (min / max ps) |
|---|---|
| Slice flop | CLK to Q 328 / 395, hold M 196 / 232, DI 214 / 232, CE 113 / 116, LSR 0 |
| LUT, carry | A to F 153 / 180, FCI to FCO 50 / 56, A to FCO 144 / 355 |
| LUT RAM | WCK to F 706 / 717, hold WAD up to 232 / 278, WD up to 172 / 224, WRE 0 |
| DP16KD | CLKA to DOA 4,074 / 4,099, CLKB to DOB 4,246 / 4,263, hold up to 323 (WEB) |
| IOLOGIC | CLK to RXDATA 353 (IDDRX2F), 281 (IDDRX1F), TXDATA hold 0 (ODDRX2F) |
| Gearbox pins without a figure | 258, the largest IOLOGIC hold, assumed |

## The probe and its controls

`flow/hold_probe.sh` routes the probe of the hold-check record and two
controls. The check finds the probe's violation three times larger than
nextpnr's own path report suggested. nextpnr's capture clock delay of
2.16 ns is exactly twelve LUT delays of 0.18 ns, so it leaves out the
routing between the LUTs, which the check adds:

```
   -5.545  launch_TRELLIS_FF_Q.Q -> capture_TRELLIS_FF_Q.M  [0.573 0.329 0.311 6.529 0.232 0.000 0.003]
    0.291  launch_TRELLIS_FF_Q.Q -> capture_TRELLIS_FF_Q.M  [0.573 0.328 0.263 0.642 0.231 0.000 0.059]
```

The terms are launch clock, clock-to-out, data, capture clock, hold, edge
relation and the credit for the shared clock route. The second line is the
control with the capture flop on the launch clock. The clocking sample has a
PLL with a 90 degree and a half-rate output, a falling-edge flop, an edge
clock with its CLKDIVF word clock, IDDRX2F and ODDRX2F, LUT RAM and a block
RAM, and passes on seven clock pairs with 98 endpoints.

| Design | nextpnr-ecp5 | `hold_check.py` |
|---|---|---|
| Probe, capture clock through 12 LUTs | no hold report, exit 0 | FAIL, -5.545 ns, exit 1 |
| Probe control | no hold report | PASS, 0.291 ns |
| Clocking sample | no hold report | PASS, worst 0.449 ns (c80 to a LUT RAM address) |
| Primitive path alone, seed 1 (ideal clocks) | no hold report | PASS, 17,562 endpoints, worst 0.357 ns, 21 s |
| Whole design, 79dd15f seed 2, no regions | no hold report | PASS, 127,201 endpoints, worst 0.347 ns, 2 min 23 s |
| Whole design, head, seed 1 | not routed | FAIL, no routed design |

## The whole design

The head netlist (d7ff5b4) did not route on seed 1 with the SRAM and centre
regions. router2's overuse fell to 1,030 wires at iteration 24 and climbed to
5,828 by iteration 41, where we stopped it, so `flow/pnr.sh` wrote
`hold: FAIL, no routed design` and exited with nextpnr's status. To check a
whole routed design we synthesized 79dd15f and repeated its routed run
(`FLOORPLAN=0`, seed 2, same constraints), which routed again at iteration 97
with the same clock figures as its record (core80 70.55 MHz, word80 75.71 and
75.86 MHz, sram100 91.35 MHz). The check of that run passes:

```
| core80 | core80 | 47559 | 0.347 | 0 |
| word80_right | word80_right | 31867 | 0.347 | 0 |
| word80_left | word80_left | 30551 | 0.347 | 0 |
| core80 | sram100 | 197 | 0.393 | 0 |
| sram100 | core80 | 318 | 0.395 | 0 |
| sram100 | sram100_rd | 73 | 3.667 | 0 |
| sram100_rd | sram100 | 36 | 7.442 | 0 |
assumed hold of 0.258 ns, the largest IOLOGIC hold, for pins without their own: LSR in IDDRX1F/ODDRX1F (10), LSR in IDDRX2F (25), LSR in ODDRX2F (4), TXDATA in IDDRX1F/ODDRX1F (129)
endpoints analysed: 127201
hold: PASS
```

Eleven clock pairs were checked with 127,201 endpoints, and 90 pairs were
asynchronous. The worst path of every clock alone is a flop feeding another
flop's M input over 0.261 ns of routing, 0.347 ns above its hold. sram100_rd
sits at 248 degrees (CPHASE 12, FPHASE 4 of an 800 MHz VCO), so its capture
registers see sram100 edges 6.875 ns earlier, and the SRAM data outputs,
whose IOLOGIC takes sram100_rd because it shares one clock with the inputs,
see sram100_rd edges 3.125 ns earlier. The run read 368,338 routed arcs of
111,361 cells, found nextpnr's own delay on every sink that nextpnr times,
and took 2 min 23 s (`python3 scripts/hold_check.py
build/pnr79/seed_2/routed.json --lpf constraints/provins.lpf`), of which
the analysis itself is 16 s and the rest is nextpnr reading the design.

To see the check fail at full size, we added 1 ns to the last clock wire of
one core80 flop in the kept routed delays and analysed them again. It failed
on exactly that flop:

```
| core80 | core80 | 47559 | -0.653 | 1 |
   -0.653  u_sram.u_write_fifo.u_wr_reset.chain_TRELLIS_FF_Q_1.Q -> u_sram.u_write_fifo.u_wr_reset.chain_TRELLIS_FF_Q.M  [0.274 0.328 0.261 1.284 0.232 0.000 0.000]
```

## Not checked

The global spines, clock buffers and CLKDIVF have no delay figure, so their
skew is missing from every result, and a pair of clocks is only accepted when
both pass the same kinds of such cells. Paths from and to pads are I/O
budgets, not hold paths, and are not checked here. Asynchronous resets are
checked as hold against the database's LSR figure of 0, which is not a
removal figure. DELAYF controls are counted as inputs without a clock. Out of
context, the clocks are top ports and arrive at every flop at the same time.
