# Smoke case on the synthesized netlist

The release asks for the smoke case to pass on the synthesized netlist. `make
netsim` (`flow/netsim.sh`) takes the Verilog netlist that `flow/synth.tcl`
writes in the same run as `provins.json`, before the chain ends are opened for
nextpnr, and builds the top-level bench on it in Verilator. The installed cell
models (`cells_sim.v` and, for the tristate buffers, `simcells.v` from `yosys-config
--datdir`) are read in place as libraries. Their DP16KD is an empty blackbox, so
we wrote our own model (`sim/ecp5/DP16KD.v`) for the widths, write modes and
the 36-bit pseudo dual-port mode that the Yosys block RAM map emits. The clock,
PLL and I/O primitives use the project's existing models, and the bench
compares the captures with the reference model exactly as `make top` does.

The netlist is flattened, so a `NETLIST` build of `tb/top/tb_top.sv` connects
the pins only. What the checker compares is unchanged, because it reads only
the pin captures (events, register replies, primitive frames, busy). What is
lost are the optional store and readability traces and every simulation
assertion inside the RTL (merge order, FIFO overruns, the primitive word and
tick-copy checks, SRAM responses lost, the lane slot step), which synthesis
removes.

## Result

The netlist run fails. Lanes, merge, completion, primitives and busy behave
exactly as in the RTL, but the board answers no register request and sends no
event.

```
events: 20 predicted, 20 required, 0 answered, 0 datagrams
  hits: 177 lost, 0 ghost, 0 misordered; 0 datagram format errors
primitives: 26 predicted from slot 0x232e9e, 30 captured, 5 from the preamble not compared, 0 missing, 0 mismatched, 0 outside the latency bound
  latency 100 ticks, last lane left, pair left: 12 frames from D +6.240 to D +37.490 ns
registers: 49 operations, 0 replies, 0 values compared
busy: 2 changes, 0 samples that must be high, 181 that must be low, 0 wrong
FAIL: 20 missing answer, 49 register
```

| Smoke case, 300 us | RTL | Netlist |
|---|---|---|
| Primitive frames compared, mismatched | 25, 0 | 25, 0 |
| Latency band, both sides | D + 6.24 to D + 37.49 ns | D + 6.24 to D + 37.49 ns |
| Events answered of 20 | 20 | 0 |
| Register replies of 49 | 49 | 0 |
| Busy samples wrong | 0 | 0 |
| Verilator build, 3 jobs | 2 min 22 s | 40 min (4.2 GB peak) |
| Run time, speed | 70 s, 4.43 us/s | 96 s at 3.11 us/s, 105 s at 2.86 us/s |

## Cause

We synthesized `net_top` alone and ran its unit bench (`tb/unit/net`) on the
netlist. The netlist from our flow fails it (`114 of 251 checks failed`), and
one from stock `synth_ecp5` without `flow/carry_map.v` passes it (`PASS
tb_net: 3079 checks`). Probing both runs against the RTL showed identical
registers in the parser, but in the netlist the register engine's buffer write
enable is the OR of its four store states only. The `IDLE && buffer_write`
term is gone, so a request is never copied into the buffer and no reply
follows. Events then fail too, because the host never gets its register and
credit answers.

The term comes from `index >= PAYLOAD && index < PAYLOAD + LAST_BUFFER_WORD` in
`net_rx_parse`. A nine-bit module with `ge = i >= 11`, `lt = i < 140` and
`both = ge && lt` reproduces it: `ge` and `lt` are right on all 512 inputs, but
`both` is the constant 0 in the netlist, in Verilator and in Icarus alike (129
wrong values). The AND is still there before LUT mapping and is folded away
in it. With the stock `$alu` map the same flow gives 0 wrong values. `make
carry` proves each `$alu` alone and so cannot see this, which is why the fix
belongs to the carry map and its proof. It was not attempted here.

## Planted fault

The check must fail on a copy of the netlist in which the LUT feeding bit 1
of the CRC register of primitive pair 0 has its truth table inverted
(`16'h6996` to `16'h9669`). The script asks for `primitive crc` failures in
that run, which the unplanted netlist does not show, so the planted result
cannot be mistaken for the register fault above. It caught the fault on every
frame of pair 0 (one slot in four):

```
  primitive crc: slot 0x232ea0 at 152225 ns
  ...
  primitive crc: slot 0x232eb4 at 279912 ns
FAIL: 20 missing answer, 6 primitive crc, 49 register
netsim: planted LUT fault caught by the checker
```

The whole `make netsim` took 41 minutes with the unplanted model kept from the
first build. Each model build takes about 40 minutes at three jobs, most of it
in two of the three compile units, and the two runs take under two minutes
side by side.

## After the carry fix

`flow/synth.tcl` now hands our carry chains to abc9 as blackboxes
(`flow/carry_hide.v`), and `make carry` synthesizes the nine-bit range pair
through the whole flow: 0 of 512 inputs wrong, and 129 wrong with the chains
left visible. On the netlist of 2f57dd4 (42,806 LUT4, 10,082 CCU2C, 165
DP16KD) `flow/netsim.sh` then passed the smoke case and caught the planted
LUT:

```
PASS smoke: 98 s, PASS
FAIL smoke: 99 s, FAIL: 6 primitive crc
netsim: planted LUT fault caught by the checker
  events: 20 predicted, 20 required, 20 answered, 20 datagrams
  registers: 49 operations, 49 replies, 0 without a reply, 37 values compared
```

| Netlist | Events answered | Register replies | Result |
|---|---|---|---|
| 8c56eb0, chains visible to abc9 | 0 of 20 | 0 of 49 | fail |
| 2f57dd4, chains as blackboxes | 20 of 20 | 49 of 49 | pass |

2f57dd4 lacks the clock-loss merge, and the head's netlist was not run.

## Not checked

Only the smoke case was run on the netlist. The DP16KD model was compared by
hand with the RTL memories it replaces (widths 1 to 36, byte enables, the
three write modes, two clocks, 31,429 compares). The 31 differences all came
from both ports writing one address on the same edge, which the device leaves
undefined. That bench is not committed, and every block RAM in this netlist
has its reset tied off, so the model's reset behaviour is unexercised. Timing is not simulated, as the cell
models carry no delays.
