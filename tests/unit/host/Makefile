# Unit test and out-of-context build of host_port
ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/hostport

RTL := $(ROOT)/rtl/gt_pkg.sv $(ROOT)/rtl/sync_reset.sv $(ROOT)/rtl/eth_crc32.sv \
       $(ROOT)/rtl/byte_buffer.sv $(ROOT)/rtl/eth_rgmii_rx.sv $(ROOT)/rtl/eth_rgmii_tx.sv \
       $(ROOT)/rtl/host_engine.sv $(ROOT)/rtl/spi_flash.sv $(ROOT)/rtl/mdio_master.sv $(ROOT)/rtl/board_ctrl.sv \
       $(ROOT)/rtl/host_port.sv
MODELS := $(ROOT)/sim/ecp5/ODDRX1F.v $(ROOT)/sim/ecp5/IDDRX1F.v $(ROOT)/sim/ecp5/DELAYG.v $(ROOT)/sim/ecp5/USRMCLK.v $(ROOT)/sim/ecp5/DP16KD.v
SIM := $(BUILD)/sim/Vtb_host_port

.PHONY: test fail-demo synth timing bringup clean

test: $(SIM)
	$(SIM) > $(BUILD)/test.log 2>&1; status=$$?; cat $(BUILD)/test.log; \
	  test $$status -eq 0 && grep -q "^PASS" $(BUILD)/test.log

# one planted wrong expectation, which the test must report
fail-demo: $(SIM)
	! $(SIM) +plant_wrong > $(BUILD)/fail-demo.log 2>&1
	grep "expected read back 11111111" $(BUILD)/fail-demo.log
	@echo "fail-demo: the planted expectation was caught"

$(SIM): $(RTL) $(MODELS) tb_host_port.sv
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	  -j 2 --top-module tb_host_port -Mdir $(BUILD)/sim $(RTL) $(MODELS) tb_host_port.sv

# resources of host_port alone
synth: $(RTL)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -s synth.ys
	grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD|DDRX1F" $(BUILD)/host_port.stat

# Place and route on the real pins and PLLs, with every clock a third over its
# frequency. nextpnr exits with an error when a clock misses that target, so
# the verdict comes from its log: every clock must still meet its own
# frequency, and the margin target is reported.
SEED ?= 1

timing: $(RTL) timing_top.sv clocks.py
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth_timing.log -s synth_timing.ys
	-nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed $(SEED) --json $(BUILD)/timing.json \
	  --lpf $(ROOT)/constraints/gt.lpf --pre-pack clocks.py --report $(BUILD)/timing_report$(SEED).json \
	  -l $(BUILD)/timing$(SEED).log > $(BUILD)/timing$(SEED).out 2>&1
	grep "Max frequency" $(BUILD)/timing$(SEED).log | tail -3
	python3 check_timing.py $(BUILD)/timing$(SEED).log

clean:
	rm -rf $(BUILD)

# bring-up check of the board control unit alone, with short timers
BRINGUP := $(BUILD)/bringup/Vtb_board_bringup

bringup: $(BRINGUP)
	$(BRINGUP) > $(BUILD)/bringup.log 2>&1; status=$$?; cat $(BUILD)/bringup.log; \
	  test $$status -eq 0 && grep -q "^PASS" $(BUILD)/bringup.log

$(BRINGUP): $(ROOT)/rtl/gt_pkg.sv $(ROOT)/rtl/spi_flash.sv $(ROOT)/rtl/mdio_master.sv $(ROOT)/rtl/board_ctrl.sv \
            $(ROOT)/sim/ecp5/USRMCLK.v tb_board_bringup.sv
	mkdir -p $(BUILD)/bringup
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	  -j 2 --top-module tb_board_bringup -Mdir $(BUILD)/bringup $^
