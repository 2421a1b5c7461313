#!/usr/bin/env bash
# Builds the debug bench on copies of the network RTL, each with one planted fault, and
# demands that the bench fails on every copy.
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/net/faults
mkdir -p "$out"

plant() {
  local name=$1 file=$2 from=$3 to=$4
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl/net "$dir/net"
  grep -qF -- "$from" "$dir/net/$file" || { echo "$name: line to change not found in $file"; exit 1; }
  python3 - "$dir/net/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PY
  sed "s#^rtl/net/#$dir/net/#" tb/unit/net_own/net_files.f > "$dir/files.f"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -O2 \
    --top-module tb_net -GHOST_SKEW_PS=0 -Mdir "$dir/obj" -f "$dir/files.f" \
    sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v sim/ecp5/DELAYF.v \
    sim/models/rgmii_host.sv tb/unit/net_own/tb_net.sv > "$dir/build.log" 2>&1 \
    || { echo "$name: does not build"; exit 1; }
  if timeout 600 "$dir/obj/Vtb_net" +ppm=100 > "$dir/run.log" 2>&1 && grep -q "tb_net: PASS" "$dir/run.log"; then
    echo "$name: NOT CAUGHT"
    return 1
  fi
  echo "$name: caught ($(grep -c 'FAIL' "$dir/run.log") failures)"
}

status=0
plant sequence_not_inserted event_builder.sv \
  "{source_word[31:16], datagram_sequence}" "source_word" || status=1
plant replay_runs_again net_reg_proto.sv \
  "if (have_last && request_sequence == last_sequence) begin" "if (1'b0) begin" || status=1
plant fcs_not_inverted net_tx_mac.sv \
  "fcs     <= corrupt ? crc_with_last : ~crc_with_last;" "fcs     <= crc_with_last;" || status=1
plant credit_not_spent event_builder.sv \
  "        credits <= credits - 16'd1;" "        credits <= credits;" || status=1
exit $status
