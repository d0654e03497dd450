# Cut array unit test and out-of-context place and route:
#   make -C tests/unit/cuts test | fail-demo | check-demo | netlist | ooc RUN=n SEED=s [ROUTER=router1|router2]
#   make -C tests/unit/cuts equal [CYCLES=n SEED=s] | equal-bad | reference [REF=commit]
ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/cuts
RTL   := $(addprefix $(ROOT)/rtl/,gt_pkg.sv cut_chain.sv cut_unit.sv cut_array.sv)
SEED  ?= 1
FREQ  ?= 93
ROUTER ?= router1
VJOBS ?= 4

SIM   := $(ROOT)/sim/ecp5/CCU2C.v $(ROOT)/sim/ecp5/LUT4.v

.PHONY: test fail-demo check-demo netlist ooc equal equal-bad reference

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

# The array against the array of an earlier revision, cycle for cycle, on
# random traffic with resets. The reference is committed, so that a shallow
# checkout can run the test, and 'reference' writes it again from REF.
REF       ?= ea1d923
REFERENCE := cut_array_reference.sv
CYCLES    ?= 1000000
EQUAL     := $(BUILD)/equal

reference:
	{ echo "// Generated by 'make -C tests/unit/cuts reference' from rtl/cut_unit.sv and rtl/cut_array.sv of $(REF)"; \
	  git show $(REF):rtl/cut_unit.sv | sed 's/^module cut_unit /module cut_unit_reference /'; \
	  git show $(REF):rtl/cut_array.sv | sed 's/^module cut_array /module cut_array_reference /; s/^\( *\)cut_unit unit_i /\1cut_unit_reference unit_i /'; \
	} > $(REFERENCE).tmp
	grep -q "^module cut_unit_reference " $(REFERENCE).tmp
	grep -q "^module cut_array_reference " $(REFERENCE).tmp
	grep -q "cut_unit_reference unit_i " $(REFERENCE).tmp
	mv $(REFERENCE).tmp $(REFERENCE)

# build_equal ARRAY DIR
define build_equal
	mkdir -p $(2)
	for model in $(SIM); do test -f $$model || exit 1; done
	grep -q "^module cut_array_reference " $(REFERENCE)
	verilator --binary --timing -O2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tb_cut_equal \
	  -Mdir $(2)/obj -o tb_cut_equal $(ROOT)/rtl/gt_pkg.sv $(ROOT)/rtl/cut_chain.sv $(ROOT)/rtl/cut_unit.sv $(1) \
	  $(REFERENCE) $(SIM) tb_cut_equal.sv > $(2)/build.log
endef

equal:
	$(call build_equal,$(ROOT)/rtl/cut_array.sv,$(EQUAL))
	$(EQUAL)/obj/tb_cut_equal +cycles=$(CYCLES) +verilator+seed+$(SEED) > $(EQUAL)/run.log 2>&1 || \
	  { grep -v "^-" $(EQUAL)/run.log; exit 1; }
	grep -v "^-" $(EQUAL)/run.log

# The control stage behind the LUT RAM let through one cycle early after a
# reset must be told apart from the reference. The unit testbench resets
# only at its start and never sees this fault.
equal-bad:
	mkdir -p $(EQUAL)-bad
	sed "s/ctl_age == 4'(RAM_OUT - 2) ? ctl_read/ctl_age >= 4'(RAM_OUT - 3) ? ctl_read/" \
	  $(ROOT)/rtl/cut_array.sv > $(EQUAL)-bad/cut_array.sv
	! cmp -s $(ROOT)/rtl/cut_array.sv $(EQUAL)-bad/cut_array.sv
	$(call build_equal,$(EQUAL)-bad/cut_array.sv,$(EQUAL)-bad)
	! $(EQUAL)-bad/obj/tb_cut_equal +cycles=200000 > $(EQUAL)-bad/run.log 2>&1
	grep -q "ctl\[12\]" $(EQUAL)-bad/run.log
	@echo "equal-bad: the early control stage was caught"
