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

## Requests during the loss

Requests that arrived in the 70 us from the loss to the request link's
realignment got no answer. The request receiver runs on the right side's
word80 clock, so this is the interface's rule for a word80 side in reset,
and the model now predicts them lost.

| Case | first run | final run (acd2168) |
|---|---|---|
| clock_loss_short | 12 missing answers, 25 frames missing | pass, 18 events, 0 lost, 0 ghost |
| clock_loss_forward | 1 missing answer, 18 frames late | pass, 18 events |
| clock_loss_epoch | merge node assertion | pass, 9 events |
| clock_loss_burst | pass | pass, 12 events, 2,400 burst hits read back |
| clock_loss_late_first | 2 missing answers | pass, 13 events |

The 18 late frames of the first forward run were the known latency band of
76.3 ns, run without the `--latency-band-ns 77` of the case list. Losses
longer than 20 us, steps beyond 1 ms forward and an abort at an epoch change
were not run.
