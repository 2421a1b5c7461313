# SRAM capture bounds

`scripts/timing_summary.py` held every pair of different clocks to the
shorter of the two periods, 10 ns between sram100 and sram100_rd. The SRAM
paths between them are timed paths of PLL_XTAL with 6.875 ns from a sram100
edge to the sram100_rd edge that takes write data and the bus enable, and
3.125 ns from a sram100_rd edge to the sram100 edge that takes read data from
the IDDRX1F. A seed whose read capture took 5 ns therefore passed `make
seeds`, and sram100 would have taken the previous word on every read. Because
sram100_rd has no path of its own, nextpnr gives it no fmax entry, and a
report without the pair passed as well.

The script now holds each of the two pairs to its window less the setup
figure that ends the path in nextpnr's report, and fails the seed when the
path is longer or the report has none. `tests/test_timing_summary.py` writes
small reports for it, and the script's self-test has two cases more.

## Runs

The tests against the script before and after the change:

| Input | Before | After |
|---|---|---|
| write 1.595 ns + 0.1 setup, read 1.9 ns | 10 ns bound each, met | bounds 6.775 and 3.125, met |
| read capture 5.0 ns | 5.0 against 10.0, met | 5.0 against 3.125, **fails** |
| write path 6.8 ns + 0.1 setup | 6.9 against 10.0, met | 6.8 against 6.775, **fails** |
| no sram100 to sram100_rd path | passes | seed fails, `sram100 -> sram100_rd` missing |
| no sram100_rd to sram100 path | passes | seed fails, `sram100_rd -> sram100` missing |

No netlist of the head routes, so the new bounds could not be run on a seed
of the whole design. To see the report format on real routes we ran the
yosys and nextpnr steps of `tb/unit/sram_own/run.sh` on the head (the script's
own lint step stops first on a SYNCASYNCNET warning about `core_rst`). That
run places the SRAM controller alone with its clocks on pins at 133 MHz and
no floorplan region:

```
Info:   clk-to-q  0.50  0.50 Source sram_dq[0]$tr_io$IOL.RXDATA0
Info:    routing  3.47  3.97 Net u_ctrl.u_phy.capture[0] (9,0) -> (84,2)
Info:                          Sink u_ctrl.u_phy.rdata_TRELLIS_FF_Q.M
Info:      setup  0.00  3.97 Source u_ctrl.u_phy.rdata_TRELLIS_FF_Q.M
Info: Max delay posedge $glbnet$sram_clk$TRELLIS_IO_IN    -> posedge $glbnet$sram_rd_clk$TRELLIS_IO_IN: 1.47 ns
```

| Pair | Path ns | Setup ns | Bound ns | Met |
|---|---|---|---|---|
| sram100 to sram100_rd (`sram_dq[27]` ODDRX1F) | 1.371 | 0.100 | 6.775 | yes |
| sram100_rd to sram100 (`rdata` of `sram_dq[0]`) | 3.971 | 0.000 | 3.125 | no |

The placer put the capture register of `sram_dq[0]` at column 84, 75
columns from its pin at column 9. nextpnr has no reason to pull it towards
the pin, because it does not time the pair against its window. The placement
of the other 35 capture registers was not written out. The clock
names of this run are those of the unit's pins, so the script itself was not
run on its report, and the figures above were read from the log.

## Not done

No whole-design seed was routed, and the two routed designs (79dd15f seed 2,
6a9ec6c seed 7) were not judged against the new bounds, because their reports
were not kept. Whether the whole design, with the SRAM region of the
floorplan, meets the read capture bound is not known. The usual fix, placing
each capture register beside its pin, has not been tried.
