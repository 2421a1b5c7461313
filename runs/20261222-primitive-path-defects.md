# Primitive path: raised cap, hand-over split and frame counts

**Raised cap.** With `CAP` written to 2400 ticks and one lane lagging 2200
ticks, the tracker dropped the other lanes' summaries for S+8 while the slow
lane held S, so S+8 never completed. The registers now clip `TOLERANCE` to
1,792 ticks and `CAP` to 1,792 less `TOLERANCE` (commit 8a6991d). Scratch
stimulus at 24 lanes, one lane holding its time from 110 us until 2200 ticks
behind, at that lag until 185 us, then catching up at four times its rate:

    before: primitives: 30 predicted ... 13 captured, 19 missing
            register: reg_read 0x27c at 272000 ns: read 215, expected 0
    after:  primitives: 30 predicted ... 0 missing, 0 mismatched
            events: 6 predicted, 5 required, 6 answered

**Hand-over split.** The pair FIFO's sys40 side could leave reset inside a
frame's seven words, and the transmitter then took a frame word as the due
time. A frame now enters whole or not at all (commit 98a76ab). A scratch
bench of `primitive_tx` alone released the right word80 reset at 32 edge160
offsets: 28 failed before, none after.

**Frame counts.** `PRIMITIVES_SENT` lost a side's frames at its word80 reset
and `PRIMITIVES_DELAYED` went to zero at a sys40 reset. Both are now counted
in core80 from toggles without reset (commit aee5ed8).

| Scratch run | Before | After |
|---|---|---|
| `CAP` 2400, lane 2200 ticks behind | 19 frames missing, 0 of 6 requests | pass |
| hand-over, 32 release offsets | 28 fail | 0 fail |
| word80 right reset, `PRIMITIVES_SENT` | 4 then 27, rose by 23, expected 25..27 | 4 then 30, pass |
| word80 left reset, `PRIMITIVES_SENT` | 4 then 27 | 4 then 30, pass |
| sys40 reset, `PRIMITIVES_DELAYED` | 1 then 0 | 1 then 1 |

On aee5ed8 `make top` passed 28 cases with `reset_sys40` listed, `make unit`
11 of 11, pytest 134, `make lint` clean, and `tb/unit/prim_own/run.sh`
passed with its five planted faults caught.

Not checked: the sys40 case by the checker (the model predicts no delayed
frame and cannot place hits sent during realignment), the 26-lane build,
synthesis, the four-state run and the area of the changed path.
