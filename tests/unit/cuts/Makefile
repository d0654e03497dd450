# Cut array unit test and out-of-context place and route:
#   make -C tests/unit/cuts test | fail-demo | check-demo | netlist | ooc RUN=n SEED=s [ROUTER=router1|router2]
ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/cuts
RTL   := $(addprefix $(ROOT)/rtl/,gt_pkg.sv cut_chain.sv cut_unit.sv cut_array.sv)
SEED  ?= 1
FREQ  ?= 93
ROUTER ?= router1
VJOBS ?= 4

SIM   := $(ROOT)/sim/ecp5/CCU2C.v $(ROOT)/sim/ecp5/LUT4.v

.PHONY: test fail-demo check-demo netlist ooc

CHECKS := cut_schedule_check.sv

$(BUILD)/obj/tb_cut_array: $(RTL) tb_cut_array.sv $(CHECKS)
	for model in $(SIM); do test -f $$model || exit 1; done
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -O2 --timescale 1ns/1ps -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
	  --top-module tb_cut_array -Mdir $(BUILD)/obj \
	  -o tb_cut_array $(RTL) tb_cut_array.sv $(SIM) $(CHECKS)

$(BUILD)/vectors-$(SEED).txt: gen_cases.py cutref.py
	mkdir -p $(BUILD)
	python3 gen_cases.py --seed $(SEED) --out $@

# The trace holds every condition change and register answer with its cycle.
test: $(BUILD)/obj/tb_cut_array $(BUILD)/vectors-$(SEED).txt
	$(BUILD)/obj/tb_cut_array +vectors=$(BUILD)/vectors-$(SEED).txt +trace=$(BUILD)/trace-$(SEED).txt

# One expected bit is flipped, and the testbench must report it.
fail-demo: $(BUILD)/obj/tb_cut_array
	python3 gen_cases.py --seed $(SEED) --corrupt 3 --out $(BUILD)/vectors_bad.txt
	! $(BUILD)/obj/tb_cut_array +vectors=$(BUILD)/vectors_bad.txt

# The schedule check on bad inputs. A write lands one cycle after the
# testbench cycle that requests it, and event 0 reads its sets in cycles
# 13 to 66 and its combiner words in cycles 26 to 57. The copy of the array
# in HELD keeps the combiner output register loaded outside the loads, as
# before the subset counters were loaded by shift.
HELD  := $(BUILD)/held
ERRORS := +verilator+error+limit+100

$(HELD)/obj/tb_cut_array: $(RTL) tb_cut_array.sv $(CHECKS)
	mkdir -p $(HELD)
	sed "s/conf_data\[m\] <= conf_read ? memory\[conf_raddr\] : '0;/conf_data[m] <= memory[conf_raddr];/" \
	  $(ROOT)/rtl/cut_array.sv > $(HELD)/cut_array.sv
	! cmp -s $(ROOT)/rtl/cut_array.sv $(HELD)/cut_array.sv
	verilator --binary --timing --assert -O1 --timescale 1ns/1ps -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
	  --top-module tb_cut_array -j $(VJOBS) -Mdir $(HELD)/obj -o tb_cut_array \
	  $(filter-out %/cut_array.sv,$(RTL)) $(HELD)/cut_array.sv tb_cut_array.sv $(SIM) $(CHECKS)

