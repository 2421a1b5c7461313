# Full-length top-level runs

These are the first runs of `make long`, the full-length cases of the
top-level testbench in Verilator against the reference model. The machine was
shared with other simulations and builds throughout, at a load average of 25
to 30 on 15 cores, so every wall-clock figure below is about twice what the
same run takes on an idle machine.

## Simulation speed

The CI build of `tb_top` ran the smoke case at 4.9 us of simulated time per
second. A profile of that build (perf, 40 s of smoke) put 25 % of the time in
Verilator's active-region evaluation, 15 % in trigger computation and about
25 % more in the timing scheduler's queues. The design's own sequential code
took under 5 %. The bench is dominated by time steps, because every lane has
its own bit phase and every line edge and every DELAYF output edge is a step
of its own.

We changed two things without changing what is simulated. The long build uses
`-O3 --x-assign fast -CFLAGS -O2` in place of the default `-Os` (trace was
already off), and the front-end link model now waits until its line changes
instead of waking for every bit. The smoke captures (events, primitives,
registers, busy) are identical across all four builds below.

| Build of `tb_top` | Smoke, us/s | Smoke wall time |
|---|---|---|
| CI build, `-Os` | 4.94 | 61.2 s |
| `-O3 --x-assign fast -CFLAGS -O2` | 9.16 | 32.9 s |
| the same, link model waking on changes | 11.47 | 26.3 s |
| the same with `--threads 2` | 7.4 | 40.6 s (loaded machine; the single-thread build took 29.2 s right after it) |

Two threads are slower because the scheduler, not the evaluation, is the
cost, so `make long` builds with one thread (`LONG_THREADS`). Four threads were
not built. The `-O2` build takes about 8 minutes with `-j 3`, most of it in the
one large constructor file.

Every one of the 25 link models reads the whole stimulus, which for a 90 MB
load case took about 5 minutes before the first simulated millisecond. The
link models now pass over the words of other links before scanning a line.
On the CI build this cut the load of `sustained_full` from 153 s to 50 s, with
the smoke and `finding_8_corrupt_time` captures unchanged. Under load the big
cases then ran at 7 to 10 us/s.

## Cases

The four load cases are written by `tools/gen_stimulus.py` at seed 1 into
`build/long_cases` (about 90 MB each), because they are too large to commit.
Every case has 20 us of lane skew, requests for 2 us windows at 100 kHz of
which a quarter arrive up to 20 ms late and every sixteenth has a second,
overlapping window, and reads every lane's hit, late-drop and overflow counter
at the end.

| Case | Load | Length | Review rows |
|---|---|---|---|
| `sustained_full` | 40 Mhit/s Poisson over 24 lanes, 20 requests for windows older than the retention or the expiry | 55.85 ms | |
| `bursts_full` | 11 bursts of 100 us at full link rate on 23 lanes, 1.1 ms apart, one lane at a steady 8 Mhit/s | 12.25 ms | |
| `finding_4_burst_retention` | 40 Mhit/s with a burst on every lane every 1.1 ms (53.8 Mhit/s on average), retention 40 ms | 46.55 ms | 4, 15 |
| `case_16_host_stall` | the same load, no credits until 46.5 ms, requests stop after 1030 and resume at 47.5 ms | 50.55 ms | 16, 20 |
| `finding_2_wrap_full` | board time passes 2^32 1 ms into the run | 1.2 ms | 2 |
| `finding_3_full_window_full` | every lane at full rate with ToT 255 until 19.5 us after the slot | 0.45 ms | 3 |
| `finding_9_request_peak_full` | 1100 requests back to back, credits withheld, busy at 1024 | 1.7 ms | 9 |

## Results

The first attempt ran every case of commit 928ad7a (the RTL of d7ff5b4),
started together at 13:43 with `make long LONG_JOBS=5`. Its binary was the
`-O2` build made for the speed measurement above, with the options of
`make long`, and its sources differ from 928ad7a only in the wording of one
comment in `tb/top/fe_link.sv`. Four cases finished:

