#!/bin/sh
# Lint, debug bench and pinned timing run of sram_ctrl
set -eu
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/sram/unit
mkdir -p "$OUT"
cd "$OUT"

RTL="$ROOT/rtl/net/reg_types_pkg.sv $ROOT/rtl/common/status_slice.sv"
RTL="$RTL $ROOT/rtl/common/cdc_sync.sv $ROOT/rtl/common/reset_sync.sv $ROOT/rtl/common/async_fifo.sv"
RTL="$RTL $ROOT/rtl/sram/sram_count_cdc.sv $ROOT/rtl/sram/sram_phy.sv $ROOT/rtl/sram/sram_ctrl.sv"
MODELS="$ROOT/sim/models/sram_nobl.sv $ROOT/tb/unit/sram_own/ecp5_io_models.sv"

# Lint
verilator --lint-only -Wall "$ROOT/tb/unit/sram_own/lint.vlt" $RTL "$ROOT/tb/unit/sram_own/ecp5_io_models.sv" --top-module sram_ctrl

# Model checks
iverilog -g2012 -o model.vvp -s tb_sram_model "$ROOT/sim/models/sram_nobl.sv" "$ROOT/tb/unit/sram_own/tb_sram_model.sv"
vvp -n model.vvp > model.log
grep -q "^PASS tb_sram_model" model.log || { echo "sram_nobl model checks failed"; exit 1; }

# Bench at nominal delays and at the corners of the budget
corner() {
  name=$1; shift
  iverilog -g2012 -o "$name.vvp" -s tb_sram_ctrl "$@" $RTL $MODELS "$ROOT/tb/unit/sram_own/tb_sram_ctrl.sv"
  vvp -n "$name.vvp" > "$name.log"
}
corner nominal
corner fast   -Ptb_sram_ctrl.T_ODDR=3.0 -Ptb_sram_ctrl.T_ENABLE=3.0
corner skewed -Ptb_sram_ctrl.T_ODDR=3.0 -Ptb_sram_ctrl.T_ENABLE=7.0
corner slow   -Ptb_sram_ctrl.T_ODDR=5.0 -Ptb_sram_ctrl.T_ENABLE=9.0
corner bad_phase -Ptb_sram_ctrl.RD_PHASE=2.0
for name in nominal fast skewed slow; do
  grep -q "^PASS tb_sram_ctrl" "$name.log" || { echo "sram_ctrl bench failed: $name"; exit 1; }
done
grep -q "^FAIL tb_sram_ctrl" bad_phase.log || { echo "sram_ctrl bench did not catch a wrong capture phase"; exit 1; }
grep "^RESULT" nominal.log

# Pinned timing run, sram100 and sram100_rd at 133 MHz, core80 at 107 MHz
yosys -q -l yosys.log -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang $RTL $ROOT/tb/unit/sram_own/sram_timing_top.sv --top sram_timing_top; synth_ecp5 -nowidelut -top sram_timing_top -json ctrl.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json ctrl.json --lpf "$ROOT/tb/unit/sram_own/sram_unit.lpf" \
  --placer static --report report.json -l nextpnr.log
grep "Max frequency" nextpnr.log | tail -2
test "$(grep 'Max frequency' nextpnr.log | tail -2 | grep -c PASS)" -eq 2
