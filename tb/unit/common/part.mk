# Shared library benches: 8b/10b codec, FIFOs, bus handshake, SECDED
UNITS += common

COMMON_TB      := $(ROOT)/tb/unit/common
COMMON_OUT     := $(BUILD)/common
COMMON_BENCHES := tb_codec tb_async_fifo tb_sync_fifo tb_cdc_bus tb_secded

# Every bench runs as written and then with +break, which turns one expectation
# wrong on purpose and must make it fail. All benches run before the verdict.
.PHONY: common
common:
	@mkdir -p $(COMMON_OUT); failed=0; \
	for bench in $(COMMON_BENCHES); do \
	  rm -rf $(COMMON_OUT)/$$bench; \
	  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $$bench \
	    --Mdir $(COMMON_OUT)/$$bench -o sim $(PACKAGES) $(COMMON) $(COMMON_TB)/tb_line_pkg.sv \
	    $(COMMON_TB)/$$bench.sv > $(COMMON_OUT)/$$bench.build.log 2>&1 & \
	done; wait; \
	for bench in $(COMMON_BENCHES); do \
	  if ! test -x $(COMMON_OUT)/$$bench/sim; then \
	    tail -20 $(COMMON_OUT)/$$bench.build.log; echo "FAIL $$bench: does not build"; failed=1; continue; fi; \
	  if ! timeout 100 $(COMMON_OUT)/$$bench/sim > $(COMMON_OUT)/$$bench.log 2>&1; then \
	    grep -h "FAIL" $(COMMON_OUT)/$$bench.log | tail -12; \
	    grep -q "FAIL $$bench" $(COMMON_OUT)/$$bench.log || echo "FAIL $$bench: crashed or timed out"; failed=1; \
	  else grep -h "^PASS $$bench" $(COMMON_OUT)/$$bench.log || { echo "FAIL $$bench: no result line"; failed=1; }; fi; \
	  if timeout 100 $(COMMON_OUT)/$$bench/sim +break > $(COMMON_OUT)/$$bench.break.log 2>&1; then \
	    echo "FAIL $$bench: passed with +break"; failed=1; fi; \
	done; exit $$failed
