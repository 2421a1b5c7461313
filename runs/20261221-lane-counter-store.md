# Lane counters in one store per side

Each lane kept its nine 32-bit counters in two 16 x 32 LUT RAMs with their
own sequencer and adder, and sent a 32-bit counter value to its side's bridge.
That is 16 DPR16X4 per lane, 384 across the board, and 24 buses of 32 bits
that meet at two points of the die. We moved the counters into one DP16KD per
side (commit 2d53965). A lane now keeps a pre-count of 1 to 7 bits per event
and answers an 8-bit port, and the side's store visits every lane in a round
of 130 word80 cycles (specification, Implementation, Lane counters).

The per-unit figures come from Yosys 0.69 with the stock map:

    yosys -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang rtl/common/daq_pkg.sv \
      rtl/common/dec8b10b.sv rtl/lane/link_phy.sv rtl/lane/lane_rx.sv --top lane_rx -G LANE=5; \
      synth_ecp5 -nowidelut -top lane_rx; stat"

and the same for `lane_stat_bridge` (with `lane_stat_store` and the four
clock-crossing files) at `-G LANES=12` and `-G LANES=13`. The lane's
out-of-context figures are the recipe of `tb/unit/lane_own/run.sh`: I/O
primitives replaced by fabric stand-ins, `synth_ecp5`, and `nextpnr-ecp5
--out-of-context` at 107 MHz on seeds 1 to 4. The whole design went through
`make synth pack` at 24 lanes.

| Figure | d7ff5b4 | 2d53965 |
|---|---|---|
| lane_rx: LUT4, CCU2C, DPR16X4, FF | 618, 169, 16, 654 | 614, 166, 0, 675 |
| lane copies in provins_top: FF per lane | 37 | 14 |
| side bridge, 12 lanes: LUT4, CCU2C, FF, DP16KD | 347, 0, 153, 0 | 284, 16, 396, 1 |
| side bridge, 13 lanes: LUT4, CCU2C, FF, DP16KD | not built | 297, 16, 397, 1 |
| lane_stat_store alone, 12 and 13 lanes: LUT4, CCU2C, FF, DP16KD | not built | 257, 16, 234, 1 and 273, 18, 235, 1 |
| lane_rx out of context: TRELLIS_COMB | 1,117 | 1,028 |
| lane_rx out of context: word_clk, seeds 1 to 4 (MHz) | 153.9, 164.7, 160.0, 156.4 | 157.0, 159.8, 156.2, 156.4 |
| whole design: LUT4, CCU2C, DPR16X4 | 40,617, 9,502, 1,021 | 40,296, 9,516, 637 |
| whole design: FF, DP16KD | 46,436, 155 | 46,876, 157 |
| packed: TRELLIS_COMB, TRELLIS_RAMW | 65,788 (78 %), 1,021 | 63,191 (75 %), 637 |

From the pack log of 2d53965:

    Info:         TRELLIS_COMB:   63191/  83640    75%
    Info:           TRELLIS_FF:   46876/  83640    56%
    Info:               DP16KD:     157/    208    75%

The bridge then sends the store's own answer register instead of a copy,
which leaves it at 280 LUT4, 16 CCU2C and 362 FF with 12 lanes (295, 16 and
363 with 13). The whole design was not synthesized again for that change.

The lane loses its LUT RAMs but not much logic. The pre-counts with their
take and clear, and the 13-way byte multiplexer of the port, cost about as
many LUT4 as the sequencer and the read path did. The flip-flops grow by 440
across the design, mostly in the two stores' pipelines and handshakes, while
the lane copies in `provins_top` lose 23 each.

Not run: place and route of the whole design, so whether the 2,600 logic
cells ease the congestion of the head netlist is not known. The four-state
run, coverage and the netlist smoke test were not repeated. The growth step
was linted at `NUM_LANES = 26`, and the store bench runs 13 lanes a side, but
the design was not synthesized at 26 lanes.
