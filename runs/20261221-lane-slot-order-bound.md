# Lane slot order at its 12-bit bound

The lane receiver orders slot numbers over their low 12 bits, and the
specification promised exact order only while summary back-pressure held a
lane's open slot back by fewer than about 1,650 slots. No committed test came
nearer than 4 slots to that. We wanted to know how far the lane really goes,
what it does on the way, and what happens past the bound.

## What holds the open slot back

Inside `lane_rx` nothing limits the wait. While `sum_ready` is low the lane
keeps one summary in its register and closes no slot. Markers still move W.
The first hit that needs a slot closed is written to the burst buffer and
waits in the add step, the next word waits behind it, and every later word is
dropped and counted in OVERFLOW. W then stands still, so the lane turns dead
4006 ticks later. The open slot stays where it is for as long as the port is
held.

In `provins_top` the port is the `summary_collector` chain. A lane waits while
its stage or the stage before it is full, and the chain only stays full while
the 32-entry FIFO refuses writes, which takes a sys40 reset (the tracker
itself takes an item every sys40 cycle apart from short pauses). A sys40
reset is stretched to 32 core80 cycles, so the wait stays well under one
slot. This is read from the RTL and was not simulated at the top level.

After a release the burst buffer sees one floor entry for every slot closed by
the cap or dead rule, at most one every third word80 cycle. In our runs a
marker revived the lane after 15 or 16 such closes and the rest closed
normally without floor entries. A front end that stays silent after a wait of
2,048 slots would write about 2,048 floor entries in 77 us, twice what the
1024-word buffer holds, so the merge leaf must keep draining them. That case
was not run.

## The bench

`tb/unit/lane_bound` drives one `lane_rx` from its pad (`tb_link_model`, the
project's 8b/10b tables) and holds `sum_ready` low from the middle of a slot
until board time is a chosen number of slots past the lane's open slot.
Board time starts 1024 slots below the 2^32 wrap, so every hold crosses it.
A model with 24-bit slots and 32-bit times predicts every burst-buffer entry,
floor entry, summary and counter, including the words dropped behind a
waiting hit. The holds carry either sparse hits and markers, or markers only
with one hit at the end as far past the open slot as board time. `make -f
tb/unit/unit.mk lane_bound` builds the bench twice (as is, and with a copy of
`lane_rx` whose `SLOT_SPAN` is 11) and runs every case, each again with
`+break`, on three processes. At b81a479 it took 1 min 3 s to 1 min 35 s
with the builds, depending on the load, and each run takes about 14 s of wall
time for 14 ms simulated, so it stays in CI. The lines below are from that
commit, and the runs marked by hand in the table were made with the same
binary.

    PASS tb_lane_bound: lag 2049, hits in the hold, largest distance past the lane's open slot 2049 slots for board time, 2033 for a marker, 1 for a hit; 2119 summaries (201 hits), 15 closed by rule with their floor entries and the rest normally, caught up in 1069 ticks; 560 entries, 1 late, 0 time errors, 16356 overflows, dead 4006 ticks after the waiting hit
    PASS tb_lane_bound: lag 2047, markers in the hold and a hit at its end, largest distance past the lane's open slot 2047 slots for board time, 2047 for a marker, 2047 for a hit; 2117 summaries (191 hits), 1 closed by rule with their floor entries and the rest normally, caught up in 1024 ticks; 13627 entries, 0 late, 0 time errors, 24 overflows
    PASS tb_lane_bound: lag 2050, hits in the hold, beyond the bound the lane stopped at the release, with 1 summaries after it where the full-width model has 2113, no floor entry, all 181 hits after it dropped as late

## Results

| Hold (slots) | Words in the hold | Run | 12-bit `lane_rx` | 11-bit copy |
|---|---|---|---|---|
| 1,650 | hits and markers | CI | as the model | caught (lane stops) |
| 2,047 | hits and markers | by hand | as the model, 16 slots closed by rule | |
| 2,049 | hits and markers | CI | as the model | |
| 2,050 | hits and markers | CI, `+beyond` | stops, as asserted | |
| 1,650 | markers, then a hit | CI | as the model, 19 markers dropped | caught |
| 2,047 | markers, then a hit | CI | as the model, 24 markers dropped, one slot late | |
| 2,048 | markers, then a hit | by hand | the hit dropped as late, fails | |
| 2,049 | markers only | by hand, `+beyond` | stops | |

Every `+break` run failed, as it must. The edges follow the comparisons in
the RTL. The cap test reads board time against the slot after the open one,
and the normal rule keeps open slot minus W's slot, so both hold up to 2048
slots. A hit is checked against the open slot itself and holds up to 2047.
In the 2,049-slot run the waiting slot closes normally at the release, which
brings board time back to 2048 past the open slot before the cap test.

Behind a hit that waits for the catch-up the lane loses words even after the
port is open again, because the catch-up closes one slot per word80 cycle
while the hit waits in the add step. At 2,047 slots that took 1024 ticks, 24
markers were dropped, and W stood still long enough for the cap to close one
slot. In `provins_top` the collector takes a summary every other word80 cycle
at best, so this catch-up would be at least twice as long.

Past the bound the lane stops. A run by hand with `+tail=540000` (540,000
ticks of traffic after the catch-up) after a
2,050-slot hold showed no summary for 13.1 ms, until board time lay 4097
slots past the open slot (board slot 0x000C11, open slot 0xFFFC10). From then
on the lane closed one slot per slot, each summary naming the slot 4096 before
the one whose hits it counted. In the full design the tracker would wait for
that lane for the whole 13.1 ms and then take those summaries as its oldest
slots.

## Not covered

The bench holds the port from outside. No top-level case holds a collector,
and the sys40 reset that can do so in `provins_top` also moves the word80
copy of board time (read from `time_bridge`, not run), which this bench does
not model. The burst buffer is never
full here, and the silent front end after a long wait was not run.
