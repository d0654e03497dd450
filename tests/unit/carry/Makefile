# Carry chain rebuild: each case is synthesized, rebuilt by
# scripts/carry_chains.py and proved equal to the netlist before the rebuild.
# From the repository root:
#   make -C tests/unit/carry test
#   make -C tests/unit/carry test-bad   (a corrupted rebuild must fail)

ROOT   := ../../..
BUILD  := $(ROOT)/build/carry
HERE   := tests/unit/carry
CASES  := carry_cases cut_chain

RTL_carry_cases := tests/cases/carry_cases.sv
RTL_cut_chain   := rtl/cut_chain.sv

.PHONY: test test-bad
.SECONDARY:

$(BUILD)/%_before.json: $(ROOT)/scripts/synth.tcl
	mkdir -p $(BUILD)
	cd $(ROOT) && TOP=$* RTL="$(RTL_$*)" OUT=build/carry/$*_before \
	  yosys -q -l build/carry/$*_yosys.log -c scripts/synth.tcl

$(BUILD)/%_after.json: $(BUILD)/%_before.json $(ROOT)/scripts/carry_chains.py
	cp $< $@
	python3 $(ROOT)/scripts/carry_chains.py $@

test: $(foreach case,$(CASES),$(BUILD)/$(case)_after.json)
	@set -e; for case in $(CASES); do \
	  python3 equal.py $(BUILD)/$${case}_before.json $(BUILD)/$${case}_after.json $$case $(BUILD)/$${case}_equal.log; \
	done

# Every carry-in half of the rebuilt case is made to pass its CIN on, which
# has no net after the rebuild, and the proof must find the difference.
test-bad: $(BUILD)/carry_cases_before.json $(BUILD)/carry_cases_after.json
	python3 corrupt.py $(BUILD)/carry_cases_after.json $(BUILD)/carry_cases_bad.json
	python3 equal.py $(BUILD)/carry_cases_before.json $(BUILD)/carry_cases_bad.json carry_cases \
	  $(BUILD)/bad_equal.log || test $$? -eq 1
	grep -q "model found: FAIL" $(BUILD)/bad_equal.log
	@echo "test-bad: the corrupted rebuild was caught"
