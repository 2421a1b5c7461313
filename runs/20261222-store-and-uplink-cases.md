# Top-level cases for the store starts, the pool leak and the tx125 frame FIFO

These runs added four top-level cases, each written to fail on the RTL of
42ab3d8 with one of three faults and to pass once it is fixed. They ran with
`make top` (3 jobs) on that RTL, with the reference model and checker written
with them. No RTL was changed in these runs; the cases' results on the fixed
design are in run record "Joined fixes: the checks, the faults they found, and
a full run".

## What the cases drive

`store_start` sends a request 88.2 us after power-up, while the page table
still clears its tables (until 103.8 us), for the slot after the epoch's first,
and one at 119.5 us for a window in the epoch's first slot. After a core80
reset written at 173.1 us it sends the same two, the first 10.5 us after the
write, inside the 12.8 us clearing. `late_front_ends` holds every lane still
for 300 us, `board_reset_pool` pulses `board_reset_n` for 1 us at 125 us after
markers only and sets `POOL_BUSY_MARK` to 6000, and both then carry traffic and
requests. `reset_tx125_burst` holds 40 expired answers for credits, grants
400, resets tx125 3 us later, and resets it again as the last of ten more
requests arrives.

The model had to follow two things it did not before. A board reset is now
predicted as two power-ups joined at the release (the load after the release
came 75.3 us later in a probe, against 76.4 us after the start at power-up).
A request whose first slot is the reclaim pointer's own slot is admitted, as
the interface's table of requests that meet has it, where the model had
expired it at power-up and accepted either answer after a core80 reset. The
checker now holds `TX_LOST_DATAGRAMS` to the datagrams that sequence numbers
show cut.

## Results on 42ab3d8

    FAIL store_start: 55 s, FAIL: 4 header, 4 hits, 1 premature, 2 register
      header: event 10 fragment 0: flags 0xc0 expected 0x80
      register: reg_read 0x22c at 236100 ns: read 0 (0x00000000), expected 2
    FAIL late_front_ends: 55 s, FAIL: 5 busy, 10 header, 10 hits, 8 register
      register: reg_read 0x200 at 390476 ns: read 0 (0x00000000), expected 8190..8191
      register: reg_read 0x218 at 506000 ns: read 0 (0x00000000), expected 349
    FAIL board_reset_pool: 58 s, FAIL: 5 busy, 2 register
      register: reg_read 0x200 at 209000 ns: read 5687 (0x00001637), expected 8190..8191
      busy: high at 218634 ns with at most 0 requests queued
    FAIL reset_tx125_burst: 55 s, FAIL: 2 format, 1 lost count, 17 missing answer
      missing answer: event 104 ... event 114, event 202 ... event 207
      lost count: TX_LOST_DATAGRAMS read 1 at 261870 ns, but 0 datagrams before it and 0 in the run were cut by a tx125 reset
    FAIL reset_core80: 55 s, FAIL: 1 header, 1 hits, 2 register
      header: event 601 fragment 0: flags 0xc0 expected 0x80

| Case | 42ab3d8 | expected once fixed |
|---|---|---|
| store_start | all four requests expired | four data answers |
| late_front_ends | `FREE_PAGES` 0, nothing written, all ten requests expired, busy high | 8190, ten data answers, busy low |
| board_reset_pool | `FREE_PAGES` 5687 after the reset, busy high | 8190, busy low |
| reset_tx125_burst | 17 answers lost, 1 counted | at most one lost per reset, each counted |
| reset_core80 | event 601 expired | data |

The other 27 cases pass and `reset_sys40` fails as listed, with the same
messages as under the previous checker.

## Not checked

A first probe of `store_start` had hits across the core80 reset, and three
hits of the reset's slot were missing from its primitive frame. That is not
one of the three faults, its cause was not traced, and the committed case
keeps hits 2 to 5 us away from the reset. The model does not move
`FREE_PAGES` or `RECLAIM_SLOT` with a core80 reset, so `store_start` does not
read them after it. The margins of the requests inside the clearings (15.6 us
at power-up, 3.5 us after the reset) were measured on this RTL only.
