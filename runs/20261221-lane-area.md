# Lane area

The whole design does not route, and the 24 lanes with their copies, burst
buffers and collector stages hold nearly half of it. We set out to take at
least 150 LUT equivalents (LUT4 plus two per CCU2C) and 100 flip-flops off
each lane without changing what a lane does at its ports. The flip-flop aim
was met, the LUT aim was not.

## Where the lane's logic sat

We synthesized `lane_rx` alone at 90a6a44 with the stock map,

    yosys -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang rtl/common/daq_pkg.sv \
      rtl/common/dec8b10b.sv rtl/lane/link_phy.sv rtl/lane/lane_rx.sv --top lane_rx -G LANE=5; \
      synth_ecp5 -nowidelut -top lane_rx; stat"

and again through `flow/synth.tcl` with `TOP=lane_rx`, which uses our carry
map. Each LUT4 and CCU2C was charged to the registers its output reaches,
split evenly where it reaches several, and each flip-flop to the net on its
output. The largest groups were the nine pre-counts (78 LUT-eq), the counter
port multiplexer (63), the decoder's outputs (about 150 with the running
disparity), the acceptance arithmetic (`candidate`, `beyond_limit`,
`far_behind`, about 105) and the slot bookkeeping (`slot_difference`,
`open_slot`, `cap_passed`, about 100). In the flattened whole design the
summary collector adds 124 LUT4 and 82 flip-flops per lane, and the lane
copies in `provins_top` 111 flip-flops (board time 32, valid 1, settings 73,
counter index and clear 5).

## What changed

- Two neighbouring lanes of a side share one copy of board time, its valid
  flag, the settings and the counter index and clear (06baaf9). The copies
  still sit one word80 cycle behind the side bridge, so nothing moves in
  time.
- The held register loads a finished word straight from the framing shift
  register, now 32 bits, and `word_data` is gone. The burst-buffer payload is
  read in the write cycle from the word's high bits and time, or from the
  open slot after a floor write, so the 36-bit entry register shrinks to its
  four flag bits. The slot count is kept in 15 bits (83597eb).
- The decoder's two sub-blocks index constant tables of their codes
  (167d27e). `async_fifo` tells full from pointer equality below the top
  bit, which drops the write-side subtractor wherever `wr_level` is open
  (1bf0545). A sync report carries its lane number in the summary's lane
  field (6990ea3). The counter port reads one 16-entry table (2f281e7).

The count bound is derived in the specification (Slot closure in the lane):
a hit is counted only while it lies no later than board time plus the
tolerance and at most 2^15 ticks behind it, so a slot takes at most 19,712
hits. A simulation check stops on a count of 2^15 - 1, and the FIFO checks
that the write pointer never runs more than DEPTH ahead. The two decoders
were shown equal with

    yosys -p "read_slang dec_old.sv rtl/common/dec8b10b.sv --top dec_old --top dec8b10b; \
      proc; memory; opt_clean; miter -equiv -flatten -make_outputs dec_old dec8b10b miter; \
      hierarchy -top miter; sat -verify -prove trigger 0 miter"

where `dec_old.sv` is the decoder of 90a6a44 renamed. The same proof fails
on a copy whose 6b block reports the wrong disparity for 000111.

## Figures

| Figure | 90a6a44 | 2f281e7 |
|---|---|---|
| lane_rx, stock map: LUT4, CCU2C, FF | 614, 166, 675 | 571, 163, 627 |
| lane_rx, our carry map: LUT4, CCU2C, FF | 609, 183, 675 | 566, 179, 627 |
| link_phy, stock map: LUT4, CCU2C | 272, 21 | 233, 19 |
| link_phy, our carry map: LUT4, CCU2C | 255, 25 | 240, 22 |
| lane_rx out of context, TRELLIS_COMB | 1,028 | 962 |
| lane_rx out of context, word_clk seeds 1 to 4 (MHz) | 157.0, 159.8, 156.2, 156.4 | 154.5, 160.1, 151.2, 160.2 |
| whole design (`make synth`): LUT4, CCU2C | 40,500, 9,608 | 40,022, 9,311 |
| whole design: FF, DPR16X4, DP16KD | 46,188, 669, 165 | 43,664, 669, 165 |
| packed (`make pack`): TRELLIS_COMB, TRELLIS_FF | 63,771, 46,188 | 62,699, 43,664 |

From the pack log of 2f281e7, which still shows no carry feed cell:

    Info:           TRELLIS_FF:   43664/  83640    52%
    Info:         TRELLIS_COMB:   62699/  83640    74%
    carry count: TRELLIS_COMB 62699, feed-in CCU2C 0, feed-out CCU2C 0

The out-of-context runs follow `tb/unit/lane_own/run.sh` (fabric stand-ins
for the I/O cells, `nextpnr-ecp5 --out-of-context` at 107 MHz). Across the
whole design the change is 478 LUT4, 297 CCU2C and 2,524 flip-flops, or per
lane 20 LUT4, 12 CCU2C (45 LUT-eq) and 105 flip-flops. Some of the LUT and
carry saving is outside the lanes, in the request receiver's decoder and the
other FIFOs. By flip-flop name the 105 are the shared copies (56), the entry
register (32), the lane's own registers (16) and the summary's top count bit
(1).

## What did not work, and why the LUT aim is missed

The lane is short of its LUT aim by about 100 LUT-eq. A saturating
increment whose carry-out gives the stale flag, and the decoder with its
error terms also taken from tables, both came out larger after ABC. The
decoder saving shrinks from 39 LUT4 with the stock map to 15 with ours, and
in the flattened design it is hard to see at all. What remains is mostly
arithmetic already on carry chains at its minimum width, the pre-counts the
counter store needs, and the collector stage's three-way choice per bit,
which exact timing at the lane's summary port keeps in place. Cutting
further means changing what the lane does, for example a collector stage per
lane pair (which moves the summary handshake by a cycle and with it some
closing ticks) or the time-shared acceptance engine named in the README.

## One difference at the burst-buffer port

The old entry took a word's payload from the held register in the check
step. When a word waits in the held register for eight or more cycles (only
behind a hit that waits for a catch-up of several slots, so only under
summary back-pressure) and the next word completes in the cycle it is taken
or the one after, that register already holds the next word, and the old
entry carried the next word's payload. The new one carries the word that was
checked. The tick of W is still taken from the held register in that case.
A probe on the old RTL found no such case in the lane and lane_bound benches.

## Tests

`make lint` is clean at 24 and 26 lanes. `make unit` passes all 11 units
(every run again with `+break`, which fails). The lane_bound bench did not
build at 90a6a44, because it still read the lane's old 32-bit counter port;
it now reads the pre-counts through a small counter-store stand-in and gives
the same results as in its own record. With the slot count cut to 4 bits,
`tb_lane_rx` stops on the count check, and with the check allowed to go on
its model comparison fails every summary with more than 15 hits. A FIFO copy
that never reports full stops on the pointer check in `tb_async_fifo`.
`make top CASE_JOBS=3` at 2f281e7 gives 20 cases passed, none failed, and the
three listed misses (reset_core80, reset_sram100, reset_sys40) failing as
listed. The Python tests pass (108).

Not run: place and route, the four-state run, coverage and the netlist
smoke test. The design was not synthesized at 26 lanes.
