#!/usr/bin/env bash
# Smoke case on the synthesized netlist, and on a copy with one LUT inverted that must fail
set -euo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
CASE=${NETSIM_CASE:-smoke}
NETLIST=$BUILD/synth/provins_netlist.v
OUT=$BUILD/netsim
test -s "$NETLIST" || { echo "netsim: $NETLIST is missing, run make synth"; exit 1; }
mkdir -p "$OUT/netlist" "$OUT/planted"
cmp -s "$NETLIST" "$OUT/netlist/provins_netlist.v" || cp -p "$NETLIST" "$OUT/netlist/provins_netlist.v"

# Planted fault: bit 1 of the CRC of primitive pair 0 takes the inverse of its next value
LUT='g_prim_tx[0].u_tx.crc_TRELLIS_FF_Q_1_DI_LUT4_Z'
line=$(grep -nF "  ) \\$LUT  (" "$NETLIST" | cut -d: -f1 || true)
test -n "$line" || { echo "netsim: LUT $LUT not in the netlist, pick another for the planted fault"; exit 1; }
init=$(sed -n "$((line - 1))s/^    \.INIT(16'h\([0-9a-f]\{4\}\))$/\1/p" "$NETLIST")
test -n "$init" || { echo "netsim: no INIT above $LUT"; exit 1; }
inverted=$(printf %04x $((0xffff ^ 0x$init)))
sed "$((line - 1))s/16'h$init/16'h$inverted/" "$NETLIST" > "$OUT/planted/candidate.v"
if cmp -s "$NETLIST" "$OUT/planted/candidate.v"; then echo "netsim: the planted copy did not change"; exit 1; fi
if cmp -s "$OUT/planted/candidate.v" "$OUT/planted/provins_netlist.v"; then
  rm "$OUT/planted/candidate.v"
else
  mv "$OUT/planted/candidate.v" "$OUT/planted/provins_netlist.v"
fi
echo "netsim: planted $LUT INIT 16'h$init -> 16'h$inverted"

# Builds, each about 40 minutes, so a model newer than its netlist and the bench is kept.
# The installed cell models are read as libraries, so the project's own DP16KD model
# replaces their empty DP16KD; simcells.v gives the tristate buffers.
YOSYS_DATA=$(yosys-config --datdir)
BENCH="sim/ecp5/*.v sim/models/*.sv tb/top/*.sv"
for netlist in netlist planted; do
  model=$OUT/$netlist/Vtb_top
  if [ -x "$model" ] && [ -z "$(find "$OUT/$netlist/provins_netlist.v" $BENCH -newer "$model")" ]; then
    echo "netsim: $model is up to date"
    continue
  fi
  verilator --binary --timing -j "${VERILATOR_JOBS:-3}" -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
    -DNETLIST -DNO_INCLUDES -I"$YOSYS_DATA/ecp5" --top-module tb_top --Mdir "$OUT/$netlist" -o Vtb_top \
    sim/ecp5/*.v sim/models/*.sv "$OUT/$netlist/provins_netlist.v" \
    -v "$YOSYS_DATA/ecp5/cells_sim.v" -v "$YOSYS_DATA/simcells.v" \
    tb/top/tb_line_code_pkg.sv tb/top/fe_link.sv tb/top/prim_monitor.sv tb/top/tb_top.sv \
    > "$OUT/$netlist/build.log" 2>&1 || { tail -30 "$OUT/$netlist/build.log"; exit 1; }
done

# Both runs side by side, each checked against the reference model
TIMEOUT=${NETSIM_TIMEOUT:-3600}
python3 tools/run_cases.py --sim "$OUT/planted/Vtb_top" --out "$OUT/planted/runs" --timeout "$TIMEOUT" "$CASE" \
  > "$OUT/planted/result.txt" 2>&1 &
planted=$!
status=0
python3 tools/run_cases.py --sim "$OUT/netlist/Vtb_top" --out "$OUT/netlist/runs" --timeout "$TIMEOUT" "$CASE" || status=1
wait $planted || true
cat "$OUT/planted/result.txt"

# The planted copy must run to the end and fail on the CRC of its frames
run=$OUT/planted/runs/$CASE
if grep -q "end of stimulus" "$run/sim.log" && grep -q "primitive crc" "$run/check.log"; then
  echo "netsim: planted LUT fault caught by the checker"
  grep -v "^ " "$run/check.log" | sed 's/^/  /'
else
  echo "netsim: planted LUT fault not caught"
  status=1
fi
exit $status
