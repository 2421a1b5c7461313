#!/bin/sh
# Lane unit checks: lint, benches, netlist run, out-of-context timing
set -e
cd "$(dirname "$0")/../../.."
OUT=${OUT:-build/lane}
mkdir -p "$OUT"

COMMON="rtl/common/daq_pkg.sv rtl/common/enc8b10b.sv rtl/common/dec8b10b.sv"
CDC="rtl/common/cdc_sync.sv rtl/common/cdc_pulse.sv rtl/common/cdc_bus.sv rtl/common/reset_sync.sv"
LANE="rtl/lane/link_phy.sv rtl/lane/lane_rx.sv rtl/lane/request_rx.sv rtl/lane/lane_stat_store.sv rtl/lane/lane_stat_bridge.sv"
MODELS="sim/ecp5/DELAYF.v sim/ecp5/IDDRX2F.v sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX2F.v sim/ecp5/ODDRX1F.v sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v"
VSIM="verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -j 8 -Irtl/common"

# Lint
for top in enc8b10b dec8b10b link_phy lane_rx request_rx lane_stat_store lane_stat_bridge; do
  verilator --lint-only -Wall --timing --timescale 1ps/1ps tb/unit/lane_own/lint.vlt -Irtl/common \
    $COMMON $CDC $LANE sim/ecp5/DELAYF.v sim/ecp5/IDDRX2F.v --top-module $top
done

# Benches
bench() {
  top=$1; shift
  $VSIM $COMMON $CDC $LANE $MODELS tb/unit/lane_own/$top.sv --top-module $top -Mdir $OUT/$top -o sim >/dev/null
}
bench tb_codec
$OUT/tb_codec/sim
bench tb_io_models
$OUT/tb_io_models/sim
bench tb_link_phy
$OUT/tb_link_phy/sim +seed=1
$OUT/tb_link_phy/sim +seed=2
bench tb_request_rx
$OUT/tb_request_rx/sim
bench tb_lane_rx
$OUT/tb_lane_rx/sim +seed=1
$OUT/tb_lane_rx/sim +seed=2 +lag=800
$OUT/tb_lane_rx/sim +seed=3 +stall +full
$OUT/tb_lane_rx/sim +seed=4 +lag=400 +stall

# The I/O models also run under Icarus
iverilog -g2012 -o $OUT/tb_io_models.vvp $MODELS tb/unit/lane_own/tb_io_models.sv
vvp -n $OUT/tb_io_models.vvp | grep -q "PASS tb_io_models"

# Netlist of lane_rx, LANE 5, on the same bench
yosys -q -l $OUT/netlist.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
  read_slang $COMMON rtl/lane/link_phy.sv rtl/lane/lane_rx.sv --top lane_rx -G LANE=5; \
  synth_ecp5 -top lane_rx; write_verilog -noattr $OUT/lane_rx_netlist.v"
$VSIM -DNETLIST -I/usr/local/share/yosys/ecp5 rtl/common/daq_pkg.sv rtl/common/enc8b10b.sv $CDC \
  rtl/lane/lane_stat_store.sv rtl/lane/lane_stat_bridge.sv \
  /usr/local/share/yosys/ecp5/cells_sim.v $OUT/lane_rx_netlist.v $MODELS tb/unit/lane_own/tb_lane_rx.sv \
  --top-module tb_lane_rx -Mdir $OUT/netlist -o sim >/dev/null
$OUT/netlist/sim +seed=1
$OUT/netlist/sim +seed=3 +lag=800 +stall +full

# Out-of-context timing of lane_rx at 107 MHz, I/O primitives replaced by fabric stand-ins
yosys -q -l $OUT/ooc_synth.log -p "read_verilog tb/unit/lane_own/ooc_io_stand_ins.v; \
  read_slang $COMMON rtl/lane/link_phy.sv rtl/lane/lane_rx.sv --top lane_rx; \
  hierarchy -top lane_rx; flatten; delete DELAYF IDDRX2F; \
  synth_ecp5 -top lane_rx -json $OUT/lane_rx_ooc.json; stat"
echo 'ctx.addClock("word_clk", 107)' > $OUT/ooc_clocks.py
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $OUT/lane_rx_ooc.json --out-of-context \
  --pre-pack $OUT/ooc_clocks.py --seed 1 -l $OUT/ooc_pnr.log
grep "Max frequency for clock 'word_clk'" $OUT/ooc_pnr.log | tail -1 | tee /dev/stderr | grep -q PASS
grep "TRELLIS_COMB" $OUT/ooc_pnr.log | tail -1

# Planted faults, each bench must fail on its mutant
mutant() {
  file=$1; from=$2; to=$3; top=$4; shift 4
  mkdir -p $OUT/mutant
  sed "s/$from/$to/" $file > $OUT/mutant/$(basename $file)
  if cmp -s $file $OUT/mutant/$(basename $file); then echo "mutant of $file did not apply"; exit 1; fi
  files=$(echo $COMMON $CDC $LANE | tr ' ' '\n' | grep -v "$(basename $file)" | tr '\n' ' ')
  $VSIM $files $OUT/mutant/$(basename $file) $MODELS tb/unit/lane_own/$top.sv --top-module $top \
    -Mdir $OUT/mutant/$top -o sim >/dev/null
  if $OUT/mutant/$top/sim "$@" > $OUT/mutant/$top.log 2>&1; then echo "mutant of $file passed $top"; exit 1; fi
  echo "mutant of $file caught by $top"
}
mutant rtl/common/enc8b10b.sv "5'd19: six_neg = 6'b110010;" "5'd19: six_neg = 6'b110100;" tb_codec
mutant rtl/lane/lane_rx.sv "slot_before(candidate\[31:8\], open_slot)" "slot_before(open_slot, candidate[31:8])" tb_lane_rx +seed=1
mutant rtl/lane/request_rx.sv "count == 4'd9" "count == 4'd8" tb_request_rx
