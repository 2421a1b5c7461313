# Slot merger and page writer benches
UNITS += merge

MERGE_TB  := $(ROOT)/tb/unit/merge
MERGE_OUT := $(BUILD)/merge
MERGE_RTL := $(sort $(wildcard $(ROOT)/rtl/merge/*.sv))

# Each run is "bench:plusargs". The merge tree runs far from the wrap, across it, under a
# steady load, and with 26 lanes (tb_merge_tree_26 wraps it).
# Every run is repeated with +break, which must make it fail.
MERGE_RUNS := tb_merge_tree: tb_merge_tree:+first_slot=FFFF80 tb_merge_tree:+steady=48 tb_merge_tree_26: \
              tb_page_writer:

.PHONY: merge
merge:
	@mkdir -p $(MERGE_OUT); failed=0; \
	for bench in $(sort $(foreach run,$(MERGE_RUNS),$(firstword $(subst :, ,$(run))))); do \
	  rm -rf $(MERGE_OUT)/$$bench; sources=$(MERGE_TB)/$$bench.sv; \
	  test $$bench = tb_merge_tree_26 && sources="$(MERGE_TB)/tb_merge_tree.sv $$sources"; \
	  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $$bench \
	    --Mdir $(MERGE_OUT)/$$bench -o sim $(PACKAGES) $(COMMON) $(MERGE_RTL) $$sources \
	    > $(MERGE_OUT)/$$bench.build.log 2>&1 & \
	done; wait; \
	for bench in $(sort $(foreach run,$(MERGE_RUNS),$(firstword $(subst :, ,$(run))))); do \
	  test -x $(MERGE_OUT)/$$bench/sim || { tail -20 $(MERGE_OUT)/$$bench.build.log; echo "FAIL $$bench: does not build"; failed=1; }; \
	done; \
	for run in $(MERGE_RUNS); do \
	  bench=$${run%%:*}; args=$${run#*:}; log=$(MERGE_OUT)/$$bench$$(printf %s "$$args" | tr -c A-Za-z0-9 _); \
	  test -x $(MERGE_OUT)/$$bench/sim || continue; \
	  if ! timeout 100 $(MERGE_OUT)/$$bench/sim $$args > $$log.log 2>&1; then \
	    grep -h "FAIL" $$log.log | tail -12; \
	    grep -q "FAIL tb_" $$log.log || echo "FAIL $$bench $$args: crashed or timed out"; failed=1; \
	  else grep -h "^PASS tb_" $$log.log || { echo "FAIL $$bench: no result line"; failed=1; }; fi; \
	  if timeout 100 $(MERGE_OUT)/$$bench/sim $$args +break > $$log.break.log 2>&1; then \
	    echo "FAIL $$bench $$args: passed with +break"; failed=1; fi; \
	done; exit $$failed