check-demo: $(BUILD)/obj/tb_cut_array $(HELD)/obj/tb_cut_array $(BUILD)/vectors-$(SEED).txt
	@set -e; sim="$(BUILD)/obj/tb_cut_array +vectors=$(BUILD)/vectors-$(SEED).txt $(ERRORS)"; out=$(BUILD)/check-demo; \
	mkdir -p $$out; \
	for at in 10 11 64 65; do $$sim +set_write_at=$$at > $$out/set$$at.txt 2>&1 || true; done; \
	for at in 22 23; do $$sim +conf_write_at=$$at > $$out/conf$$at.txt 2>&1 || true; done; \
	! grep -q "cut schedule" $$out/set10.txt || { echo "FAIL: set write in cycle 12 caught"; exit 1; }; \
	grep -q "set write to bank 0 while an event reads its sets" $$out/set11.txt \
	  || { echo "FAIL: set write in cycle 13 not caught"; exit 1; }; \
	grep -q "set write to bank 0 while an event reads its sets" $$out/set64.txt \
	  || { echo "FAIL: set write in cycle 66 not caught"; exit 1; }; \
	! grep -q "cut schedule" $$out/set65.txt || { echo "FAIL: set write in cycle 67 caught"; exit 1; }; \
	! grep -q "reads its combiner words" $$out/conf22.txt || { echo "FAIL: combiner write in cycles 24 and 25 caught"; exit 1; }; \
	grep -q "combiner write to bank 0 while an event reads its combiner words" $$out/conf23.txt \
	  || { echo "FAIL: combiner write in cycle 26 not caught"; exit 1; }; \
	if $(HELD)/obj/tb_cut_array +vectors=$(BUILD)/vectors-$(SEED).txt > $$out/held.txt 2>&1; then \
	  echo "FAIL: held combiner output passed"; exit 1; fi; \
	grep -q "while a subset counter can take a hit" $$out/held.txt \
	  || { echo "FAIL: held combiner output not caught"; exit 1; }; \
	echo "schedule check: writes in cycles 13, 66 and 26 caught, 12, 67 and 24 to 25 let through, held combiner output caught"

# The same testbench on the array as synth_ecp5 leaves it, with the Yosys cell
# models and our DP16KD model. Its trace must equal that of the RTL run.
CELLS := $(shell yosys-config --datdir)/ecp5
GATE  := $(BUILD)/gate

$(GATE)/cut_array_net.v: $(RTL) ooc.ys $(ROOT)/scripts/ccu2c_box.sv $(ROOT)/scripts/lut4_box.sv
	mkdir -p $(GATE)
	cd $(ROOT) && yosys -q -l $(GATE)/yosys.log -p "script tests/unit/cuts/ooc.ys" -p "write_verilog -noattr $@"

$(GATE)/obj/tb_gate: $(GATE)/cut_array_net.v $(ROOT)/sim/ecp5/DP16KD.v tb_cut_array.sv
	verilator --binary --timing -O1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_cut_array -j 2 -Mdir $(GATE)/obj -o tb_gate -I$(CELLS) $(ROOT)/rtl/gt_pkg.sv \
	  $(ROOT)/sim/ecp5/DP16KD.v -v $(CELLS)/cells_sim.v $(GATE)/cut_array_net.v tb_cut_array.sv

netlist: test $(GATE)/obj/tb_gate
	$(GATE)/obj/tb_gate +vectors=$(BUILD)/vectors-$(SEED).txt +trace=$(GATE)/trace-$(SEED).txt
	cmp $(GATE)/trace-$(SEED).txt $(BUILD)/trace-$(SEED).txt

# RUN numbers the record, runs/cuts-$(RUN).md takes the printed figures.
RUN   ?= 0
OOC   := $(BUILD)/ooc$(RUN)-seed$(SEED)

ooc: $(RTL) ooc.ys $(ROOT)/scripts/ccu2c_box.sv $(ROOT)/scripts/lut4_box.sv
	mkdir -p $(OOC)
	cd $(ROOT) && yosys -q -l $(OOC)/synth.log -p "script tests/unit/cuts/ooc.ys" \
	  -p "write_json $(OOC)/cut_array.json" -p "tee -o $(OOC)/synth_stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq $(FREQ) \
	  --placer static --router $(ROUTER) --threads 1 --seed $(SEED) --json $(OOC)/cut_array.json \
	  --report $(OOC)/report.json --write $(OOC)/placed.json --log $(OOC)/pnr.log
	python3 ooc_summary.py $(OOC)/synth_stat.txt $(OOC)/pnr.log $(OOC)/report.json \
	  $(OOC)/placed.json $(OOC)/placement.png
