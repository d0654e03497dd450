# Unit testbench of the spy and playback memories of one link receiver
ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/spy
SIM   := $(BUILD)/sim/Vtb_spy
LINK_NUMBER ?= 2
SEED  ?= 1

RTL := $(ROOT)/rtl/gt_pkg.sv $(ROOT)/rtl/link_ram.sv $(ROOT)/rtl/link_spy.sv
MODELS := $(ROOT)/sim/ecp5/DP16KD.v

CASES  := spy_capture spy_races playback switching late_trailer reset_capture reset_playback
# one slot phase per core alignment (P mod 4), and P = 2 puts P - 3 across the frame wrap
PHASES := 2 9 20 35

.PHONY: test fail-demo $(CASES) clean

# Runs that fail on a known fault of link_spy, none at present. Such a run
# is a listed miss only when it fails with nothing but the MISS_ messages and
# gives the stamp message, and a listed run that passes fails the target.
MISSES :=
MISS_STAMP := toggles differing: spy event 0 word 26 half 0 reads
MISS_SELECT := toggle_select moved 15 cycles before the waiting status word

# every case at every phase, each in its own run
test: $(SIM)
	@failed=0; listed=0; runs=0; \
	for c in $(CASES); do for p in $(PHASES); do \
	  runs=$$((runs + 1)); log=$(BUILD)/$$c-$$p.log; \
	  $(SIM) +case=$$c +phase=$$p +seed=$(SEED) > $$log 2>&1; status=$$?; \
	  passed=no; [ $$status -eq 0 ] && grep -q "^PASS $$c" $$log && passed=yes; \
	  if echo " $(MISSES) " | grep -q " $$c "; then \
	    others=$$(grep -E '^ +[0-9]+ FAIL ' $$log | grep -v -F -e "$(MISS_STAMP)" -e "$(MISS_SELECT)" | wc -l); \
	    if [ $$passed = no ] && [ $$others -eq 0 ] && grep -q -F "$(MISS_STAMP)" $$log; then \
	      echo "listed miss $$c P=$$p: $$(grep -m 1 -F "$(MISS_STAMP)" $$log | sed 's/^ *[0-9]* FAIL //')"; \
	      listed=$$((listed + 1)); \
	    else echo "FAIL $$c P=$$p is listed but did not fail as listed (log $$log)"; failed=$$((failed + 1)); fi; \
	  elif [ $$passed = yes ]; then grep "^RESULT" $$log; \
	  else echo "FAIL $$c P=$$p (exit $$status, log $$log)"; grep -m 8 "FAIL" $$log; failed=$$((failed + 1)); fi; \
	done; done; \
	echo "$$((runs - failed - listed)) passed, $$listed listed misses, $$failed failed"; test $$failed -eq 0

$(CASES): $(SIM)
	$(SIM) +case=$@ +phase=9 +seed=$(SEED)

# Planted wrong expectations, one per run. Each run must fail with the
# message of its check.
PLANTS := spy_word:spy_capture:"N = 32: spy event 2 word 5 half 0" \
          spy_register:spy_capture:"SPY after N = 7: SPY reads" \
          err:spy_capture:"arm with N = 33: write of" \
          playback_register:playback:"PLAYBACK while event 2 plays: PLAYBACK reads" \
          played_word:playback:"played event 3 word 10 is" \
          slot_cycle:playback:"play_valid 1 in slot cycle 4 of a played slot" \
          stamp:switching:"spy event 1 word 26 half 0 reads" \
          select:switching:"cycles before the waiting status word is written"

fail-demo: $(SIM)
	@for entry in $(PLANTS); do \
	  plant=$${entry%%:*}; rest=$${entry#*:}; case=$${rest%%:*}; message=$${rest#*:}; \
	  log=$(BUILD)/plant-$$plant.log; \
	  if $(SIM) +case=$$case +phase=9 +plant=$$plant > $$log 2>&1; then \
	    echo "plant $$plant: $$case passed"; exit 1; fi; \
	  grep -m 1 -F "$$message" $$log || { echo "plant $$plant: no '$$message' in $$log"; exit 1; }; \
	done
	@echo "fail-demo: every planted expectation was caught"

$(SIM): $(RTL) $(MODELS) tb_spy.sv
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	  -j 2 -GLINK=$(LINK_NUMBER) --top-module tb_spy -Mdir $(BUILD)/sim $(RTL) $(MODELS) tb_spy.sv \
	  > $(BUILD)/build.log 2>&1 || { tail -30 $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
