# Primitive path from lane summaries to the output pairs
UNITS += prim

PRIM_TB     := $(ROOT)/tb/unit/prim
PRIM_OUT    := $(BUILD)/prim
PRIM_RTL    := $(sort $(wildcard $(ROOT)/rtl/prim/*.sv)) $(addprefix $(ROOT)/rtl/clock/,board_time.sv time_bridge.sv)
PRIM_SHARED := $(ROOT)/tb/unit/common/tb_line_pkg.sv $(ROOT)/sim/ecp5/ODDRX2F.v

# Each run is "bench:plusargs". The path runs at the default latency and at both limits.
# Every run is repeated with each +break variant, which turns one expectation wrong and must
# add a failure to those of the plain run: a CRC, a frame seen twice, a delayed flag read as
# clear, and the frames of the bursts seen one symbol later or two symbols earlier.
PRIM_RUNS   := tb_prim_path: tb_prim_path:+latency=116 tb_prim_path:+latency=50
PRIM_BREAKS := +break +break=twice +break=flag +break=late +break=early

.PHONY: prim
prim:
	@mkdir -p $(PRIM_OUT); failed=0; \
	for bench in $(sort $(foreach run,$(PRIM_RUNS),$(firstword $(subst :, ,$(run))))); do \
	  rm -rf $(PRIM_OUT)/$$bench; \
	  verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $$bench \
	    --Mdir $(PRIM_OUT)/$$bench -o sim $(PACKAGES) $(COMMON) $(PRIM_SHARED) $(PRIM_RTL) $(PRIM_TB)/$$bench.sv \
	    > $(PRIM_OUT)/$$bench.build.log 2>&1 & \
	done; wait; \
	for bench in $(sort $(foreach run,$(PRIM_RUNS),$(firstword $(subst :, ,$(run))))); do \
	  test -x $(PRIM_OUT)/$$bench/sim || { tail -20 $(PRIM_OUT)/$$bench.build.log; echo "FAIL $$bench: does not build"; failed=1; }; \
	done; \
	for run in $(PRIM_RUNS); do \
	  bench=$${run%%:*}; args=$${run#*:}; log=$(PRIM_OUT)/$$bench$$(printf %s "$$args" | tr -c A-Za-z0-9 _); \
	  test -x $(PRIM_OUT)/$$bench/sim || continue; \
	  if ! timeout 100 $(PRIM_OUT)/$$bench/sim $$args > $$log.log 2>&1; then \
	    grep -h "FAIL" $$log.log | tail -12; \
	    grep -q "FAIL $$bench" $$log.log || echo "FAIL $$bench $$args: crashed or timed out"; failed=1; \
	  else grep -h "^PASS $$bench" $$log.log || { echo "FAIL $$bench: no result line"; failed=1; }; fi; \
	  normal=$$(sed -n 's/^.*FAIL tb_[a-z_]*: \([0-9]*\) of .*/\1/p' $$log.log | tail -1); \
	  for variant in $(PRIM_BREAKS); do \
	    broken_log=$$log$$(printf %s "$$variant" | tr -c A-Za-z0-9 _).log; \
	    if timeout 100 $(PRIM_OUT)/$$bench/sim $$args $$variant > $$broken_log 2>&1; then \
	      echo "FAIL $$bench $$args: passed with $$variant"; failed=1; \
	    else broken=$$(sed -n 's/^.*FAIL tb_[a-z_]*: \([0-9]*\) of .*/\1/p' $$broken_log | tail -1); \
	      test "$${broken:-0}" -gt "$${normal:-0}" || { echo "FAIL $$bench $$args: $$variant added no failure"; failed=1; }; fi; \
	  done; \
	done; exit $$failed
