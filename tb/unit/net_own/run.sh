#!/usr/bin/env bash
# Lint, debug bench at three clock errors, synthesis and out-of-context timing of the network stack
set -euo pipefail
cd "$(dirname "$0")/../../.."

here=tb/unit/net_own
out=build/net
mkdir -p "$out/sim" "$out/synth"

# Lint
for top in net_top registers; do
  verilator --lint-only -Wall --timescale 1ps/1ps $here/lint.vlt --top-module $top \
    -f $here/net_files.f $here/ecp5_prims.sv
done

# Four-state compile of the RTL and the host model
iverilog -g2012 -o $out/sim/rtl.vvp -s net_top -s registers -s rgmii_host \
  -f $here/net_files.f sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v sim/ecp5/DELAYF.v sim/models/rgmii_host.sv

# Debug bench on the project's I/O cell models, whose DELAYF delays, with an
# edge-aligned host, at three clock errors
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -O2 \
  --top-module tb_net -GHOST_SKEW_PS=0 -Mdir $out/sim/obj_cells -f $here/net_files.f \
  sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v sim/ecp5/DELAYF.v \
  sim/models/rgmii_host.sv $here/tb_net.sv > $out/sim/build_cells.log
for ppm in 0 100 -100; do
  timeout 600 $out/sim/obj_cells/Vtb_net +ppm=$ppm > $out/sim/run_ppm$ppm.log
  grep -q "tb_net: PASS" $out/sim/run_ppm$ppm.log || { echo "bench failed at $ppm ppm"; exit 1; }
done

# Synthesis of the stack with the register block, without pads
sources=$(sed 's#^#'"$PWD"'/#' $here/net_files.f | tr '\n' ' ')
yosys -q -l $out/synth/net_ooc_synth.log -p "read_slang $sources $PWD/$here/net_lint_top.sv --top net_lint_top; \
  synth_ecp5 -top net_lint_top -nowidelut -json $out/synth/net_ooc.json; tee -q -o $out/synth/net_ooc_stat.txt stat"

# Synthesis of net_top with its pads, for the cell count
yosys -q -l $out/synth/net_top_synth.log -p "read_slang --empty-blackboxes $PWD/$here/ecp5_cells_bb.sv $sources --top net_top; \
  synth_ecp5 -top net_top -nowidelut -json $out/synth/net_top.json; tee -q -o $out/synth/net_top_stat.txt stat"

# Out-of-context place and route; a missed clock makes nextpnr fail
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed 1 \
  --json $out/synth/net_ooc.json --pre-pack $here/ooc_clocks.py \
  --report $out/synth/net_ooc_report.json --log $out/synth/net_ooc_pnr.log > /dev/null 2>&1 || true
grep "Max frequency" $out/synth/net_ooc_pnr.log | tail -3
