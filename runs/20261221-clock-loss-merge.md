# Clock loss merged with the per-slot settings and the reset fixes

We merged the clock-loss path onto 9a0d0ff, which had meanwhile gained the
per-slot copies of `LANE_ENABLE` and the region map in the tracker, the reset
cases and their fixes, and the merger's sticky valid flag. The tracker now
starts again at the new first slot after every resynchronization, as at an
epoch start, and refills its eight slot copies then. The merger's valid flag
stays set once started and only a new epoch drops it, for two cycles. Its
first slot is taken again at a forward step, because the subtrees restart
there while the flag stays set.

## Resets seen during a loss

The first run of the 29 CI cases passed 24, with `reset_sys40` as its listed
miss, and failed four clock-loss cases on the reset check that came with the
reset cases:

    reset: sys40 went into reset at 160112 ns, which no reset request explains
    reset: word80_left went into reset at 160137 ns, which no reset request explains
    reset: word80_right went into reset at 160137 ns, which no reset request explains

A stopped system clock resets sys40 and both word80 sides, and the check only
knew the host's resets. The loss now explains those three, entering reset
within 1 us of the stop and leaving it within 10 us of the return (2.1 and
4.4 us in `clock_loss_short`). A pytest case removes one of them and delays
another, and both fail. The four captures passed the new check unchanged.
`clock_loss_burst` and `clock_loss_late_first` had already passed, because
they finished after the check was changed.

| Check | first run | after the fix |
|---|---|---|
| `make top CASE_JOBS=4` | 24 pass, 4 fail, 1 listed miss | 28 pass, 1 listed miss |
| pytest | 130 pass | 131 pass |
| `make unit` | store fails | 10 pass, store listed miss |
| `make synth` | read_slang refuses `lane_rx` | 42,911 LUT4, 165 DP16KD |

## Faults found at 9a0d0ff

The page-table bench fails two checks, the same two on an export of 9a0d0ff
(243 checks there, 245 here with the epoch-change read), so `store` is now a
listed unit miss. read_slang refused `lane_rx` at 9a0d0ff too (`bb_refused`
used before its declaration), which a moved declaration fixes.

Once read_slang took the design, synthesis put the slot, pin and information
tables of the page table into LUT RAM:

    mapping memory provins_top.u_page_table.slot_ram.g_bank[7].mem via $__TRELLIS_DPR16X4_
    Checking read port `\u.g_bank[7].mem'[0] in module `\ram_top': no output FF found.

The second line is from `store_ram_banked` alone. Each bank registered its
read data into one unpacked array shared by all banks, which Yosys took as a
memory of its own, so the banks were left with an unregistered read that only
LUT RAM offers. Each bank now keeps its own read register, and the same bench
maps the 8192 x 32 table to 16 DP16KD and 856 LUT4 instead of 4,096 DPR16X4
and 17,370 LUT4.

| `make synth` | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | time |
|---|---|---|---|---|---|---|
| banks into one array | 81,035 | 9,783 | 11,937 | 46,896 | 125 | 11 min 50 s |
| a read register per bank | 42,911 | 9,778 | 673 | 47,140 | 165 | 7 min 11 s |

The `reset_sys40` miss has the same symptom as before, event 601 answered as
expired. After a sys40 reset the lanes now also wait for the markers to decide
the resynchronization, and the case's hits still all arrive after that.

Losses longer than 20 us, a loss beside a domain reset, packing, place and
route, coverage and the `make long` cases were not run. The banked RAM change
was run through lint, the store bench and the top-level cases.
