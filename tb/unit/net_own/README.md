# Network debug bench

`tb_net` drives `net_top` and `registers` through the RGMII host model
(`sim/models/rgmii_host.sv`) and four extractor stand-ins. It checks ARP, the register
protocol (plain registers, lane counters through a stand-in statistics bridge, a bridge
time-out and an answer that comes after it, several operations in one request, a repeated
sequence number, a malformed length), a frame with a bad FCS, event datagrams against
credits, register replies overtaking a stream of datagrams, and lone resets of tx125, rx125
and core80 in mid-traffic. Every event datagram is compared word by word with what its
stand-in extractor sent, with the sequence number in word 3.

The bench runs on the project's cell models in `sim/ecp5`, whose `DELAYF` delays, with an
edge-aligned host, and puts the first nibble on the falling edge. The zero-delay cell models
in `ecp5_prims.sv` are only for lint, because TXC leaves through an output delay that they do
not model. The other nibble order is not simulated.

| Script | What it does |
|---|---|
| `run.sh` | lint, Icarus compile, bench at 0, +100 and -100 ppm, synthesis, out-of-context timing |
| `plant_faults.sh` | builds the bench on copies of `rtl/net` with one planted fault each and fails unless the bench catches every one |

Results go to `build/net/`. The bench takes about a second of CPU time per run.
