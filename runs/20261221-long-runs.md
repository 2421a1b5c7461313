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

Loading a 90 MB stimulus takes each of the 25 link models through the whole
file, which took about 5 minutes of wall time per load case before the first
simulated millisecond. Under load the big cases then ran at 7 to 10 us/s.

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

All runs are of commit 928ad7a (the RTL of d7ff5b4), started together at
13:43 with `make long LONG_JOBS=5`. The long binary is the `-O2` build made
for the speed measurement above, with the options of `make long`. Its sources
differ from 928ad7a only in the wording of one comment in `tb/top/fe_link.sv`.

| Case | Result | Lost, ghost, misordered | SRAM M/s, words per cycle | Uplink Mb/s | Busy | Burst buffer peak (register) | Subtree FIFO peak |
|---|---|---|---|---|---|---|---|
| `finding_2_wrap_full` | pass | 0, 0, 0 | 0.7, 0.007 | 5.4 | 0 | 12 (11) | 2 |
| `finding_3_full_window_full` | **fail**, primitives | 0, 0, 0 | 22.9, 0.230 | 382.5 | 0 | 199 (199) | 1875 |
| `finding_9_request_peak_full` | pass | 0, 0, 0 | 2.1, 0.021 | 103.5 | 0.041 | 10 (10) | 2 |

In `finding_3_full_window_full` every event, hit and register reply matches
the model, but the frame of slot 0x61578b carries the delayed flag and the
frames of the two slots after it leave 815.5 ns after their scheduled instant,
where the interface allows a delayed frame 62.5 ns:

    primitive content: slot 0x61578b: flags 16 expected 0
    primitive latency: slot 0x61578c at 136256.00 ns, expected 135440.46 ns (off by +815.54 ns)
    primitive latency: slot 0x61578d at 136256.00 ns, expected 135440.46 ns (off by +815.54 ns)

The short version passes because its lanes stop 15 us after the slot. The
cause has not been traced. It stays in `tests/full_cases.txt` as a failing
run.

The figures come from `tools/check_results.py --figures` on the run's
`metrics.txt`, which the bench writes every simulated millisecond. SRAM
accesses and useful words per cycle are counted over the traffic, from the
first to the last hit (from reset to the first sample after the traffic in
the three short cases, so their rates are diluted). Busy is the share of the
traffic during which the busy pair was high.
