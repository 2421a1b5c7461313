# Status words over a read chain

Every status word and unit counter (board time, the queue, page table, SRAM,
merger and network counters, levels and pointers) was gathered in
`provins_top` into `status_held`, a 1,192-bit register, and the register
block chose among its 39 words in one place. On the routed runs the overused
wires sat around the register block and the settings bridges (run record
"First routed design, after the primitive frame store"). We left each word
in its unit and read it over a chain of slices instead (commits 96de610 and
978c1aa, specification, Implementation, Status reads). A slice registers the link of valid, word
address, taken bit and 32-bit value, and ORs its own word in as a read
passes. A status read now answers in nine core80 cycles instead of three.

The whole design went through `make synth` at 24 lanes on 90a6a44 and on
978c1aa, and each netlist through `nextpnr-ecp5 --pack-only` as `make pack`
runs it. The register block's own size comes from `flow/synth.tcl` with
`TOP=registers` on `daq_pkg`, `reg_types_pkg`, `cdc_sync` and `registers`,
because Yosys renames most LUTs of the flattened design so that they can no
longer be traced to a unit. Flip-flops keep their names, so the status
register and the slices are counted in the flattened netlist.

| Figure | 90a6a44 | 978c1aa |
|---|---|---|
| whole design: LUT4, CCU2C, FF | 40,500, 9,608, 46,188 | 40,727, 9,621, 45,341 |
| whole design: DPR16X4, DP16KD | 669, 165 | 669, 165 |
| packed: TRELLIS_COMB | 63,771 (76 %) | 64,024 (76 %) |
| register block alone: LUT4, CCU2C, FF | 2,048, 56, 695 | 810, 64, 671 |
| register block alone: input and output port bits | 1,923 | 784 |
| `status_held` flip-flops in the flattened netlist | 1,065 | none |
| slice flip-flops in the flattened netlist | none | 238 |
| status nets into the register block | 1,192 | 34 |

From the pack log of 978c1aa:

    Info:         TRELLIS_COMB:   64024/  83640    76%
    Info:           TRELLIS_FF:   45341/  83640    54%
    Info:               DP16KD:     165/    208    79%

The central selection goes, and 847 flip-flops with it, but the LUTs come
back in the slices. Each slice decodes its own words and ORs the upstream
value in, which costs more than one shared multiplexer. The six slices alone,
with every input 32 bits wide, take 1,306 LUT4 and 252 FF out of context,
and the whole design ends 227 LUT4 and 253 logic cells larger. What the
chain buys is wiring: 34 status nets meet at the register block, and every
other link is a short hop of 41 nets (valid, word address and value) from
one unit to the next.

The chain was checked by the store benches, which read every page-table and
queue word through the port once a cycle against the unit's outputs (a copy
with two addresses swapped fails), by the net bench, whose stand-in answers
1 to 12 cycles late, and by the top-level cases at 978c1aa.
`register_access` reads every register (217 operations, 162 values compared)
and passes, and all 20 cases that passed before pass. The three listed misses
fail as the README describes.

Not run: place and route, so whether the chain eases the congestion is not
known. The four-state run, coverage and the netlist smoke test were not
repeated, and the design was not synthesized at 26 lanes.
