# Window extractor bench against a behavioural page table and SRAM
UNITS += extract

EXTRACT_TB  := $(ROOT)/tb/unit/extract
EXTRACT_OUT := $(BUILD)/extract
EXTRACT_RTL := $(sort $(wildcard $(ROOT)/rtl/extract/*.sv))

# Each run is a set of plusargs ("-" for none), and every run is repeated
# with +break, which must make it fail.
EXTRACT_RUNS := - +verilator+seed+7

.PHONY: extract
extract:
	@mkdir -p $(EXTRACT_OUT); rm -rf $(EXTRACT_OUT)/tb_extract_spec; failed=0; \
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_extract_spec \
	  --Mdir $(EXTRACT_OUT)/tb_extract_spec -o sim $(PACKAGES) $(COMMON) $(EXTRACT_RTL) \
	  $(EXTRACT_TB)/tb_extract_spec.sv > $(EXTRACT_OUT)/tb_extract_spec.build.log 2>&1 \
	  || { tail -20 $(EXTRACT_OUT)/tb_extract_spec.build.log; echo "FAIL tb_extract_spec: does not build"; exit 1; }; \
	for run in $(EXTRACT_RUNS); do \
	  args=$$(test "$$run" = - || echo $$run); log=$(EXTRACT_OUT)/tb_extract_spec$$(printf %s "$$args" | tr -c A-Za-z0-9 _); \
	  if ! timeout 100 $(EXTRACT_OUT)/tb_extract_spec/sim $$args > $$log.log 2>&1; then \
	    echo "FAIL tb_extract_spec $$args: crashed or timed out"; tail -5 $$log.log; failed=1; \
	  elif grep -q "^PASS tb_extract_spec" $$log.log; then grep -h "^PASS tb_extract_spec" $$log.log; \
	  else grep -h "FAIL" $$log.log | tail -12; \
	    grep -q "^FAIL tb_extract_spec" $$log.log || echo "FAIL tb_extract_spec $$args: no result line"; failed=1; fi; \
	  timeout 100 $(EXTRACT_OUT)/tb_extract_spec/sim $$args +break > $$log.break.log 2>&1; \
	  if grep -q "^PASS tb_extract_spec" $$log.break.log; then \
	    echo "FAIL tb_extract_spec $$args: passed with +break"; failed=1; fi; \
	done; exit $$failed
