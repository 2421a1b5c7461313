# Carry chains without feed cells

After the first full runs at 83 % of the logic cells did not route, we counted
what nextpnr-ecp5 adds while packing. A Python script run with `--run` after
`ctx.pack()` found 69,684 TRELLIS_COMB where the netlist has 62,032 logic-cell
equivalents (LUT4 plus two per CCU2C and per DPR16X4). The packer puts a whole
CCU2C ahead of every carry chain whose head has any net on CIN, constants
included, and another after every chain whose carry-out is read by logic. The
stock Yosys map ties the head to CI and comparisons read the top carry-out, so
nearly every subtraction and comparison paid one or two extra cells:

```
carry count: TRELLIS_COMB 69684, feed-in CCU2C 1223, feed-out CCU2C 1224
```

`flow/carry_map.v` maps `$alu` onto chains whose first half never propagates
and generates the carry-in itself, and whose extra top half returns the
carry-out as a sum. Lower carries are rebuilt from the sums. abc9 ties the open
head CIN and every COUT again, so `flow/synth.tcl` sets them back to `x` before
writing the JSON netlist. `make carry` proves the map equal to `$alu` with the
CCU2C simulation model (540 cases: widths 1 to 12, 16, 24 and 33, signed and
unsigned, BI and CI constant or driven) and catches four planted faults.
`make pack` now fails if any feed cell remains; it failed as intended on the
stock-map netlist above.

| Netlist (same RTL, 24 lanes) | Stock map | Own carry map |
|---|---|---|
| CCU2C after synthesis | 9,113 | 9,881 |
| LUT4 | 42,446 | 42,193 |
| Feed-in / feed-out cells | 1,223 / 1,224 | 0 / 0 |
| TRELLIS_COMB after packing | 69,684 (83 %) | 66,073 (79 %) |

Out of context at 107 MHz on seeds 1 to 3, the page table reached 118.4, 113.3
and 119.9 MHz with the stock map and 110.6, 121.5 and 120.0 MHz with ours, and
the merge tree 125.4, 114.2 and 111.3 against 118.5, 121.7 and 112.7 MHz, so the
carry paths did not get slower beyond seed noise.

Not checked: the map on silicon. The chain head is set up like nextpnr's own
feed-in cell, and the proof rests on Yosys's CCU2C model.
