#!/usr/bin/env bash
# Timing-critical units alone: out of context at a third above their clock, side by side
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/ooc
mkdir -p "$out"
common="rtl/common/daq_pkg.sv rtl/net/reg_types_pkg.sv rtl/common/status_slice.sv rtl/common/secded.sv rtl/common/sync_fifo.sv rtl/common/async_fifo.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv"

unit() {
  local top=$1 freq=$2 placer=$3; shift 3
  mkdir -p "$out/$top"
  printf '%s\n' $common "$@" > "$out/$top/files.f"
  TOP=$top SYNTH_DIR=$out/$top yosys -q -l "$out/$top.synth.log" -c flow/synth.tcl
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer "$placer" --freq "$freq" --seed 1 \
    --json "$out/$top/provins.json" --report "$out/$top.report.json" --log "$out/$top.pnr.log" > /dev/null 2>&1 || true
}

# core80 units at 107 MHz
unit merge_tree 107 static rtl/merge/merge_leaf.sv rtl/merge/merge_node.sv rtl/merge/merge_branch.sv \
  rtl/merge/merge_subtree.sv rtl/merge/merge_tree.sv &
unit page_table 107 static rtl/store/store_ram.sv rtl/store/page_table.sv &
unit request_queue 107 static rtl/store/store_ram.sv rtl/store/request_queue.sv &
unit window_extractor 107 heap rtl/extract/fragment_buffer.sv rtl/extract/window_extractor.sv &
wait
unit flash_spi 107 heap rtl/net/reg_types_pkg.sv rtl/net/flash_spi.sv &
unit i2c_master 107 heap rtl/net/reg_types_pkg.sv rtl/net/i2c_master.sv &
wait

# Summary
status=0
for top in merge_tree page_table request_queue window_extractor flash_spi i2c_master; do
  line=$(grep "Max frequency" "$out/$top.pnr.log" 2>/dev/null | tail -1 | sed 's/^Info: *//')
  comb=$(grep "TRELLIS_COMB:" "$out/$top.pnr.log" 2>/dev/null | tail -1 | sed 's/^Info: *//')
  echo "$top: ${line:-no timing result} | ${comb:-no utilisation}"
  case "$line" in *PASS*) ;; *) status=1 ;; esac
done
exit $status
