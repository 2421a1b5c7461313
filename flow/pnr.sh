#!/usr/bin/env bash
# Place and route of the whole design on one seed, then the bitstream
set -euo pipefail
cd "$(dirname "$0")/.."

seed=${1:-1}
netlist=${NETLIST:-build/synth/provins.json}
out=${PNR_DIR:-build/pnr}/seed_$seed
mkdir -p "$out"

# Placer
# The static placer is the default. HeAP (PLACER=heap) gets a zero attempt limit,
# because on this many cells its own limit comes out at 10000 attempts per cell
# and it gives up on the first lane cells.
placer=${PLACER:-static}
placer_options=()
if [ "$placer" = heap ]; then
  placer_options=(--placer-heap-cell-placement-timeout 0 --parallel-refine)
fi

# Floorplan regions. By default only the SRAM region is applied. The static
# placer's final legalisation did not finish with the lane regions on, and the
# centre region gave twice router2's overuse of the runs without it.
# FLOORPLAN_REGIONS set to empty applies them all, FLOORPLAN=0 none.
export FLOORPLAN_REGIONS=${FLOORPLAN_REGIONS-sram_top}
floorplan=()
outline=()
if [ "${FLOORPLAN:-1}" = 1 ]; then
  floorplan=(--pre-place flow/floorplan.py)
  outline=(--regions flow/floorplan.py)
fi

# Place and route
# HEATMAP=1 writes router2's congestion maps into the seed folder
extra=()
if [ "${HEATMAP:-0}" = 1 ]; then
  extra=(--router2-heatmap "$out/heat")
fi

# A routed design left from an earlier run must not reach the hold check
rm -f "$out/routed.json" "$out/hold.txt" "$out/io_timing.txt"
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$netlist" --lpf constraints/provins.lpf "${floorplan[@]}" \
  --placer "$placer" "${placer_options[@]}" --router "${ROUTER:-router2}" \
  --threads "${THREADS:-2}" --seed "$seed" "${extra[@]}" \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --textcfg "$out/provins.config" \
  --log "$out/nextpnr.log" > "$out/nextpnr.out" 2>&1 || status=$?

# Picture of the placement
if [ -f "$out/routed.json" ]; then
  python3 scripts/placement_png.py "$out/routed.json" "$out/placement.png" "${outline[@]}"
fi

# Bitstream of every routed design. nextpnr exits with 1 on a failed clock but
# still writes the report, the routed design and the configuration, so a run
# that misses timing keeps its figures and its exit status.
if [ -f "$out/provins.config" ]; then
  ecppack --compress "$out/provins.config" "$out/provins.bit"
fi

# Hold, which nextpnr-ecp5 does not check on this device
hold=0
if [ -f "$out/routed.json" ]; then
  python3 scripts/hold_check.py "$out/routed.json" --lpf constraints/provins.lpf > "$out/hold.txt" 2>&1 || hold=$?
else
  echo "hold: FAIL, no routed design" > "$out/hold.txt"
  hold=1
fi

# Routed I/O timing of the external interfaces, the device side of their budgets
io=0
if [ -f "$out/routed.json" ]; then
  python3 scripts/io_timing.py "$out/routed.json" --lpf constraints/provins.lpf > "$out/io_timing.txt" 2>&1 || io=$?
else
  echo "io timing: FAIL, no routed design" > "$out/io_timing.txt"
  io=1
fi
echo "seed $seed: nextpnr exit $status, $(tail -n 1 "$out/hold.txt"), $(tail -n 1 "$out/io_timing.txt")"
[ "$status" = 0 ] && status=$hold
[ "$status" = 0 ] && status=$io
exit "$status"
