#!/bin/sh
# Merge debug runs: random streams in Verilator, a four-state reset check in Icarus and a node proof
set -e
cd "$(dirname "$0")/../../.."
out=build/merge/sim
mkdir -p $out

verilator --binary --timing --assert -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module merge_own_tb -Mdir $out/obj -o merge_own \
  rtl/merge/merge.vlt rtl/common/daq_pkg.sv rtl/net/reg_types_pkg.sv rtl/common/status_slice.sv rtl/common/sync_fifo.sv \
  rtl/merge/merge_leaf.sv rtl/merge/merge_node.sv rtl/merge/merge_branch.sv \
  rtl/merge/merge_subtree.sv rtl/merge/merge_tree.sv rtl/merge/page_writer.sv \
  tb/unit/merge_own/merge_own_tb.sv > $out/build.log 2>&1

verilator --binary --timing --assert -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module merge_own_tb -GLANES=26 -Mdir $out/obj26 -o merge_own26 \
  rtl/merge/merge.vlt rtl/common/daq_pkg.sv rtl/net/reg_types_pkg.sv rtl/common/status_slice.sv rtl/common/sync_fifo.sv \
  rtl/merge/merge_leaf.sv rtl/merge/merge_node.sv rtl/merge/merge_branch.sv \
  rtl/merge/merge_subtree.sv rtl/merge/merge_tree.sv rtl/merge/page_writer.sv \
  tb/unit/merge_own/merge_own_tb.sv > $out/build26.log 2>&1

sim=$out/obj/merge_own
status=0

# Scenarios that must pass
for args in \
  "+seed=1" \
  "+seed=2 +hits=2000" \
  "+seed=3 +absent_lane=5" \
  "+seed=4 +absent_lane=17 +hits=1500" \
  "+seed=5 +absent_lane=0 +max_gap=40" \
  "+seed=6 +tail_absent" \
  "+seed=7 +first_slot=fffff0 +absent_lane=23" \
  "+seed=8 +fast +sram_ready=100 +grant=100" \
  "+seed=9 +sram_ready=30 +grant=3" \
  "+seed=12 +fast +hits=1500 +sram_ready=5"
do
  if $sim $args > $out/last.log 2>&1 && grep -q "merge_own: PASS" $out/last.log; then
    echo "pass  $args"
  else
    echo "FAIL  $args"; grep -E "ERROR|Error|merge_own" $out/last.log | head -5; status=1
  fi
done

# Growth build with 26 lanes, 13 a side
if $out/obj26/merge_own26 +seed=21 +absent_lane=25 > $out/last.log 2>&1 && grep -q "merge_own: PASS" $out/last.log; then
  echo "pass  26 lanes +seed=21 +absent_lane=25"
else
  echo "FAIL  26 lanes +seed=21 +absent_lane=25"; grep -E "ERROR|Error|merge_own" $out/last.log | head -5; status=1
fi

# Doctored output streams that the checks must reject
for fault in drop swap ghost; do
  if $sim +seed=10 +fault=$fault > $out/last.log 2>&1; then
    echo "FAIL  fault $fault was not caught"; status=1
  else
    echo "pass  fault $fault caught"
  fi
done

# Four-state outputs after reset
iverilog -g2012 -o $out/reset.vvp -s merge_reset_tb \
  rtl/common/daq_pkg.sv rtl/net/reg_types_pkg.sv rtl/common/status_slice.sv rtl/common/sync_fifo.sv \
  rtl/merge/merge_leaf.sv rtl/merge/merge_node.sv rtl/merge/merge_branch.sv \
  rtl/merge/merge_subtree.sv rtl/merge/merge_tree.sv rtl/merge/page_writer.sv \
  tb/unit/merge_own/merge_reset_tb.sv > $out/reset.build.log 2>&1
if vvp -n $out/reset.vvp | grep -q "^PASS merge_reset_tb"; then echo "pass  reset in Icarus"; else echo "FAIL  reset in Icarus"; status=1; fi
if vvp -n $out/reset.vvp +break | grep -q "^PASS merge_reset_tb"; then echo "FAIL  reset +break was not caught"; status=1; else echo "pass  reset +break caught"; fi

# Bounded proof of the node rules
rm -rf build/merge/node_bmc
if sby -f -d build/merge/node_bmc tb/unit/merge_own/merge_node.sby > $out/node_bmc.log 2>&1; then
  echo "pass  merge_node bounded proof"
else
  echo "FAIL  merge_node bounded proof"; tail -5 $out/node_bmc.log; status=1
fi

exit $status
