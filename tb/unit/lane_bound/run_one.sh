#!/bin/sh
# One run of tb_lane_bound: build folder, variant, what the run must do, plusargs with commas
out=$1 variant=$2 want=$3 args=$(printf %s "$4" | tr , ' ')
log=$out/$variant$(printf %s "$4" | tr -c A-Za-z0-9 _).log

timeout 300 "$out/$variant/sim" $args > "$log" 2>&1
status=$?
case $want in
  pass)
    if [ $status -eq 0 ] && grep -q "^PASS tb_lane_bound" "$log"; then grep -h "^PASS tb_lane_bound" "$log"
    else grep -h "FAIL" "$log" | head -8; echo "FAIL lane_bound $variant $args: status $status, see $log"; fi ;;
  *)
    if [ $status -ne 0 ] && grep -q "FAIL tb_lane_bound: .* errors$" "$log"; then echo "caught: $variant $args ($(grep -c '^FAIL' "$log") failure lines)"
    else echo "FAIL lane_bound $variant $args: not caught (status $status), see $log"; fi ;;
esac
