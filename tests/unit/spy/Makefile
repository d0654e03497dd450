# Unit testbench of the spy and playback memories of one link receiver
ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/spy
SIM   := $(BUILD)/sim/Vtb_spy
LINK_NUMBER ?= 2
SEED  ?= 1

RTL := $(ROOT)/rtl/gt_pkg.sv $(ROOT)/rtl/link_ram.sv $(ROOT)/rtl/link_spy.sv
MODELS := $(ROOT)/sim/ecp5/DP16KD.v

CASES  := spy_capture spy_races playback switching reset_capture reset_playback
# one slot phase per core alignment (P mod 4), and P = 2 puts P - 3 across the frame wrap
PHASES := 2 9 20 35

.PHONY: test fail-demo $(CASES) clean

# every case at every phase, each in its own run
test: $(SIM)
	@failed=0; runs=0; \
	for c in $(CASES); do for p in $(PHASES); do \
	  runs=$$((runs + 1)); log=$(BUILD)/$$c-$$p.log; \
	  $(SIM) +case=$$c +phase=$$p +seed=$(SEED) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^PASS $$c" $$log; then grep "^RESULT" $$log; \
	  else echo "FAIL $$c P=$$p (exit $$status, log $$log)"; grep -m 8 "FAIL" $$log; failed=$$((failed + 1)); fi; \
	done; done; \
	echo "$$((runs - failed)) passed, $$failed failed"; test $$failed -eq 0

$(CASES): $(SIM)
	$(SIM) +case=$@ +phase=9 +seed=$(SEED)

# one planted wrong spy word, which the N = 32 capture must report
fail-demo: $(SIM)
	! $(SIM) +case=spy_capture +phase=9 +plant_wrong > $(BUILD)/fail-demo.log 2>&1
	grep "N = 32: spy event 2 word 5 half 0" $(BUILD)/fail-demo.log
	@echo "fail-demo: the planted expectation was caught"

$(SIM): $(RTL) $(MODELS) tb_spy.sv
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	  -j 2 -GLINK=$(LINK_NUMBER) --top-module tb_spy -Mdir $(BUILD)/sim $(RTL) $(MODELS) tb_spy.sv \
	  > $(BUILD)/build.log 2>&1 || { tail -30 $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
