# Board time, its bridges and the core80 copy
UNITS += clock

CLOCK_TB     := $(ROOT)/tb/unit/clock
CLOCK_OUT    := $(BUILD)/clock
CLOCK_RTL    := $(addprefix $(ROOT)/rtl/clock/,board_time.sv time_bridge.sv core_time.sv)

# Each run is "bench:plusargs". The clock loss runs with the front ends coming back in step
# and 2000 ticks ahead. The sys40 reset runs with the free-running count past 2^31 at
# either phase of the handshake toggle, and below 2^31.
# Every run is repeated with +break, which turns one expectation wrong and must add a
# failure to those of the plain run.
CLOCK_RUNS := tb_board_time: tb_time_bridge: tb_core_time: tb_core_time:+ahead=2000 \
              tb_time_reset:+phase=0 tb_time_reset:+phase=1 tb_time_reset:+start=000003E8

.PHONY: clock
clock:
	@mkdir -p $(CLOCK_OUT); failed=0; \
	for bench in $(sort $(foreach run,$(CLOCK_RUNS),$(firstword $(subst :, ,$(run))))); do \
	  rm -rf $(CLOCK_OUT)/$$bench; \
	  verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $$bench \
	    --Mdir $(CLOCK_OUT)/$$bench -o sim -I$(CLOCK_TB) $(PACKAGES) $(COMMON) $(CLOCK_RTL) $(CLOCK_TB)/$$bench.sv \
	    > $(CLOCK_OUT)/$$bench.build.log 2>&1 & \
	done; wait; \
	for bench in $(sort $(foreach run,$(CLOCK_RUNS),$(firstword $(subst :, ,$(run))))); do \
	  test -x $(CLOCK_OUT)/$$bench/sim || { tail -20 $(CLOCK_OUT)/$$bench.build.log; echo "FAIL $$bench: does not build"; failed=1; }; \
	done; \
	for run in $(CLOCK_RUNS); do \
	  bench=$${run%%:*}; args=$${run#*:}; log=$(CLOCK_OUT)/$$bench$$(printf %s "$$args" | tr -c A-Za-z0-9 _); \
	  test -x $(CLOCK_OUT)/$$bench/sim || continue; \
	  if ! timeout 100 $(CLOCK_OUT)/$$bench/sim $$args > $$log.log 2>&1; then \
	    grep -h "FAIL" $$log.log | tail -12; \
	    grep -q "FAIL $$bench" $$log.log || echo "FAIL $$bench $$args: crashed or timed out"; failed=1; \
	  else grep -h "^PASS $$bench" $$log.log || { echo "FAIL $$bench: no result line"; failed=1; }; fi; \
	  if timeout 100 $(CLOCK_OUT)/$$bench/sim $$args +break > $$log.break.log 2>&1; then \
	    echo "FAIL $$bench $$args: passed with +break"; failed=1; \
	  else normal=$$(sed -n 's/^.*FAIL tb_[a-z_]*: \([0-9]*\) of .*/\1/p' $$log.log | tail -1); \
	    broken=$$(sed -n 's/^.*FAIL tb_[a-z_]*: \([0-9]*\) of .*/\1/p' $$log.break.log | tail -1); \
	    test "$${broken:-0}" -gt "$${normal:-0}" || { echo "FAIL $$bench $$args: +break added no failure"; failed=1; }; fi; \
	done; exit $$failed
