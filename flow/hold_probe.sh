#!/usr/bin/env bash
# Hold probe: the hold check must fail on a register pair with a known hold violation and pass on its controls
set -euo pipefail
cd "$(dirname "$0")/.."

out=${HOLD_PROBE_DIR:-build/hold_probe}
cases=tests/cases/hold_probe
mkdir -p "$out"
status=0

for delayed in 1 0; do
  run=$out/delayed_$delayed
  mkdir -p "$run"
  yosys -q -l "$run/yosys.log" -p "read_verilog -lib +/ecp5/cells_sim.v; read_verilog $cases/hold_probe.v; \
    chparam -set DELAYED $delayed hold_probe; synth_ecp5 -top hold_probe -json $run/probe.json"

  # Globals off, so the delayed capture clock stays on fabric routing
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$run/probe.json" --lpf "$cases/hold_probe.lpf" \
    --no-promote-globals --report "$run/report.json" --write "$run/routed.json" \
    --log "$run/nextpnr.log" > /dev/null 2>&1

  # nextpnr-ecp5 itself never reports hold on this device
  if grep -q "Hold/min time violation" "$run/nextpnr.log"; then
    echo "hold probe: nextpnr-ecp5 now reports hold violations, so this probe needs a second look"
    status=1
  fi

  check=0
  python3 scripts/hold_check.py "$run/routed.json" --lpf "$cases/hold_probe.lpf" > "$run/hold.txt" || check=$?
  grep -E "^ +-?[0-9.]+ +launch" "$run/hold.txt" | sed "s/^/hold probe, delayed $delayed:/"

  # A crash or an unanalysed path must not pass for the expected failure
  if grep -q "^cannot analyse" "$run/hold.txt" || ! grep -q "^endpoints analysed: 1$" "$run/hold.txt"; then
    echo "hold probe, delayed $delayed: the check did not analyse the one register pair"
    cat "$run/hold.txt"
    status=1
  elif [ "$delayed" = 1 ] && ! { [ "$check" = 1 ] && grep -q "^hold: FAIL$" "$run/hold.txt"; }; then
    echo "hold probe: FAILED, the hold check missed the violation (exit $check)"
    status=1
  elif [ "$delayed" = 0 ] && ! { [ "$check" = 0 ] && grep -q "^hold: PASS$" "$run/hold.txt"; }; then
    echo "hold probe: FAILED, the hold check rejected the control (exit $check)"
    status=1
  fi
done

# Clocking sample: PLL outputs with a phase shift, a half-rate output, a falling
# edge, an edge clock with its divided word clock, gearboxes, LUT RAM and block RAM
run=$out/clock_sample
mkdir -p "$run"
yosys -q -l "$run/yosys.log" -p "read_verilog $cases/clock_sample.v; synth_ecp5 -top clock_sample -json $run/sample.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$run/sample.json" --lpf "$cases/clock_sample.lpf" \
  --write "$run/routed.json" --log "$run/nextpnr.log" > /dev/null 2>&1
check=0
python3 scripts/hold_check.py "$run/routed.json" --lpf "$cases/clock_sample.lpf" > "$run/hold.txt" || check=$?
pairs=$(grep -cE "^\| (c80|c40|sclk|c80_shifted) .*\| 0 \|$" "$run/hold.txt" || true)
echo "hold probe, clocking sample: exit $check, $pairs clock pairs, $(grep "^endpoints" "$run/hold.txt")"
if [ "$check" != 0 ] || [ "$pairs" != 7 ]; then
  echo "hold probe: FAILED, the clocking sample should pass on seven clock pairs"
  cat "$run/hold.txt"
  status=1
fi

[ "$status" = 0 ] && echo "hold probe: violation caught, control and clocking sample passed"
exit "$status"
