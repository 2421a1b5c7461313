# One lane with its summary port held up to and beyond the 12-bit slot order's bound
UNITS += lane_bound

BOUND_TB  := $(ROOT)/tb/unit/lane_bound
BOUND_OUT := $(BUILD)/lane_bound
BOUND_RTL := $(sort $(wildcard $(ROOT)/rtl/lane/*.sv))
BOUND_SIM := $(ROOT)/tb/unit/common/tb_line_pkg.sv $(ROOT)/tb/unit/lane/tb_link_model.sv \
             $(sort $(wildcard $(ROOT)/sim/ecp5/*.v)) $(BOUND_TB)/tb_lane_bound.sv
BOUND_JOBS ?= 3

# Runs are plusargs with commas for spaces. Each is repeated with +break, which must fail,
# and the runs marked span11 use a copy of lane_rx that orders slots over 11 bits and must fail.
BOUND_RUNS := +lag=1650 +lag=2049 +lag=2050,+beyond +lag=1650,+markers_only +lag=2047,+markers_only
BOUND_SPAN11_RUNS := +lag=1650 +lag=1650,+markers_only

.PHONY: lane_bound
lane_bound:
	@mkdir -p $(BOUND_OUT); rm -rf $(BOUND_OUT)/plain $(BOUND_OUT)/span11
	@sed 's/localparam int SLOT_SPAN = 12;/localparam int SLOT_SPAN = 11;/' $(ROOT)/rtl/lane/lane_rx.sv > $(BOUND_OUT)/lane_rx_span11.sv
	@! cmp -s $(ROOT)/rtl/lane/lane_rx.sv $(BOUND_OUT)/lane_rx_span11.sv || { echo "FAIL lane_bound: the 11-bit copy is unchanged"; exit 1; }
	@verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_lane_bound \
	  --Mdir $(BOUND_OUT)/plain -o sim -I$(ROOT)/tb/unit/lane $(PACKAGES) $(COMMON) $(BOUND_RTL) $(BOUND_SIM) > $(BOUND_OUT)/plain.build.log 2>&1 \
	  || { tail -20 $(BOUND_OUT)/plain.build.log; echo "FAIL lane_bound: does not build"; exit 1; }
	@verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_lane_bound \
	  --Mdir $(BOUND_OUT)/span11 -o sim -I$(ROOT)/tb/unit/lane $(PACKAGES) $(COMMON) $(filter-out %/lane_rx.sv,$(BOUND_RTL)) \
	  $(BOUND_OUT)/lane_rx_span11.sv $(BOUND_SIM) > $(BOUND_OUT)/span11.build.log 2>&1 \
	  || { tail -20 $(BOUND_OUT)/span11.build.log; echo "FAIL lane_bound: the 11-bit copy does not build"; exit 1; }
	@{ for run in $(BOUND_RUNS); do echo "plain pass $$run"; echo "plain break $$run,+break"; done; \
	   for run in $(BOUND_SPAN11_RUNS); do echo "span11 fault $$run"; done; } \
	  | xargs -P $(BOUND_JOBS) -L 1 sh $(BOUND_TB)/run_one.sh $(BOUND_OUT) > $(BOUND_OUT)/results.txt; \
	  cat $(BOUND_OUT)/results.txt; ! grep -q "^FAIL" $(BOUND_OUT)/results.txt
	@test $$(grep -c "^PASS tb_lane_bound\|^caught" $(BOUND_OUT)/results.txt) -eq $(words $(BOUND_RUNS) $(BOUND_RUNS) $(BOUND_SPAN11_RUNS)) \
	  || { echo "FAIL lane_bound: $(words $(BOUND_RUNS) $(BOUND_RUNS) $(BOUND_SPAN11_RUNS)) results expected"; exit 1; }
