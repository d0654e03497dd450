# Unit tests of machine_timing, algo_unit and out_link, and their timing run
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(ROOT)/build/output
HERE  := $(ROOT)/tests/unit/output

OUTPUT_SOURCES := $(ROOT)/sim/ecp5/ODDRX1F.v $(ROOT)/sim/ecp5/DP16KD.v $(ROOT)/rtl/gt_pkg.sv \
  $(ROOT)/rtl/out_reg_bridge.sv $(ROOT)/rtl/block_ram.sv \
  $(ROOT)/rtl/algo_lane.sv $(ROOT)/rtl/algo_unit.sv $(ROOT)/rtl/out_link.sv \
  $(HERE)/timing_top.sv $(HERE)/tb_output.sv
MACHINE_SOURCES := $(ROOT)/rtl/gt_pkg.sv $(ROOT)/rtl/out_reg_bridge.sv \
  $(ROOT)/rtl/machine_timing.sv $(HERE)/tb_machine.sv

VERILATOR := verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD

# planted wrong expectations, each must make its testbench fail
OUTPUT_BREAKS  := record crc types order latency prescale counters stale regs reset
MACHINE_BREAKS := bc0 dead ec0 start bad marker arrival regs section reset

.PHONY: test proof timing break lockstep lockstep-break clean
test: $(BUILD)/tb_output/Vtb_output $(BUILD)/tb_machine/Vtb_machine proof
	$(BUILD)/tb_machine/Vtb_machine | tee $(BUILD)/tb_machine.log
	grep -qx PASS $(BUILD)/tb_machine.log
	$(BUILD)/tb_output/Vtb_output | tee $(BUILD)/tb_output.log
	grep -qx PASS $(BUILD)/tb_output.log

break: $(BUILD)/tb_output/Vtb_output $(BUILD)/tb_machine/Vtb_machine
	@for b in $(MACHINE_BREAKS); do \
	  if $(BUILD)/tb_machine/Vtb_machine +break=$$b | grep -qx PASS; then \
	    echo "machine check $$b passed a wrong expectation"; exit 1; \
	  else echo "machine check $$b failed as planted"; fi; done
	@for b in $(OUTPUT_BREAKS); do \
	  if $(BUILD)/tb_output/Vtb_output +break=$$b | grep -qx PASS; then \
	    echo "output check $$b passed a wrong expectation"; exit 1; \
	  else echo "output check $$b failed as planted"; fi; done
	@if $(MAKE) --no-print-directory proof PROOF_DEFINES=-DBREAK >/dev/null 2>&1; then \
	  echo "prescale proof passed a wrong rule"; exit 1; \
	else echo "prescale proof failed as planted"; fi

# SAT proof of the lanes' prescale step over every firing, count and prescale
proof:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/prescale_proof.log -p "read_slang $(PROOF_DEFINES) $(ROOT)/rtl/gt_pkg.sv \
	  $(HERE)/prescale_proof.sv --top prescale_proof; proc; flatten; opt; \
	  sat -prove equal 1 -verify prescale_proof"
	grep -q "SUCCESS" $(BUILD)/prescale_proof.log

timing:
	$(HERE)/run_timing.sh

# The unit and the output link of LOCKSTEP_BASE, renamed, run beside the
# working tree's on the same random input, and every port is compared in
# every cycle. gt_pkg, block_ram and out_reg_bridge come from the working tree.
LOCKSTEP_BASE ?= a71d99d
LOCKSTEP_PLANT ?=
LOCKSTEP := $(BUILD)/lockstep$(if $(LOCKSTEP_PLANT),_$(LOCKSTEP_PLANT))
LOCKSTEP_RENAME := sed -E 's/\<(algo_unit|algo_lane|out_link|timing_top)\>/\1_base/g'

# planted differences in the earlier copy, each must make the comparison fail
PLANT_dead   := s/dead_q( +)<= dead_sample;/dead_q\1<= 1'b0;/
PLANT_select := s/literal_r\[9\*l \+ 5 \+: 2\]/literal_r[9*l + 4 +: 2]/
PLANT_crc    := s/crc( +)<= '1;/crc\1<= '0;/

lockstep:
	mkdir -p $(LOCKSTEP)
	for f in rtl/algo_unit.sv rtl/algo_lane.sv rtl/out_link.sv tests/unit/output/timing_top.sv; do \
	  git -C $(ROOT) show $(LOCKSTEP_BASE):$$f | $(LOCKSTEP_RENAME) \
	    $(if $(LOCKSTEP_PLANT),| sed -E "$(PLANT_$(LOCKSTEP_PLANT))") \
	    > $(LOCKSTEP)/base_$$(basename $$f) || exit 1; done
	$(VERILATOR) --top-module tb_lockstep --Mdir $(LOCKSTEP) $(ROOT)/sim/ecp5/ODDRX1F.v \
	  $(ROOT)/sim/ecp5/DP16KD.v $(ROOT)/rtl/gt_pkg.sv $(ROOT)/rtl/out_reg_bridge.sv \
	  $(ROOT)/rtl/block_ram.sv $(ROOT)/rtl/algo_lane.sv $(ROOT)/rtl/algo_unit.sv \
	  $(ROOT)/rtl/out_link.sv $(HERE)/timing_top.sv $(LOCKSTEP)/base_algo_lane.sv \
	  $(LOCKSTEP)/base_algo_unit.sv $(LOCKSTEP)/base_out_link.sv $(LOCKSTEP)/base_timing_top.sv \
	  $(HERE)/tb_lockstep.sv
	$(LOCKSTEP)/Vtb_lockstep | tee $(LOCKSTEP)/tb_lockstep.log
	grep -qx PASS $(LOCKSTEP)/tb_lockstep.log

lockstep-break:
	@for p in dead select crc; do \
	  if $(MAKE) --no-print-directory lockstep LOCKSTEP_PLANT=$$p >/dev/null 2>&1; then \
	    echo "lockstep comparison passed with $$p planted"; exit 1; \
	  else echo "lockstep comparison failed with $$p planted"; fi; done

$(BUILD)/tb_output/Vtb_output: $(OUTPUT_SOURCES)
	mkdir -p $(BUILD)/tb_output
	$(VERILATOR) --top-module tb_output --Mdir $(BUILD)/tb_output $(OUTPUT_SOURCES)

$(BUILD)/tb_machine/Vtb_machine: $(MACHINE_SOURCES)
	mkdir -p $(BUILD)/tb_machine
	$(VERILATOR) --top-module tb_machine --Mdir $(BUILD)/tb_machine $(MACHINE_SOURCES)

clean:
	rm -rf $(BUILD)/tb_output $(BUILD)/tb_machine
