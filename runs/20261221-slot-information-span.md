# Slot information over the whole store

The slot information table held 4096 entries, indexed by `slot[11:0]` with
`slot[14:12]` as a tag, so it covered 26.2 ms while the store keeps 40 ms and
a request expires after 45 ms. While the host withholds credits, the four
extractors fill their fragment buffers and stop, and the requests behind them
wait in the queue. Once credits come back, each of them reads the information
of its slots. After 4096 slots the entry holds a later slot's tag, so the
request is answered with the ECC-error flag and without its hits, although
they are still in the SRAM.

We made the table as long as the slot table and tagged it the same way: 8192
entries indexed by `slot[12:0]`, with a valid bit and `slot[17:13]` as the
epoch (8797d30). The resync flag is no longer stored, so an entry is 33 bits.
The table is now cleared over the whole 8192-cycle initialisation, and the
tracker's crossing FIFO went from 16 to 32 entries so that the 17 slots that
can close meanwhile never stop the tracker.

## Runs

`slot_info_span` holds 48 requests for windows in the first 250 us without
credits until 26.6 ms, 4140 slots after the oldest window. Only the lanes
that the case needs are live, because the testbench costs the same per live
link whether it carries hits or not: 13.0 us of board time a second with two
live links against 5.0 with 24 (300 us runs of the same traffic, `Vtb_top`
of d7ff5b4). The first version of the case ran on the old and the new table
at once:

```
old table: FAIL slot_info_span: 2300 s, FAIL: 24 header, 24 hits, 3 primitive latency, 1 register
           header: event 9024 fragment 0: flags 0x8c expected 0x88
           hits: event 9024: 4 lost, 0 ghost, 0 misordered of 4 expected
new table: FAIL slot_info_span: 2324 s, FAIL: 3 primitive latency, 1 register
             hits: 0 lost, 0 ghost, 0 misordered; 0 datagram format errors
```

On the old table the first 24 events left before the stall could matter, and
the other 24 lost 61 hits and carried the ECC-error flag. The remaining
failures were the same on both tables and came from the case and the model.
The model predicted `LANES_DEAD` for enabled lanes only, while a lane left
out of `LANE_ENABLE` reads dead, so the model was mended (02cfc5c). The three
frames outside the latency check were of slots in which a hit of the late lane
reached the lane in the very tick that the cap closed its slot. The model's
board-time offsets then disagree on whether that hit is filed, and the frame
that matches in content has the timing of another offset. The late lane now
sends markers only, and a third lane carries hits instead.

| Run | Table | Events | Lost hits | ECC flags | Result |
|---|---|---|---|---|---|
| `slot_info_span`, first version | 4096 | 52 | 61 in 24 events | 24 | fail |
| `slot_info_span`, first version | 8192 | 52 | 0 | 0 | fail (latency, register) |
| `slot_info_span`, committed | 8192 | 52, 178 hits | 0 | 0 | pass, 2642 s |
| `slot_info_span_full`, committed | 8192 | 52, 256 hits | 0 | 0 | pass, 3293 s |

`slot_info_span_full` holds the same requests without credits until 30.3 ms
(4717 slots), with four lanes carrying hits, and ran once with `make long`'s
case list and timeout:

```
  hits: 0 lost, 0 ghost, 0 misordered; 0 datagram format errors
primitives: 4737 predicted from slot 0x3e4168, 4741 captured, 5 from the preamble not compared, 0 missing, 0 mismatched, 0 outside the latency bound
PASS slot_info_span_full: 3293 s, PASS
```

The store unit bench now reads the information of slots up to 8000 slots old
while a pin holds them. On the old table it fails from 5953 slots on (9 errors
in 243 checks), and it passes on the new one.

Synthesis of the whole design (`make synth`, 24 lanes) maps 163 DP16KD, eight
more than the 155 recorded for bb17b76, with 40,599 LUT4, 1,039 DPR16X4 and
46,458 flip-flops. The other figures also include the lane changes made after
bb17b76, so they do not isolate this change.

Not run: the old table on the committed version of the case, a full
24-lane version of the 30 ms stall, and place and route of the new table,
whose read on core80 now passes a multiplexer behind the block RAMs.
