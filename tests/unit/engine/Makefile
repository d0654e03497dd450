# Pair engine unit test, netlist test and out-of-context run, from the
# repository root:
#   make -f tests/unit/engine/Makefile test
#   make -f tests/unit/engine/Makefile test-late-reduction test-early-reduction test-desc-write test-mask-late
#   make -f tests/unit/engine/Makefile netlist
#   make -f tests/unit/engine/Makefile ooc RUN=4

ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../..)

# make -C tests/unit/engine hands the goal on to a run from the root
ifneq ($(CURDIR),$(ROOT))
.PHONY: test test-late-reduction test-early-reduction test-desc-write test-mask-late netlist ooc
test test-late-reduction test-early-reduction test-desc-write test-mask-late netlist ooc:
	$(MAKE) -C $(ROOT) -f tests/unit/engine/Makefile $@
else

BUILD  := build/engine
HERE   := tests/unit/engine
RTL    := rtl/gt_pkg.sv rtl/gen/lane_tables_pkg.sv rtl/engine_rom.sv rtl/engine_mult.sv rtl/pair_lane.sv \
          rtl/pair_engine.sv
SEEDS  := 1 2 3
RUN    ?= 0
PLACER ?= static
SEED   ?= 1

CELLS  := $(shell yosys-config --datdir)/ecp5
BOXES  := scripts/dp16kd_box.sv scripts/ccu2c_box.sv
MODELS := sim/ecp5/DP16KD.v sim/ecp5/MULT18X18D.v sim/ecp5/CCU2C.v

.PHONY: test test-late-reduction test-early-reduction test-desc-write test-mask-late netlist ooc

CHECKS := $(HERE)/engine_schedule_check.sv

$(BUILD)/obj/tb_pair_engine: $(RTL) $(MODELS) $(HERE)/tb_pair_engine.sv $(CHECKS)
	mkdir -p $(BUILD)/obj
	verilator --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_pair_engine \
	  -Mdir $(BUILD)/obj -o tb_pair_engine $(RTL) $(MODELS) $(HERE)/tb_pair_engine.sv $(CHECKS)

# Each seed runs with the broadcast 0, 1 and 2 cycles late at the engine.
test: $(BUILD)/obj/tb_pair_engine
	@set -e; for seed in $(SEEDS); do \
	  delay=$$((seed - 1)); out=$(BUILD)/sim$$seed; rm -rf $$out; \
	  python3 $(HERE)/engine_check.py gen --out $$out --seed $$seed; \
	  $(BUILD)/obj/tb_pair_engine +stim=$$out/stimulus.txt +log=$$out/engine.log +delay=$$delay > $$out/sim.txt; \
	  echo "seed $$seed, delay $$delay:"; python3 $(HERE)/engine_check.py check --out $$out; \
	done

# The schedule check on a reduction context sent late. Seven cycles late is
# still in order, eight breaks the pass matrices and twelve the descriptors.
# The error limit is raised in the last run so that the op 0 error does not
# stop it before the op 2 error, which leaves the exit code at 0.
test-late-reduction: $(BUILD)/obj/tb_pair_engine
	@set -e; out=$(BUILD)/late; rm -rf $$out; \
	python3 $(HERE)/engine_check.py gen --out $$out --seed 1 > /dev/null; \
	sim="$(BUILD)/obj/tb_pair_engine +stim=$$out/stimulus.txt +log=$$out/engine.log"; \
	$$sim +red_late=7 > $$out/late7.txt 2>&1 || { echo "FAIL: schedule check fired on a reduction 7 cycles late"; exit 1; }; \
	if $$sim +red_late=8 > $$out/late8.txt 2>&1; then echo "FAIL: reduction 8 cycles late not caught"; exit 1; fi; \
	grep -q "op 0 ended before the reduction" $$out/late8.txt || { echo "FAIL: no op 0 error at 8 cycles late"; exit 1; }; \
	$$sim +red_late=11 +verilator+error+limit+100000 > $$out/late11.txt 2>&1; \
	! grep -q "op 2 latched before the reduction" $$out/late11.txt || { echo "FAIL: op 2 error at 11 cycles late"; exit 1; }; \
	$$sim +red_late=12 +verilator+error+limit+100000 > $$out/late12.txt 2>&1; \
	grep -q "op 2 latched before the reduction" $$out/late12.txt || { echo "FAIL: no op 2 error at 12 cycles late"; exit 1; }; \
	echo "schedule check: in order at 7 cycles late, op 0 caught at 8, op 2 caught at 12"

