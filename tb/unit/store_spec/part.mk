# Page table and request queue benches, written from the specification
UNITS += store

STORE_TB      := $(ROOT)/tb/unit/store_spec
STORE_OUT     := $(BUILD)/store
STORE_RTL     := $(sort $(wildcard $(ROOT)/rtl/store/*.sv))
STORE_BENCHES := tb_page_table_spec tb_request_queue_spec

# Every bench runs as written and with +break, which must make it fail, all
# in parallel. Function splitting is off because Verilator 5.046 otherwise
# splits the long initial blocks and loses the join variable of a fork.
.PHONY: store
store:
	@mkdir -p $(STORE_OUT); failed=0; \
	for bench in $(STORE_BENCHES); do \
	  rm -rf $(STORE_OUT)/$$bench; \
	  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --output-split-cfuncs 0 \
	    --top-module $$bench --Mdir $(STORE_OUT)/$$bench -o sim $(PACKAGES) $(COMMON) $(STORE_RTL) \
	    $(STORE_TB)/$$bench.sv > $(STORE_OUT)/$$bench.build.log 2>&1 & \
	done; wait; \
	for bench in $(STORE_BENCHES); do \
	  test -x $(STORE_OUT)/$$bench/sim || continue; \
	  timeout 100 $(STORE_OUT)/$$bench/sim > $(STORE_OUT)/$$bench.log 2>&1 & \
	  timeout 100 $(STORE_OUT)/$$bench/sim +break > $(STORE_OUT)/$$bench.break.log 2>&1 & \
	done; wait; \
	for bench in $(STORE_BENCHES); do \
	  if ! test -x $(STORE_OUT)/$$bench/sim; then \
	    tail -20 $(STORE_OUT)/$$bench.build.log; echo "FAIL $$bench: does not build"; failed=1; continue; fi; \
	  if grep -q "^PASS $$bench" $(STORE_OUT)/$$bench.log; then grep -h "^PASS $$bench" $(STORE_OUT)/$$bench.log; \
	  else grep -h "FAIL" $(STORE_OUT)/$$bench.log | tail -12; \
	    grep -q "^FAIL $$bench" $(STORE_OUT)/$$bench.log || echo "FAIL $$bench: crashed, timed out or no result line"; failed=1; fi; \
	  if grep -q "^PASS $$bench" $(STORE_OUT)/$$bench.break.log; then \
	    echo "FAIL $$bench: passed with +break"; failed=1; fi; \
	done; exit $$failed
