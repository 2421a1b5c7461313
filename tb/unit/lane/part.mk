# Lane receiver and request receiver benches, driven from the pad through the ECP5 models,
# and the lane counter store with lane stand-ins
UNITS += lane

LANE_TB     := $(ROOT)/tb/unit/lane
LANE_OUT    := $(BUILD)/lane
LANE_RTL    := $(sort $(wildcard $(ROOT)/rtl/lane/*.sv))
LANE_MODELS := $(sort $(wildcard $(ROOT)/sim/ecp5/*.v))
LANE_SHARED := $(ROOT)/tb/unit/common/tb_line_pkg.sv $(LANE_TB)/tb_link_model.sv

# Each run is "bench:plusargs", and phase is the offset of the line's bit edges in ps.
# Every run is repeated with +break, which must make it fail.
LANE_RUNS := tb_lane_rx:+phase=1234 tb_lane_rx:+phase=2900 tb_request_rx:+phase=400 \
             tb_stat_store:+seed=1 tb_stat_store:+seed=2

.PHONY: lane
lane:
	@mkdir -p $(LANE_OUT); failed=0; \
	for bench in $(sort $(foreach run,$(LANE_RUNS),$(firstword $(subst :, ,$(run))))); do \
	  rm -rf $(LANE_OUT)/$$bench; \
	  verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $$bench \
	    --Mdir $(LANE_OUT)/$$bench -o sim $(PACKAGES) $(COMMON) $(LANE_SHARED) $(LANE_MODELS) $(LANE_RTL) \
	    $(LANE_TB)/$$bench.sv > $(LANE_OUT)/$$bench.build.log 2>&1 & \
	done; wait; \
	for bench in $(sort $(foreach run,$(LANE_RUNS),$(firstword $(subst :, ,$(run))))); do \
	  test -x $(LANE_OUT)/$$bench/sim || { tail -20 $(LANE_OUT)/$$bench.build.log; echo "FAIL $$bench: does not build"; failed=1; }; \
	done; \
	for run in $(LANE_RUNS); do \
	  bench=$${run%%:*}; args=$${run#*:}; log=$(LANE_OUT)/$$bench$$(printf %s "$$args" | tr -c A-Za-z0-9 _); \
	  test -x $(LANE_OUT)/$$bench/sim || continue; \
	  if ! timeout 100 $(LANE_OUT)/$$bench/sim $$args > $$log.log 2>&1; then \
	    grep -h "FAIL" $$log.log | tail -12; \
	    grep -q "FAIL $$bench" $$log.log || echo "FAIL $$bench $$args: crashed or timed out"; failed=1; \
	  else grep -h "^PASS $$bench" $$log.log || { echo "FAIL $$bench: no result line"; failed=1; }; fi; \
	  if timeout 100 $(LANE_OUT)/$$bench/sim $$args +break > $$log.break.log 2>&1; then \
	    echo "FAIL $$bench $$args: passed with +break"; failed=1; fi; \
	done; exit $$failed
