# Register and lamp faults

Four faults of the status bits, the lamps and the counters kept outside
core80, each against a rule of the interface or the clock and reset plan.
We reproduced each with scratch stimuli built from committed cases (the same
traffic, with register accesses or request-link flips added) on a copy of
`tb_top` that also logs the lamps, once on the RTL of 42ab3d8 and once with
the fixes. The register replies below are read from `registers.txt`, because
the reference model does not take CONTROL bit 0 clear or request-link flips.
None of these scratch files is committed.

## Causes and fixes

STATUS bit 6 followed only the refusal time after an epoch change. It now
also covers CONTROL bit 0 clear and board time not set, the three reasons
for which the specification answers a request as expired.

The lamps carried the PLL locks on `led[0]`, board time on `led[1]` and busy
on `led[3]`. They now follow the interface, and `led[3]` is the clock-loss
bit of STATUS.

REQUEST_LINK_ERRORS added the receiver's code-error total and its
broken-frame total, so an invalid symbol in a frame counted twice, and it
lived on the word80 right reset, so a reset of that side zeroed it. The
receiver now gives one pulse per bad symbol and one per frame broken by a
control symbol, and the count takes a control reset of its own in word80
right.

The counter-clear toggles into sys40 and word80 were reset with core80.
After an odd number of clears a core80 reset flipped a toggle back, which
its receiving end took as a clear. PRIMITIVES_SENT lost its value at a
core80 reset that way. The toggles now take the control reset.

## Results

| Case | Read | Before | After |
|---|---|---|---|
| smoke traffic, CONTROL = 0 | STATUS at 103 us | 0x0000013B | 0x0000017B |
| smoke traffic, board time set, nothing else | `led` | 3 | 1 |
| smoke traffic, POOL_BUSY_MARK = 8191 | `led` | 0xB | 3 |
| `dead_lane` | `led` | 7 | 5 |
| `clock_loss_short`, after the loss | `led` | 3 | 9 |
| one invalid data symbol in request 400 | REQUEST_LINK_ERRORS rise | 2 | 1 |
| word80 right reset at 123.45 us | REQUEST_LINK_ERRORS at 122 and 200 us | 4, 0 | 3, 3 |
| one clear, core80 reset at 174.2 us | PRIMITIVES_SENT at 172, 200, 240 us | 6, 4, 10 | 6, 11, 17 |

A probe on the request receiver in the same run shows why the idle flip
counted twice in both builds:

```
115168750 request link: code 1 disparity 0 broken 0 byte 7c k 1
115193750 request link: code 0 disparity 1 broken 0 byte bc k 1
```

The decoder's running disparity after that invalid code (K28.5 with bits
7 and 8 flipped) is not the transmitter's, so the next K28.5 shows a
disparity error. The reference model assumes the transmitter's disparity
after every invalid code, and `tools/gen_stimulus.py` picks lane flips on
that assumption, so a lane flip of this kind would make the model and the
lane's DISP_ERR counter disagree. We did not change either.

`tb_request_rx` now counts the receiver's link-error pulse and passes. With
the frame break counted for a code error as well, it fails with "link errors
grew by 2 over one frame broken by a code error".

## Not done

The committed top-level cases for these faults are written separately. A
clear toggle left at 1 still gives one clear as sys40 or a word80 side
leaves its own reset, which today reaches only counters that restart at
that reset anyway.