| Case | Result | Lost, ghost, misordered | SRAM M/s, words per cycle, backlogged | Uplink Mb/s | Busy | Burst buffer peak (register) | Subtree FIFO peak |
|---|---|---|---|---|---|---|---|
| `bursts_full` | pass | 0, 0, 0 | 30.8, 0.308, 0.967 | 180.8 | 0 | 433 (432) | 4051 |
| `finding_2_wrap_full` | pass | 0, 0, 0 | 0.7, 0.007, 0.967 | 5.4 | 0 | 12 (11) | 2 |
| `finding_3_full_window_full` | **fail**, primitives | 0, 0, 0 | 22.9, 0.230, 1.000 | 382.5 | 0 | 199 (199) | 1875 |
| `finding_9_request_peak_full` | pass | 0, 0, 0 | 2.1, 0.021, 1.000 | 103.5 | 0.041 | 10 (10) | 2 |

`bursts_full` answered all 1,239 requests with every hit, and its 1,897
frames matched. Across the 11 bursts the fewest free pages were 7,034 and no
slot was freed early.

In `finding_3_full_window_full` every event, hit and register reply matches
the model, but the frame of slot 0x61578b carries the delayed flag and the
frames of the two slots after it leave 815.5 ns after their scheduled instant,
where the interface allows a delayed frame 62.5 ns:

    primitive content: slot 0x61578b: flags 16 expected 0
    primitive latency: slot 0x61578c at 136256.00 ns, expected 135440.46 ns (off by +815.54 ns)
    primitive latency: slot 0x61578d at 136256.00 ns, expected 135440.46 ns (off by +815.54 ns)

The short version passes because its lanes stop 15 us after the slot. Here
every watermark stays in the full slot for 19.5 us and then passes three more
slots at once, so four slots close together on every lane. The tracker takes
lane summaries one per sys40 cycle (README, known issues), which is a likely
cause, but this has not been traced. The case stays in `tests/full_cases.txt` as a
listed miss.

The three long cases of the first attempt were ended at about 14:27 by a
SIGTERM from outside the run (make reported `Terminated`), after 20 to 21 ms
of simulated time, so they have no check. Their `metrics.txt` gives these
figures from 1 ms to the last sample:

| Case | Reached | SRAM M/s (writes, reads) | Words per cycle | Backlogged | Uplink Mb/s | Burst buffer peak | Subtree FIFO peak | Fewest free pages | Queue peak |
|---|---|---|---|---|---|---|---|---|---|
| `sustained_full` | 21 ms | 49.0 (40.0, 8.9) | 0.490 | 0.957 | 263.7 | 62 | 76 | 4,941 | 6 |
| `finding_4_burst_retention` | 20 ms | 65.5 (53.9, 11.6) | 0.655 | 0.962 | 351.3 | 344 | 4,626 | 4,024 | 21 |
| `case_16_host_stall` | 20 ms | 53.8 (53.8, 0.0) | 0.538 | 1.000 | 0 | 343 | 4,765 | 4,031 | 1,006 |

No early free and no writer stall had happened by then, and busy had not
been asserted. The sustained figure of 49.0 M accesses a second matches the
specification's 49.4 M, and the burst load takes 65.5 M of the 70 M budget.
The uplink carries 264 Mb/s of UDP payload at the sustained load, against
the requirement's 330 Mb/s, which counts about 410 bytes an event with the
headers. In `case_16_host_stall` the queue held 1,006 requests at 20 ms,
below BUSY_QUEUE_LEVEL, although 1,030 had been sent. `finding_9_request_peak_full`
shows the same 24, with its queue at 1,076 of 1,100 requests while credits
were withheld, so 24 requests leave the queue before any credit. The interface
gives no such figure, so the checker does not use it. Its busy test counts
a request as dispatched once its answer could start, credits aside, and it
found no moment at which busy had to be high in either case, so busy under
withheld credits is not checked by these runs.

The second attempt of the three long cases was started at 14:47 on the
binary that `make build/tb_long/Vtb_top` built from 4cd4d27, whose bench
also has the faster stimulus loader, with

    tools/run_cases.py --sim build/tb_long/Vtb_top --out build/long_r2 \
      --list build/long/second_attempt.txt --stimuli build/long_cases --jobs 3 --timeout 86400

