# Flash and I2C registers with the flash and I2C device models
UNITS += house

HOUSE_TB     := $(ROOT)/tb/unit/house
HOUSE_OUT    := $(BUILD)/house
HOUSE_RTL    := $(ROOT)/rtl/net/flash_spi.sv $(ROOT)/rtl/net/i2c_master.sv
HOUSE_MODELS := $(ROOT)/sim/models/spi_flash.sv $(ROOT)/sim/models/i2c_device.sv

# The bench runs as written and then with +break, which turns one expectation wrong and must
# add a failure.
.PHONY: house
house:
	@mkdir -p $(HOUSE_OUT); rm -rf $(HOUSE_OUT)/tb_house; \
	verilator --binary --timing --timescale 1ps/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_house \
	  --Mdir $(HOUSE_OUT)/tb_house -o sim $(PACKAGES) $(COMMON) $(HOUSE_RTL) $(HOUSE_MODELS) $(HOUSE_TB)/tb_house.sv \
	  > $(HOUSE_OUT)/build.log 2>&1 || { tail -20 $(HOUSE_OUT)/build.log; echo "FAIL tb_house: does not build"; exit 1; }; \
	failed=0; \
	timeout 100 $(HOUSE_OUT)/tb_house/sim > $(HOUSE_OUT)/tb_house.log 2>&1; \
	grep -h "FAIL" $(HOUSE_OUT)/tb_house.log | tail -20; \
	grep -h "^PASS tb_house" $(HOUSE_OUT)/tb_house.log || { grep -q "FAIL tb_house" $(HOUSE_OUT)/tb_house.log \
	  || echo "FAIL tb_house: crashed, timed out or no result line"; failed=1; }; \
	timeout 100 $(HOUSE_OUT)/tb_house/sim +break > $(HOUSE_OUT)/tb_house.break.log 2>&1; \
	normal=$$(sed -n 's/^FAIL tb_house: \([0-9]*\) of .*/\1/p' $(HOUSE_OUT)/tb_house.log | tail -1); \
	broken=$$(sed -n 's/^FAIL tb_house: \([0-9]*\) of .*/\1/p' $(HOUSE_OUT)/tb_house.break.log | tail -1); \
	test "$${broken:-0}" -gt "$${normal:-0}" || { echo "FAIL tb_house: +break added no failure"; failed=1; }; \
	exit $$failed
