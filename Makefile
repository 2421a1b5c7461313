# provins-daq build, test and implementation targets

SHELL      := /bin/bash
BUILD      := build
NUM_LANES  ?= 24
SEED       ?= 1
PYTHON     ?= python3
VERILATOR_JOBS ?= 4
CASE_JOBS  ?= 6

PACKAGES   := rtl/common/daq_pkg.sv $(filter-out rtl/common/daq_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
RTL        := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*/*.sv)))
ECP5_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
SIM_MODELS := $(sort $(wildcard sim/ecp5/*.v sim/models/*.sv))
TB_TOP     := tb/top/tb_line_code_pkg.sv $(filter-out tb/top/tb_line_code_pkg.sv,$(sort $(wildcard tb/top/*.sv)))

.PHONY: ci lint pins pytest unit top carry carry-flow synth pack pnr seeds ooc long coverage xcheck netsim full model mutate clean

ci: lint pins pytest unit top carry synth pack mutate
	@echo "ci: 9 passed, 0 failed"

# Lint
lint:
	verilator --lint-only -Wall --top-module provins_top -GNUM_LANES=$(NUM_LANES) -Irtl/common \
	  flow/lint.vlt $(ECP5_CELLS) $(RTL) 2>&1 | tee $(BUILD)/lint.log; test $${PIPESTATUS[0]} -eq 0

# Pins against the device database
pins:
	$(PYTHON) scripts/pin_check.py --self-test
	$(PYTHON) scripts/pin_check.py --lpf constraints/provins.lpf --top rtl/top/provins_top.sv --lanes $(NUM_LANES) --no-doc

# Python model and tools
pytest:
	$(PYTHON) -m pytest -q tests

# Unit testbenches
unit:
	$(MAKE) -f tb/unit/unit.mk BUILD=$(abspath $(BUILD))/unit all

# Top-level testbench against the reference model
$(BUILD)/tb_top/Vtb_top: $(RTL) $(SIM_MODELS) $(TB_TOP)
	mkdir -p $(BUILD)/tb_top
	verilator --binary --timing -j $(VERILATOR_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -Irtl/common --top-module tb_top \
	  -GNUM_LANES=$(NUM_LANES) --Mdir $(BUILD)/tb_top -o Vtb_top \
	  $(PACKAGES) $(SIM_MODELS) $(filter-out $(PACKAGES),$(RTL)) $(TB_TOP) > $(BUILD)/tb_top/build.log 2>&1 \
	  || { tail -30 $(BUILD)/tb_top/build.log; exit 1; }

top: $(BUILD)/tb_top/Vtb_top
	$(PYTHON) tools/run_cases.py --sim $(BUILD)/tb_top/Vtb_top --out $(BUILD)/runs --list tests/ci_cases.txt --jobs $(CASE_JOBS)

# Carry map against $alu, with its planted faults
carry:
	$(PYTHON) scripts/carry_proof.py --map flow/carry_map.v --work $(BUILD)/carry_proof
	$(MAKE) carry-flow

# The carry map through the whole synthesis flow, simulated on every input. The
# planted run leaves the chains visible to abc9 and must fail.
CARRY_FLOW := $(BUILD)/carry_flow
YOSYS_DATA := $(shell yosys-config --datdir)

carry-flow:
	mkdir -p $(CARRY_FLOW)/hidden $(CARRY_FLOW)/planted
	for run in hidden planted; do \
	  echo tests/cases/carry_flow/range_pair.sv > $(CARRY_FLOW)/$$run/files.f; \
	  TOP=range_pair SYNTH_DIR=$(CARRY_FLOW)/$$run CARRY_HIDE=$$([ $$run = hidden ] && echo 1 || echo 0) \
	    yosys -q -l $(CARRY_FLOW)/$$run/yosys.log -c flow/synth.tcl || exit 1; \
	  iverilog -DNO_INCLUDES -I$(YOSYS_DATA)/ecp5 -o $(CARRY_FLOW)/$$run/sim tests/cases/carry_flow/tb_range_pair.v \
	    $(CARRY_FLOW)/$$run/provins_netlist.v $(YOSYS_DATA)/ecp5/cells_sim.v || exit 1; \
	  vvp -n $(CARRY_FLOW)/$$run/sim > $(CARRY_FLOW)/$$run/result.txt || exit 1; \
	done
	grep -q "^carry flow: 0 of 512 inputs wrong$$" $(CARRY_FLOW)/hidden/result.txt || { cat $(CARRY_FLOW)/hidden/result.txt; exit 1; }
	grep -q "^carry flow: [1-9][0-9]* of 512 inputs wrong$$" $(CARRY_FLOW)/planted/result.txt \
	  || { echo "carry flow: the planted run was not caught"; cat $(CARRY_FLOW)/planted/result.txt; exit 1; }
	@echo "carry flow: 0 inputs wrong; the planted run is caught ($$(head -1 $(CARRY_FLOW)/planted/result.txt))"

# Synthesis and packing
$(BUILD)/synth/provins.json: $(RTL) flow/synth.tcl flow/carry_map.v
	mkdir -p $(BUILD)/synth
	printf '%s\n' $(RTL) > $(BUILD)/synth/files.f
	NUM_LANES=$(NUM_LANES) SYNTH_DIR=$(BUILD)/synth yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl
	$(PYTHON) scripts/netlist_ports.py $@ || { rm -f $@; exit 1; }
	tail -40 $(BUILD)/synth/utilisation.txt

synth: $(BUILD)/synth/provins.json

pack: $(BUILD)/synth/provins.json
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $< --lpf constraints/provins.lpf \
	  --pack-only --log $(BUILD)/pack/nextpnr.log > /dev/null 2>&1 || { tail -30 $(BUILD)/pack/nextpnr.log; exit 1; }
	grep -A40 "Device utilisation" $(BUILD)/pack/nextpnr.log | head -45
	@# nextpnr packs beyond the device without an error, so every resource is held to its count
	awk '/Device utilisation/ {on = 1} on && /^Info:[ \t]+[A-Z0-9_]+:[ \t]+[0-9]+\/[ \t]*[0-9]+/ { split($$3, n, "/"); rows++; \
	  if (n[1] + 0 > $$4 + 0) { print "pack: " $$2 " " n[1] " of " $$4; bad = 1 } } \
	  END { if (rows < 20) { print "pack: the utilisation table was not found"; exit 1 } exit bad }' $(BUILD)/pack/nextpnr.log
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $< --lpf constraints/provins.lpf \
	  --run scripts/carry_pack_count.py > $(BUILD)/pack/carry.log 2>&1 || { tail -5 $(BUILD)/pack/carry.log; exit 1; }
	grep "carry count" $(BUILD)/pack/carry.log

# Full place and route, one seed, with the hold check shown to catch its probe first
pnr: $(BUILD)/synth/provins.json
	flow/hold_probe.sh
	flow/pnr.sh $(SEED)

# The committed seed and three others, side by side, setup and hold
seeds: $(BUILD)/synth/provins.json
	flow/hold_probe.sh
	$(PYTHON) scripts/timing_summary.py --self-test
	for s in 1 2 3 4; do flow/pnr.sh $$s & done; wait
	$(PYTHON) scripts/timing_summary.py $(BUILD)/pnr/seed_*/report.json

# Units alone, out of context
ooc:
	flow/ooc.sh
	sh tb/unit/sram_own/run.sh

# Full-length top-level cases, on a build of its own with the faster options. The
# load cases are too large to commit and are written from the generator here.
LONG_THREADS ?= 1
LONG_JOBS    ?= 6
LONG_CASES   := sustained_full bursts_full finding_4_burst_retention case_16_host_stall

$(BUILD)/tb_long/Vtb_top: $(RTL) $(SIM_MODELS) $(TB_TOP)
	mkdir -p $(BUILD)/tb_long
	verilator --binary --timing -j 3 -O3 --x-assign fast -CFLAGS -O2 --threads $(LONG_THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -Irtl/common --top-module tb_top \
	  -GNUM_LANES=$(NUM_LANES) --Mdir $(BUILD)/tb_long -o Vtb_top \
	  $(PACKAGES) $(SIM_MODELS) $(filter-out $(PACKAGES),$(RTL)) $(TB_TOP) > $(BUILD)/tb_long/build.log 2>&1 \
	  || { tail -30 $(BUILD)/tb_long/build.log; exit 1; }

$(BUILD)/long_cases/%.stim: tools/gen_stimulus.py $(wildcard tools/refmodel/*.py)
	$(PYTHON) tools/gen_stimulus.py --out $(BUILD)/long_cases $*

long: $(BUILD)/tb_long/Vtb_top $(foreach case,$(LONG_CASES),$(BUILD)/long_cases/$(case).stim)
	$(PYTHON) tools/run_cases.py --sim $< --out $(BUILD)/long --list tests/full_cases.txt \
	  --stimuli $(BUILD)/long_cases --jobs $(LONG_JOBS) --timeout 86400

# Line coverage of the RTL by the CI cases
COV := $(BUILD)/cov
CI_CASES = $(shell sed -e 's/\#.*//' -e 's/[= ].*//' tests/ci_cases.txt)

$(COV)/tb_top/Vtb_top: $(RTL) $(SIM_MODELS) $(TB_TOP)
	mkdir -p $(COV)/tb_top
	verilator --binary --timing --coverage-line -j 6 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -Irtl/common \
	  --top-module tb_top -GNUM_LANES=$(NUM_LANES) --Mdir $(COV)/tb_top -o Vtb_top \
	  $(PACKAGES) $(SIM_MODELS) $(filter-out $(PACKAGES),$(RTL)) $(TB_TOP) > $(COV)/tb_top/build.log 2>&1 \
	  || { tail -30 $(COV)/tb_top/build.log; exit 1; }

# A failing case still adds its coverage, and fails the target after the report
coverage: $(COV)/tb_top/Vtb_top
	rm -rf $(COV)/runs $(COV)/coverage.dat $(COV)/coverage.info
	$(PYTHON) tools/run_cases.py --sim $< --out $(COV)/runs --list tests/ci_cases.txt --jobs 4; echo $$? > $(COV)/cases.status
	verilator_coverage --write $(COV)/coverage.dat $(foreach case,$(CI_CASES),$(COV)/runs/$(case)/coverage.dat)
	verilator_coverage --write-info $(COV)/coverage.info $(COV)/coverage.dat
	$(PYTHON) scripts/coverage_report.py --self-test
	$(PYTHON) scripts/coverage_report.py --source rtl --minimum 90 --show-missed $(COV)/coverage.info | tee $(COV)/coverage.txt; \
	  test $${PIPESTATUS[0]} -eq 0 && test "$$(cat $(COV)/cases.status)" = 0

# Four-state run from power-up (Icarus). Icarus 13 rejects parts of the RTL's
# SystemVerilog, so it runs on the design as read_slang elaborates it, with the
# processes as multiplexers and nothing mapped.
XCHECK    := $(COV)/xcheck
XCHECK_TB := $(sort $(wildcard tb/xcheck/*.sv))
XCHECK_US ?= 100

$(XCHECK)/provins_elab.v: $(RTL)
	mkdir -p $(XCHECK)
	printf '%s\n' $(RTL) > $(XCHECK)/files.f
	yosys -q -l $(XCHECK)/elab.log -p "read_slang -v $(ECP5_CELLS) -f $(XCHECK)/files.f --top provins_top \
	  -G NUM_LANES=$(NUM_LANES); hierarchy -check -top provins_top; proc; memory_collect; bwmuxmap; opt_clean; \
	  write_verilog -noattr $@"

# The planted copy leaves RGMII TX_CTL undriven, and the check must fail on it
$(XCHECK)/planted_elab.v: $(XCHECK)/provins_elab.v
	sed 's/\.rgmii_tx_ctl(rgmii_tx_ctl)/.rgmii_tx_ctl()/' $< > $@
	! cmp -s $< $@

$(XCHECK)/%.vvp: $(XCHECK)/%_elab.v $(SIM_MODELS) $(XCHECK_TB) rtl/common/enc8b10b.sv
	iverilog -g2012 -s tb_xcheck -o $@ $(SIM_MODELS) rtl/common/enc8b10b.sv $< $(XCHECK_TB) \
	  > $(XCHECK)/$*.iverilog.log 2>&1 || { tail -20 $(XCHECK)/$*.iverilog.log; exit 1; }

xcheck: $(XCHECK)/provins.vvp $(XCHECK)/planted.vvp
	cd $(XCHECK) && vvp -n planted.vvp +run_us=5 > planted.log 2>&1; \
	  grep -q '^xcheck: FAIL$$' planted.log && grep -q '^xcheck: rgmii_txc, rgmii_tx_ctl .* X/Z in' planted.log \
	  || { tail -40 planted.log; echo "xcheck: the planted undriven TX_CTL was not caught"; exit 1; }
	@echo "xcheck: planted undriven TX_CTL caught"
	cd $(XCHECK) && vvp -n provins.vvp +run_us=$(XCHECK_US) > run.log 2>&1; \
	  grep '^xcheck' run.log; test "$$(tail -n 3 run.log | grep '^xcheck: [A-Z]*$$')" = "xcheck: PASS"

# Smoke case on the synthesized netlist, and on a planted copy that must fail
netsim: $(BUILD)/synth/provins.json
	BUILD=$(BUILD) VERILATOR_JOBS=$(VERILATOR_JOBS) flow/netsim.sh

# Everything a release needs, from a clean checkout
full: ci seeds ooc model long coverage xcheck netsim

# Protocol models, outside CI
model:
	$(MAKE) -f models/model.mk BUILD=$(abspath $(BUILD))/model model

# Planted faults that the checks must catch
mutate:
	$(PYTHON) scripts/mutate.py --table tests/mutations.csv --work $(BUILD)/mutate

clean:
	rm -rf $(BUILD)/*
