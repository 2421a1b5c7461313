# Network stack and register block at the RGMII pins
UNITS += net

NET_TB     := $(ROOT)/tb/unit/net
NET_OUT    := $(BUILD)/net
NET_RTL    := $(filter-out %_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/net/*.sv)))
NET_MODELS := $(sort $(wildcard $(ROOT)/sim/ecp5/*.v))

# Each run is "bench:plusargs". The PHY's receive clock runs 125 ppm fast and 125 ppm slow.
# Every run is repeated with +break, which turns one expectation wrong and must add a
# failure to those of the plain run.
NET_RUNS := tb_net: tb_net:+rx_low_ps=4001

.PHONY: net
net:
	@mkdir -p $(NET_OUT); failed=0; \
	for bench in $(sort $(foreach run,$(NET_RUNS),$(firstword $(subst :, ,$(run))))); do \
	  rm -rf $(NET_OUT)/$$bench; \
	  verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $$bench \
	    --Mdir $(NET_OUT)/$$bench -o sim $(PACKAGES) $(COMMON) $(NET_MODELS) $(NET_RTL) $(NET_TB)/$$bench.sv \
	    > $(NET_OUT)/$$bench.build.log 2>&1 & \
	done; wait; \
	for bench in $(sort $(foreach run,$(NET_RUNS),$(firstword $(subst :, ,$(run))))); do \
	  test -x $(NET_OUT)/$$bench/sim || { tail -20 $(NET_OUT)/$$bench.build.log; echo "FAIL $$bench: does not build"; failed=1; }; \
	done; \
	for run in $(NET_RUNS); do \
	  bench=$${run%%:*}; args=$${run#*:}; log=$(NET_OUT)/$$bench$$(printf %s "$$args" | tr -c A-Za-z0-9 _); \
	  test -x $(NET_OUT)/$$bench/sim || continue; \
	  if ! timeout 100 $(NET_OUT)/$$bench/sim $$args > $$log.log 2>&1; then \
	    grep -h "FAIL" $$log.log | tail -30; \
	    grep -q "FAIL $$bench" $$log.log || echo "FAIL $$bench $$args: crashed or timed out"; failed=1; \
	  else grep -h "^PASS $$bench" $$log.log || { echo "FAIL $$bench: no result line"; failed=1; }; fi; \
	  if timeout 100 $(NET_OUT)/$$bench/sim $$args +break > $$log.break.log 2>&1; then \
	    echo "FAIL $$bench $$args: passed with +break"; failed=1; \
	  else normal=$$(sed -n 's/^.*FAIL tb_[a-z_]*: \([0-9]*\) of .*/\1/p' $$log.log | tail -1); \
	    broken=$$(sed -n 's/^.*FAIL tb_[a-z_]*: \([0-9]*\) of .*/\1/p' $$log.break.log | tail -1); \
	    test "$${broken:-0}" -gt "$${normal:-0}" || { echo "FAIL $$bench $$args: +break added no failure"; failed=1; }; fi; \
	done; exit $$failed
