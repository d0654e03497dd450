# Carry chain rebuild: each case is synthesized, rebuilt by
# scripts/carry_chains.py and proved equal to the netlist before the rebuild.
# From the repository root:
#   make -C tests/unit/carry test
#   make -C tests/unit/carry test-bad   (a corrupted rebuild must fail)
#   make -C tests/unit/carry test-synth (the cut unit's chains through synth_ecp5)

ROOT   := ../../..
BUILD  := $(ROOT)/build/carry
HERE   := tests/unit/carry
CASES  := carry_cases cut_chain

RTL_carry_cases := tests/cases/carry_cases.sv
RTL_cut_chain   := rtl/cut_chain.sv

.PHONY: test test-bad test-synth
.SECONDARY:

$(BUILD)/%_before.json: $(ROOT)/scripts/synth.tcl
	mkdir -p $(BUILD)
	cd $(ROOT) && TOP=$* RTL="$(RTL_$*)" OUT=build/carry/$*_before \
	  yosys -q -l build/carry/$*_yosys.log -c scripts/synth.tcl

$(BUILD)/%_after.json: $(BUILD)/%_before.json $(ROOT)/scripts/carry_chains.py
	cp $< $@
	python3 $(ROOT)/scripts/carry_chains.py $@

test: $(foreach case,$(CASES),$(BUILD)/$(case)_after.json) test-synth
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

# The cut unit's chains with the logic that reads them, elaborated and
# synthesized, must be equal. Yosys once tied a chain result to 0 here.
STAGES := $(ROOT)/rtl/cut_chain.sv $(ROOT)/tests/cases/cut_stages.sv

test-synth: $(STAGES)
	mkdir -p $(BUILD)
	cd $(ROOT) && yosys -q -l build/carry/cut_stages_rtl.log -p "read_slang -v scripts/ccu2c_box.sv \
	  --empty-blackboxes rtl/cut_chain.sv tests/cases/cut_stages.sv --top cut_stages; hierarchy -top cut_stages; \
	  flatten; write_json build/carry/cut_stages_rtl.json"
	cd $(ROOT) && yosys -q -l build/carry/cut_stages_synth.log -p "read_slang -v scripts/ccu2c_box.sv \
	  --empty-blackboxes rtl/cut_chain.sv tests/cases/cut_stages.sv --top cut_stages; \
	  synth_ecp5 -top cut_stages -nowidelut; write_json build/carry/cut_stages_synth.json"
	python3 equal.py $(BUILD)/cut_stages_rtl.json $(BUILD)/cut_stages_synth.json cut_stages \
	  $(BUILD)/cut_stages_equal.log "synthesized netlist" "the RTL"