# The schedule check on a reduction context sent early, with the broadcast
# on time. Seven cycles early is still in order. From eight on the pass
# matrix of op 4 is not complete, and at twelve the reduction comes 16
# cycles after op 4's transfer and reads clean tables that do not yet follow
# it. Eleven cycles early must not give the clean table error.
test-early-reduction: $(BUILD)/obj/tb_pair_engine
	@set -e; out=$(BUILD)/early; rm -rf $$out; \
	python3 $(HERE)/engine_check.py gen --out $$out --seed 1 > /dev/null; \
	sim="$(BUILD)/obj/tb_pair_engine +stim=$$out/stimulus.txt +log=$$out/engine.log +verilator+error+limit+100000"; \
	$$sim +red_early=7 > $$out/early7.txt 2>&1; \
	! grep -q "%Error" $$out/early7.txt || { echo "FAIL: schedule check fired on a reduction 7 cycles early"; exit 1; }; \
	$$sim +red_early=8 > $$out/early8.txt 2>&1; \
	grep -q "op 0 ended before the reduction" $$out/early8.txt || { echo "FAIL: no op 0 error at 8 cycles early"; exit 1; }; \
	$$sim +red_early=11 > $$out/early11.txt 2>&1; \
	! grep -q "before the clean tables follow it" $$out/early11.txt || { echo "FAIL: clean table error at 11 cycles early"; exit 1; }; \
	$$sim +red_early=12 > $$out/early12.txt 2>&1; \
	grep -q "reduction 16 cycles after the transfer" $$out/early12.txt || { echo "FAIL: no clean table error at 12 cycles early"; exit 1; }; \
	echo "schedule check: in order at 7 cycles early, op 4 caught at 8, clean tables caught at 12"

# A descriptor write into bank 0 while an op of that bank is in flight must
# stop the run. On seed 1 events 0, 1 and 3 use bank 0 and event 2 bank 1.
# Event 1's op 4 reads its window in cycle 132 and event 3's first select is
# read in cycle 189. A write taken from the bus in cycle c lands in cycle
# c + 1, so a bus write in cycle 130 or 188 must be caught, and one in cycle
# 131 or 187 must not.
test-desc-write: $(BUILD)/obj/tb_pair_engine
	@set -e; out=$(BUILD)/desc_write; rm -rf $$out; \
	python3 $(HERE)/engine_check.py gen --out $$out --seed 1 > /dev/null; \
	sim="$(BUILD)/obj/tb_pair_engine +stim=$$out/stimulus.txt +log=$$out/engine.log"; \
	for at in 30 130 188; do \
	  if $$sim +desc_write_at=$$at > $$out/write$$at.txt 2>&1; then echo "FAIL: write in cycle $$at not caught"; exit 1; fi; \
	  grep -q "descriptor write to bank 0 while" $$out/write$$at.txt || { echo "FAIL: no descriptor error in cycle $$at"; exit 1; }; \
	done; \
	for at in 131 187; do \
	  $$sim +desc_write_at=$$at > $$out/write$$at.txt 2>&1 || { echo "FAIL: write in cycle $$at caught"; exit 1; }; \
	done; \
	echo "descriptor check: bus writes in cycles 30, 130 and 188 caught, 131 and 187 let through"

