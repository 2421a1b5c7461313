# One lane, with its side's lane start, restarted by a side reset long after the epoch's first slot
UNITS += lane_restart

RESTART_TB  := $(ROOT)/tb/unit/lane_restart
RESTART_OUT := $(BUILD)/lane_restart
RESTART_RTL := $(sort $(wildcard $(ROOT)/rtl/lane/*.sv))
RESTART_SIM := $(ROOT)/tb/unit/common/tb_line_pkg.sv $(ROOT)/tb/unit/lane/tb_link_model.sv \
               $(sort $(wildcard $(ROOT)/sim/ecp5/*.v)) $(RESTART_TB)/tb_lane_restart.sv

# Restarts 300, 2100 and 3000 slots after the first slot, each repeated with +break, which must fail
RESTART_RUNS := 300 2100 3000

.PHONY: lane_restart
lane_restart:
	@mkdir -p $(RESTART_OUT); rm -rf $(RESTART_OUT)/sim
	@verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_lane_restart \
	  --Mdir $(RESTART_OUT)/sim -o sim -I$(ROOT)/tb/unit/lane $(PACKAGES) $(COMMON) $(RESTART_RTL) $(RESTART_SIM) > $(RESTART_OUT)/build.log 2>&1 \
	  || { tail -20 $(RESTART_OUT)/build.log; echo "FAIL lane_restart: does not build"; exit 1; }
	@failed=0; for slots in $(RESTART_RUNS); do \
	  log=$(RESTART_OUT)/restart_$$slots; \
	  if timeout 300 $(RESTART_OUT)/sim/sim +restart=$$slots > $$log.log 2>&1 && grep -q "^PASS tb_lane_restart" $$log.log; then \
	    grep -h "^PASS tb_lane_restart" $$log.log; \
	  else grep -h "FAIL" $$log.log | head -8; echo "FAIL lane_restart +restart=$$slots, see $$log.log"; failed=1; fi; \
	  if timeout 300 $(RESTART_OUT)/sim/sim +restart=$$slots +break > $$log.break.log 2>&1; then \
	    echo "FAIL lane_restart +restart=$$slots: passed with +break"; failed=1; \
	  elif grep -q "FAIL tb_lane_restart: .* errors$$" $$log.break.log; then echo "caught: +restart=$$slots +break"; \
	  else echo "FAIL lane_restart +restart=$$slots +break: no verdict, see $$log.break.log"; failed=1; fi; \
	done; exit $$failed
