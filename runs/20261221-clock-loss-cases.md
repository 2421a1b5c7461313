# First top-level runs with a loss of the system clock

These are the runs that brought the five clock-loss cases to a pass. Each case
stops `sys_clk_p` in the testbench for 20 us at 160 us and runs to 470 us,
which takes 95 to 135 s in Verilator. The checker compares every event,
frame, register read and busy sample with the reference model.

## The tracker stopped after the return

On the first run of `clock_loss_short` nothing came out after the return: no
frame, no slot information past slot 0x4d7908, and every later request
unanswered.

    missing answer: event 114 ... event 121
    hits: 184 lost, 0 ghost, 0 misordered
    primitive missing: slot 0x4d7910 ... slot 0x4d7928

The tracker's trace (`+time_debug`) showed it waiting on slot 0x4d7909 with
five lanes heard. The lanes had been held for the 67 us between the
continue and the resynchronization, then closed ten slots by the dead rule
within a few cycles, and the tracker dropped every summary eight or more
slots ahead of it. We now give the lanes and the tracker a new first slot
after every decision, the slot after board time, so nothing is left to catch
up, and core80 fills in the slots in between.

## Epoch change

On the first run of `clock_loss_epoch` a merge node stopped the simulation
(`merge_node: output time went back from 72b78 to 4e000`), because only the
leaves and the root restarted with the epoch. The whole merge tree now
restarts, with its counters kept. The same run answered the request for a
window of the old epoch as expired where the specification's order makes it
invalid, because the queue refused requests before the page table's invalid
test. The refusal now goes through admission.

## A step of 20 ms

A forward step of 800,000 ticks, past the 2^19 ticks over which the merge
subtrees order times, lost 127 hits and counted 328 leaf drops.

    missing answer: event 217
    register: reg_read 0x254 at 445000 ns: read 328 (0x00000148), expected 0

The leaves took the lanes' first entries after the step as times behind
them. A forward step now starts the subtrees again at the new first slot,
while the root keeps its next slot and closes the slots in between, and the
case passes as `clock_loss_forward_far`. The 1 ms and a 10 ms step passed
before the change and pass after it.

## Requests during the loss

Requests that arrived in the 70 us from the loss to the request link's
realignment got no answer. The request receiver runs on the right side's
word80 clock, so this is the interface's rule for a word80 side in reset,
and the model now predicts them lost.

| Case | first run | final run |
|---|---|---|
| clock_loss_short | 12 missing answers, 25 frames missing | pass, 18 events, 0 lost, 0 ghost |
| clock_loss_forward | 1 missing answer, 18 frames late | pass, 18 events |
| clock_loss_epoch | merge node assertion | pass, 9 events |
| clock_loss_burst | pass | pass, 12 events, 2,400 burst hits read back |
| clock_loss_late_first | 2 missing answers | pass, 13 events |
| clock_loss_forward_far | 11 missing answers, 328 leaf drops | pass |

The 18 late frames of the first forward run were the known latency band of
76.3 ns, run without the `--latency-band-ns 77` of the case list. Losses
longer than 20 us, forward steps beyond 20 ms and an abort at an epoch change
were not run.