# The mask deadline on masks logged late, with the broadcast two cycles late
# at the engine. Op 4's mask leaves at t = 83 of the engine's count, so one
# cycle late is still in time for the store and two cycles late must fail.
test-mask-late: $(BUILD)/obj/tb_pair_engine
	@set -e; out=$(BUILD)/mask_late; rm -rf $$out; \
	python3 $(HERE)/engine_check.py gen --out $$out --seed 1 > /dev/null; \
	sim="$(BUILD)/obj/tb_pair_engine +stim=$$out/stimulus.txt +log=$$out/engine.log +delay=2"; \
	$$sim +mask_late=1 > $$out/late1.txt; \
	python3 $(HERE)/engine_check.py check --out $$out > $$out/check1.txt \
	  || { cat $$out/check1.txt; echo "FAIL: mask one cycle late caught"; exit 1; }; \
	grep -q "last at t = 84" $$out/check1.txt || { echo "FAIL: latest mask not at t = 84"; exit 1; }; \
	$$sim +mask_late=2 > $$out/late2.txt; \
	if python3 $(HERE)/engine_check.py check --out $$out > $$out/check2.txt; then \
	  echo "FAIL: mask two cycles late not caught"; exit 1; fi; \
	grep -q "mask write at t = 85, later than 84" $$out/check2.txt \
	  || { echo "FAIL: no mask deadline error at two cycles late"; exit 1; }; \
	echo "mask deadline: one cycle late in time (t = 84), two cycles late caught (t = 85)"

# The synthesized engine (ENGINE = 2, as in the testbench) with the yosys
# cell models and our multiplier and DP16KD models, since the yosys DP16KD is
# a black box. Only conditions, masks and register answers are
# compared, because the netlist has no pass matrix to read.
$(BUILD)/gate/pair_engine_net.v: $(RTL) $(BOXES)
	mkdir -p $(BUILD)/gate
	yosys -q -l $(BUILD)/gate/yosys.log -p "read_slang -v $(CELLS)/cells_bb.v $(addprefix -v ,$(BOXES)) --empty-blackboxes $(RTL) --top pair_engine -G ENGINE=2; synth_ecp5 -nowidelut -top pair_engine; write_verilog -noattr $@"

$(BUILD)/gate/obj/tb_gate: $(BUILD)/gate/pair_engine_net.v sim/ecp5/MULT18X18D.v sim/ecp5/DP16KD.v $(HERE)/tb_pair_engine.sv
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style +define+GATE --top-module tb_pair_engine \
	  -j 4 -Mdir $(BUILD)/gate/obj -o tb_gate -I$(CELLS) rtl/gt_pkg.sv sim/ecp5/DP16KD.v -v $(CELLS)/cells_sim.v \
	  $(BUILD)/gate/pair_engine_net.v sim/ecp5/MULT18X18D.v $(HERE)/tb_pair_engine.sv

netlist: $(BUILD)/gate/obj/tb_gate
	@set -e; out=$(BUILD)/gate/run; rm -rf $$out; \
	python3 $(HERE)/engine_check.py gen --out $$out --seed 4 --epochs 2 --events 30; \
	$(BUILD)/gate/obj/tb_gate +stim=$$out/stimulus.txt +log=$$out/engine.log +delay=2 > $$out/sim.txt; \
	python3 $(HERE)/engine_check.py check --netlist --out $$out

ooc: $(RTL) $(BOXES)
	mkdir -p $(BUILD)/ooc$(RUN)
	yosys -q -l $(BUILD)/ooc$(RUN)/yosys.log -p "read_slang -v $(CELLS)/cells_bb.v $(addprefix -v ,$(BOXES)) --empty-blackboxes $(RTL) --top pair_engine; synth_ecp5 -nowidelut -top pair_engine -json $(BUILD)/ooc$(RUN)/pair_engine.json; tee -q -o $(BUILD)/ooc$(RUN)/synth_stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 93 --placer $(PLACER) --seed $(SEED) \
	  --json $(BUILD)/ooc$(RUN)/pair_engine.json --report $(BUILD)/ooc$(RUN)/report.json \
	  --placed-svg $(BUILD)/ooc$(RUN)/placed.svg -l $(BUILD)/ooc$(RUN)/nextpnr.log
	python3 $(HERE)/placement_png.py $(BUILD)/ooc$(RUN)/placed.svg $(BUILD)/ooc$(RUN)/placed.png

endif
