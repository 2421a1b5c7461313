#!/usr/bin/env bash
# Primitive path checks: lint, benches, pipeline measurements and planted faults
set -euo pipefail
cd "$(dirname "$0")/../../.."
OUT=${OUT:-build/prim_own}
mkdir -p "$OUT"

COMMON="rtl/common/daq_pkg.sv rtl/net/reg_types_pkg.sv $(ls rtl/common/*.sv | grep -v daq_pkg | tr '\n' ' ')"
PRIM="rtl/prim/summary_collector.sv rtl/prim/completion_tracker.sv rtl/prim/primitive_builder.sv
      rtl/prim/primitive_frame.sv rtl/prim/primitive_tx.sv rtl/prim/primitive_counts.sv"
CLOCK="rtl/clock/board_time.sv rtl/clock/time_bridge.sv"
LANE="rtl/lane/link_phy.sv rtl/lane/lane_rx.sv"
MODELS="sim/ecp5/ODDRX2F.v sim/ecp5/DELAYF.v sim/ecp5/IDDRX2F.v"
CELLS=$(yosys-config --datdir)/ecp5/cells_bb.v
VSIM="verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -j 8 -Irtl/common -Itb/unit/prim_own"

# Lint
for top in summary_collector completion_tracker primitive_builder primitive_frame primitive_tx primitive_counts; do
  verilator --lint-only -Wall -Irtl/common flow/lint.vlt "$CELLS" $COMMON $PRIM --top-module $top
done

# Benches, each run must print its PASS line
build() {
  local top=$1 dir=$2
  shift 2
  mkdir -p "$dir"
  $VSIM $COMMON "$@" tb/unit/prim_own/$top.sv --top-module $top -Mdir "$dir" -o sim > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; echo "FAIL $top: does not build"; exit 1; }
}

run() {
  local top=$1 dir=$2 log
  shift 2
  log="$dir/run$(printf %s "$*" | tr -c A-Za-z0-9 _).log"
  test -x "$dir/sim" || { echo "FAIL $top: no simulator in $dir"; return 1; }
  timeout 300 "$dir/sim" "$@" > "$log" 2>&1 || true
  grep -q "^PASS $top" "$log" || { grep -m 12 "ERROR\|FAIL" "$log" || true; echo "FAIL $top $*"; return 1; }
  grep "^tb_rx_pipeline: parity\|^on-time\|^frames [0-9]* ticks\|^[0-9]* closes\|^PASS" "$log" || true
}

build tb_prim_path "$OUT/tb_prim_path" $PRIM $CLOCK sim/ecp5/ODDRX2F.v
run tb_prim_path "$OUT/tb_prim_path"

build tb_primitive_tx "$OUT/tb_primitive_tx" rtl/prim/primitive_frame.sv rtl/prim/primitive_tx.sv rtl/prim/primitive_counts.sv \
  rtl/clock/time_bridge.sv sim/ecp5/ODDRX2F.v
for parity in 0 1; do
  for shift in 0 1; do run tb_primitive_tx "$OUT/tb_primitive_tx" +parity=$parity +shift=$shift; done
done

build tb_frame_stress "$OUT/tb_frame_stress" rtl/prim/primitive_frame.sv rtl/prim/primitive_tx.sv \
  rtl/prim/primitive_counts.sv sim/ecp5/ODDRX2F.v
for closes in 8 24 64; do
  for latency in 50 120; do run tb_frame_stress "$OUT/tb_frame_stress" +closes=$closes +latency=$latency; done
done

build tb_rx_pipeline "$OUT/tb_rx_pipeline" $LANE rtl/clock/time_bridge.sv rtl/prim/primitive_frame.sv \
  sim/ecp5/DELAYF.v sim/ecp5/IDDRX2F.v
for parity in 0 1; do
  for phase in $(seq 0 250 6000) 9000 13000 21000 27000; do
    run tb_rx_pipeline "$OUT/tb_rx_pipeline" +parity=$parity +phase=$phase
  done
done

# Planted faults, each must make its bench fail for the reason shown
planted=0
mutant() {
  local file=$1 from=$2 to=$3 top=$4 dir sources
  shift 4
  planted=$((planted + 1))
  dir="$OUT/mutant_$planted"
  mkdir -p "$dir"
  sed "s/$from/$to/" "$file" > "$dir/$(basename "$file")"
  if cmp -s "$file" "$dir/$(basename "$file")"; then echo "FAIL mutant of $file did not apply"; exit 1; fi
  sources=$(echo $PRIM $CLOCK $LANE | tr ' ' '\n' | grep -v "/$(basename "$file")$" | tr '\n' ' ')
  build $top "$dir" $sources "$dir/$(basename "$file")" $MODELS
  if run $top "$dir" "$@" > "$dir/result.txt" 2>&1; then echo "FAIL mutant of $file passed $top"; exit 1; fi
  grep -q "^ERROR" "$dir/result.txt" || { cat "$dir/result.txt"; echo "FAIL mutant of $file: no check failed"; exit 1; }
  echo "mutant $planted of $file caught by $top: $(grep -m 1 '^ERROR' "$dir/result.txt")"
}
mutant rtl/prim/completion_tracker.sv "in_window \&\& item_enabled" "in_window" tb_prim_path
mutant rtl/prim/primitive_tx.sv "overdue > 18'd4" "overdue > 18'd3" tb_primitive_tx +parity=0
mutant rtl/prim/primitive_tx.sv "{free_ticks, second_half, gear_count\[1\]}" "{free_ticks, 1'b0, gear_count[1]}" tb_primitive_tx +parity=1
mutant rtl/prim/primitive_frame.sv "level <= 4'd6" "level <= 4'd7" tb_frame_stress +closes=64 +latency=50
mutant rtl/prim/primitive_frame.sv "PIPELINE_QUARTERS = 27" "PIPELINE_QUARTERS = 28" tb_rx_pipeline +parity=0 +phase=1000
echo "prim_own: passed"