where the list holds the three lines of `tests/full_cases.txt`. The loads
took about 3 minutes and the runs reached 1 ms at 14:52. At about 9 us/s they
need close to two hours, and the checks about 12 minutes more.

At 15:53 the second attempt had reached these points, still without a
check:

| Case | Reached | Free pages (fewest) | Early frees | RETENTION_NOW | Queue | Writer stalls |
|---|---|---|---|---|---|---|
| `sustained_full` | 39 ms | 2,132 | 0 | 1,556,718 ticks (38.9 ms) | 0 | 0 |
| `finding_4_burst_retention` | 37 ms | 512 (511) | 52 | 1,463,621 ticks (36.6 ms) | 1 | 0 |
| `case_16_host_stall` | 38 ms | 302 | 46 | 1,505,053 ticks (37.6 ms) | 1,006 | 0 |

Under the burst load the pool reached the low mark at about 37 ms and the
reclaimer began to free early, at a retention of 36.6 ms, which is the
specification's 36.5 ms for 512 pages kept free. The stalled-host case was
then 174 pages above the critical mark.

All three ran to their end and failed their check:

| Case | Run | Check | Lost, ghost, misordered | SRAM M/s, words per cycle, backlogged | Uplink Mb/s | Burst buffer peak (register) | Subtree FIFO peak |
|---|---|---|---|---|---|---|---|
| `sustained_full` | 6,309 s | 6 requests without an answer | 570, 0, 0 | 49.6, 0.496, 0.955 | 284.0 | 62 (61) | 76 |
| `finding_4_burst_retention` | 5,617 s | 4 requests without an answer | 614, 0, 0 | 66.1, 0.661, 0.960 | 377.6 | 344 (344) | 4,626 |
| `case_16_host_stall` | 5,950 s | 887 event headers, 4 hits, 1,011 frames, 48 register reads | 0, 4, 0 | 47.2, 0.472, 0.997 | 22.9 | 1,025 (1,025) | 8,189 |

```
missing answer: event 4488
hits: 570 lost, 0 ghost, 0 misordered; 0 datagram format errors
burst buffer peak 344 words (BURST_MAX_LEVEL 344), SUBTREE_MAX_LEVEL 4626, queue peak 222,
  fewest free pages 511, 1476 early frees, 0 writer stall cycles, 0 leaf drops,
  shortest retention after 45 ms 36.63 ms
header: event 14 fragment 0: flags 0x90 expected 0xc0
```

In `sustained_full` and `finding_4_burst_retention` every hit the model
expects is in an answer except those of the requests that got no answer at
all, so a request was lost between the request link and the uplink, or the
model expects an answer that the specification lets the board drop; which
of the two has not been traced. The early frees began at a retention of
36.63 ms, inside the specification's figure. In `case_16_host_stall` the
answers after the stall carry the ECC-error flag (0x90) where the model
expects data, because slot information then held 26.2 ms, and the burst
buffers and a subtree FIFO filled while the writer was held at the critical
mark. Slot information now spans 8192 slots, and none of the three was run
again on the later RTL, where a 55 ms case takes about two hours.
The figures come from `tools/check_results.py --figures` on the run's
`metrics.txt`, which the bench writes every simulated millisecond. SRAM
accesses and useful words per cycle are counted over the traffic, from the
first to the last hit (from reset to the first sample after the traffic in
the three short cases, so their rates are diluted). Backlogged is the share of
the sram100 cycles with a write or read waiting in which an access was issued.
Busy is the share of the traffic during which the busy pair was high.

## What the runs do not show yet

- Retention below 40 ms, early frees and critical-mark expiries happen only
  after about 38 ms of the burst load, past where the first attempt ended.
- The model accepts a data answer or an expired one for every request of
  `case_16_host_stall` that waits through the stall (1,030 of 1,313), because
  which of them the queue expires early depends on pipeline timing. Slot
  information covers 26.2 ms, so those requests may also come back with the
  ECC-error flag (a known issue), which the model does not predict.
- The 1 ms samples average a burst with its gap. The SRAM efficiency during a
  burst is shown only by the backlogged share (0.96 to 0.97), not by useful
  words per cycle.
