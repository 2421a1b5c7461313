#!/bin/sh
# Out-of-context synthesis and place-and-route of the merge tree and the page writer
set -e
cd "$(dirname "$0")/../../.."
out=build/merge/ooc
mkdir -p $out

yosys -q -l $out/merge_tree.synth.log -p "read_slang -DSYNTHESIS rtl/common/daq_pkg.sv rtl/net/reg_types_pkg.sv rtl/common/status_slice.sv rtl/common/sync_fifo.sv \
  rtl/merge/merge_leaf.sv rtl/merge/merge_node.sv rtl/merge/merge_branch.sv rtl/merge/merge_subtree.sv \
  rtl/merge/merge_tree.sv --top merge_tree; synth_ecp5 -nowidelut -top merge_tree -json $out/merge_tree.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 107 \
  --json $out/merge_tree.json --log $out/merge_tree.pnr.log > /dev/null 2>&1

yosys -q -l $out/page_writer.synth.log -p "read_slang -DSYNTHESIS rtl/common/daq_pkg.sv rtl/merge/page_writer.sv \
  --top page_writer; synth_ecp5 -nowidelut -top page_writer -json $out/page_writer.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 107 \
  --json $out/page_writer.json --log $out/page_writer.pnr.log > /dev/null 2>&1

for unit in merge_tree page_writer; do
  echo "$unit:"
  grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|TRELLIS_RAMW:" $out/$unit.pnr.log | sed 's/^Info: *//'
  grep "Max frequency" $out/$unit.pnr.log | tail -1 | sed 's/^Info: *//'
done
