# Build flow for faizabad-gt on the LFE5U-85F-7, CABGA554

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

TOP   ?= gt_top
SEED  ?= 2
BUILD := build

PKG      := rtl/gt_pkg.sv
RTL      := $(PKG) $(sort $(wildcard rtl/gen/*.sv)) $(filter-out $(PKG),$(sort $(wildcard rtl/*.sv)))
SIM_LIB  := $(sort $(wildcard sim/ecp5/*.v))
LPF      := constraints/gt.lpf
NEXTPNR  := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf $(LPF) --placer static --router router2

CLOCKS := core_clk machine_clk out_frame_clk out_serial_clk eth_clk \
          'g_link\[0\]' 'g_link\[1\]' 'g_link\[2\]' 'g_link\[3\]'

.PHONY: all lint synth floorplan pnr pack ci-pack sim model pincheck clocks flash flash-bad units test release release-pnr release-check report-check crossing-check clean

all: pack

# lint
lint:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module $(TOP) \
	  scripts/lint_waivers.vlt $(RTL) $(SIM_LIB) 2>&1 | tee $(BUILD)/lint/verilator.log

# synthesis, the check that no register is shared between pair engines and
# the check of the RGMII receive delays
synth: $(BUILD)/synth/$(TOP).json
	python3 scripts/check_engine_registers.py --top $(TOP) $<
	python3 scripts/check_rgmii_capture.py --top $(TOP) $<

$(BUILD)/synth/$(TOP).json: $(RTL) scripts/synth.tcl
	mkdir -p $(BUILD)/synth
	TOP=$(TOP) RTL="$(RTL)" OUT=$(BUILD)/synth/$(TOP) \
	  yosys -q -l $(BUILD)/synth/yosys.log -c scripts/synth.tcl
	python3 scripts/synth_summary.py $(BUILD)/synth/$(TOP).stat

# netlist for place and route, with the block RAM and multiplier sites of
# doc/floorplan.rst and carry chains that need no feed cells in nextpnr
floorplan: $(BUILD)/synth/$(TOP)_fp.json

$(BUILD)/synth/$(TOP)_fp.json: $(BUILD)/synth/$(TOP).json scripts/floorplan.py scripts/carry_chains.py
	python3 scripts/floorplan.py $< $@.tmp
	python3 scripts/carry_chains.py $@.tmp | tee $(BUILD)/synth/carry_chains.txt
	mv $@.tmp $@

# place and route on the committed seed: the static placer and router1,
# both with timing weights, in one run (scripts/pnr_run.sh). The
# configuration is removed again when a clock, hold or a clock crossing's
# bound misses, so that make pack does not pack it.
PNR_RUN := TOP=$(TOP) LPF=$(LPF) scripts/pnr_run.sh

pnr: $(BUILD)/pnr/$(TOP).config

$(BUILD)/pnr/$(TOP).config: $(BUILD)/synth/$(TOP)_fp.json $(LPF) scripts/pnr_run.sh scripts/place_regions.py
	$(PNR_RUN) $< $(SEED) $(BUILD)/pnr || status=$$?; \
	  python3 scripts/placement_png.py $(BUILD)/pnr/routed.json $(BUILD)/pnr/placement.png || true; \
	  python3 scripts/pnr_report.py $(BUILD)/pnr/report.json $(BUILD)/pnr/nextpnr.log --require-hold \
	    $(addprefix --clock ,$(CLOCKS)) | tee $(BUILD)/pnr/summary.txt || status=1; \
	  python3 scripts/crossing_check.py $(BUILD)/pnr $< | tee $(BUILD)/pnr/crossings.txt || status=1; \
	  test $${status:-0} -eq 0 || { rm -f $@; exit 1; }

# The run check on hand-written logs: the final report after routing passes
# although the estimates after placement fail; a final failing clock, hold
# violations or a log without routing must fail.
REPORT_CASES := tests/cases/pnr_report
report-check:
	python3 scripts/pnr_report.py $(REPORT_CASES)/report.json $(REPORT_CASES)/routed.log --require-hold \
	  --clock core_clk --clock out_frame_clk
	for log in routed_fail placed routed_hold; do \
	  if python3 scripts/pnr_report.py $(REPORT_CASES)/report.json $(REPORT_CASES)/$$log.log --require-hold \
	    --clock core_clk --clock out_frame_clk; then echo "report-check: $$log.log passed"; exit 1; fi; \
	done
	@echo "report-check: 1 run passes, 3 bad runs fail"

# The crossing check on hand-written excerpts of a routed run: the excerpt
# passes, and a crossing over its bound or under its hold-side bound, a
# renamed capture register, an unlisted crossing, an unparsed SDF line, a
# report without its net timings or disagreeing with the SDF, a synthesized
# netlist that was not the one routed and a missing file fail.
CROSSING_CASES := tests/cases/crossings
CROSSING_LOGS  := $(BUILD)/checks/crossings
crossing-check:
	python3 scripts/crossing_check.py --list > /dev/null
	python3 scripts/crossing_check.py $(CROSSING_CASES) $(CROSSING_CASES)/netlist.json --table $(CROSSING_CASES)/table.txt
	rm -rf $(CROSSING_LOGS) && mkdir -p $(CROSSING_LOGS)
	for bad in "netlist.json sdf over.sdf" "netlist.json sdf under.sdf" "netlist.json sdf unparsed.sdf" \
	    "netlist.json sdf absent.sdf" "renamed.json sdf routed.sdf" "netlist.json netlist unlisted.json" \
	    "netlist.json report no_section.json" "netlist.json report disagree.json" "stale.json sdf routed.sdf" \
	    "netlist.json sdf feedback.sdf" "netlist.json sdf no_clock.sdf" "netlist.json sdf global.sdf" \
	    "netlist.json table relation.txt"; do \
	  set -- $$bad; log=$(CROSSING_LOGS)/$${3%.*}.log; \
	  test $$3 = routed.sdf && log=$(CROSSING_LOGS)/$${1%.*}.log; \
	  if python3 scripts/crossing_check.py $(CROSSING_CASES) $(CROSSING_CASES)/$$1 --table $(CROSSING_CASES)/table.txt \
	    --$$2 $(CROSSING_CASES)/$$3 > $$log; then echo "crossing-check: $$bad passed"; exit 1; fi; \
	done
	grep -q "FAIL: fifo-memory0: largest delay 29.15 ns" $(CROSSING_LOGS)/over.log
	grep -q "FAIL: frame-markers: smallest delay 0.76 ns" $(CROSSING_LOGS)/under.log
	grep -q "FAIL: SDF line 18 not understood" $(CROSSING_LOGS)/unparsed.log
	grep -q "FAIL: missing $(CROSSING_CASES)/absent.sdf" $(CROSSING_LOGS)/absent.log
	grep -q "FAIL: slot-marker: no path" $(CROSSING_LOGS)/renamed.log
	grep -q "FAIL: unlisted crossing machine -> core into u_algo.frame_sample" $(CROSSING_LOGS)/unlisted.log
	grep -q "FAIL: report.json has no detailed_net_timings" $(CROSSING_LOGS)/no_section.log
	grep -q "FAIL: slot-marker: .* is 1.060 ns in the SDF and 1.360 ns in report.json" $(CROSSING_LOGS)/disagree.log
	grep -q "FAIL: 1 flip-flops of the routed netlist are not in the synthesized one" $(CROSSING_LOGS)/stale.log
	grep -q "FAIL: frame-markers: smallest delay 1.33 ns .* under its bound 1.52 ns" $(CROSSING_LOGS)/feedback.log
	grep -q "FAIL: clock pin u_timing.slot_marker_tg_TRELLIS_FF_Q.CLK has no routed arc" $(CROSSING_LOGS)/no_clock.log
	grep -q "FAIL: global clock arc .* is 0.090 to 0.110 ns" $(CROSSING_LOGS)/global.log
	grep -q "FAIL: u_timing.out_frame_TRELLIS_FF_Q .* are not related as 'one-pll'" $(CROSSING_LOGS)/relation.log
	@echo "crossing-check: 1 run passes, 13 bad runs fail"

# bitstream
pack: $(BUILD)/pnr/$(TOP).bit

$(BUILD)/pnr/$(TOP).bit: $(BUILD)/pnr/$(TOP).config
	ecppack --compress --input $< --bit $@
	@ls -l $@

# pin table, regenerated from the constraints
doc/pins.rst: $(LPF) scripts/pins_doc.py
	python3 scripts/pins_doc.py $(LPF) $@

# pins, PLLs and four edge clock trees on the real constraints, under a minute
pincheck:
	mkdir -p $(BUILD)/top
	python3 scripts/pins_doc.py $(LPF) $(BUILD)/top/pins.rst
	diff -q doc/pins.rst $(BUILD)/top/pins.rst
	TOP=pin_check RTL="rtl/sync_reset.sv rtl/gt_clocks.sv scripts/pin_check.sv" OUT=$(BUILD)/top/pin_check \
	  yosys -q -l $(BUILD)/top/pin_check_yosys.log -c scripts/synth.tcl
	$(NEXTPNR) --json $(BUILD)/top/pin_check.json --seed 1 --report $(BUILD)/top/pin_check_report.json \
	  --textcfg $(BUILD)/top/pin_check.config -l $(BUILD)/top/pin_check_pnr.log > /dev/null 2>&1 || status=$$?; \
	  python3 scripts/pnr_report.py $(BUILD)/top/pin_check_report.json $(BUILD)/top/pin_check_pnr.log \
	    --clock core_clk --clock eth_clk --clock out_serial_clk \
	    --clock 'g_link\[0\]' --clock 'g_link\[1\]' --clock 'g_link\[2\]' --clock 'g_link\[3\]'; \
	  test $${status:-0} -eq 0
	ecppack --compress --input $(BUILD)/top/pin_check.config --bit $(BUILD)/top/pin_check.bit

# Dual-boot flash layout: update image at 0, golden image at GOLDEN_ADDRESS,
# jump command at the top. The installed ecpmulti wants one --address per
# image besides the golden one, so the images come from one call and the jump
# command from a second one with a spare third image (doc/host.rst).
FLASH_MBIT     := 128
FLASH_BYTES    := $(shell echo $$(( $(FLASH_MBIT) * 131072 )))
GOLDEN_ADDRESS := 0x400000
SPARE_ADDRESS  := 0x800000
FLASH_DIR      := $(BUILD)/flash
UPDATE         ?= $(FLASH_DIR)/update.bit
GOLDEN         ?= $(FLASH_DIR)/golden.bit
FLASH_CHECK    := python3 scripts/check_flash_layout.py --golden-address $(GOLDEN_ADDRESS) --flash-mbit $(FLASH_MBIT)

flash: $(FLASH_DIR)/layout.bin

$(BUILD)/top/pin_check.config:
	$(MAKE) pincheck

# two distinct test images from the pin check design
$(FLASH_DIR)/update.bit $(FLASH_DIR)/golden.bit: $(BUILD)/top/pin_check.config
	mkdir -p $(FLASH_DIR)
	ecppack --compress --usercode 1 --input $< --bit $(FLASH_DIR)/update.bit
	ecppack --compress --usercode 2 --input $< --bit $(FLASH_DIR)/golden.bit

$(FLASH_DIR)/layout.bin: $(UPDATE) $(GOLDEN) scripts/check_flash_layout.py
	mkdir -p $(FLASH_DIR)
	ecpmulti --flashsize $(FLASH_MBIT) --input $(UPDATE) --input $(GOLDEN) --address $(GOLDEN_ADDRESS) \
	  --output $(FLASH_DIR)/images.bin > $(FLASH_DIR)/ecpmulti_images.log
	ecpmulti --flashsize $(FLASH_MBIT) --input $(UPDATE) --golden $(GOLDEN) --goldenaddr $(GOLDEN_ADDRESS) \
	  --input $(GOLDEN) --address $(SPARE_ADDRESS) --output $(FLASH_DIR)/jump.bin > $(FLASH_DIR)/ecpmulti_jump.log
	images=$$(stat -c %s $(FLASH_DIR)/images.bin); jump_at=$$(( $(FLASH_BYTES) - 256 )); \
	  jump=$$(( $$(stat -c %s $(FLASH_DIR)/jump.bin) - jump_at )); \
	  test $$images -le $$jump_at && test $$jump -gt 0 && test $$jump -le 256; \
	  { cat $(FLASH_DIR)/images.bin; \
	    head -c $$(( jump_at - images )) /dev/zero | tr '\0' '\377'; \
	    tail -c $$jump $(FLASH_DIR)/jump.bin; \
	    head -c $$(( 256 - jump )) /dev/zero | tr '\0' '\377'; } > $@.tmp
	$(FLASH_CHECK) $@.tmp
	mv $@.tmp $@

# the layout check must reject a moved golden image, a wrong jump target and
# swapped images
flash-bad: $(FLASH_DIR)/layout.bin
	python3 tests/cases/flash/corrupt_layout.py $< $(FLASH_DIR) --golden-address $(GOLDEN_ADDRESS)
	! $(FLASH_CHECK) $(FLASH_DIR)/golden_moved.bin > $(FLASH_DIR)/golden_moved.log 2>&1
	grep "FAIL golden: no bit file header at 0x400100" $(FLASH_DIR)/golden_moved.log
	! $(FLASH_CHECK) $(FLASH_DIR)/jump_wrong.bin > $(FLASH_DIR)/jump_wrong.log 2>&1
	grep "FAIL jump target 0x410000" $(FLASH_DIR)/jump_wrong.log
	! $(FLASH_CHECK) $(FLASH_DIR)/images_swapped.bin > $(FLASH_DIR)/images_swapped.log 2>&1
	grep "FAIL update: boot address 0x0, expected 0x400000" $(FLASH_DIR)/images_swapped.log
	@echo "flash-bad: the three broken layouts were rejected"

# PLL model and clock tree in simulation, all four core alignments
clocks:
	mkdir -p $(BUILD)/top
	verilator --binary --timing --no-sched-zero-delay --timescale 1ps/1ps -O2 --top-module clock_check -Mdir $(BUILD)/top/clock_check \
	  scripts/lint_waivers.vlt rtl/sync_reset.sv rtl/gt_clocks.sv sim/ecp5/EHXPLLL.v scripts/clock_check.sv \
	  > $(BUILD)/top/clock_check_build.log 2>&1 || { tail -20 $(BUILD)/top/clock_check_build.log; exit 1; }
	for align in 0 1 2 3; do \
	  $(BUILD)/top/clock_check/Vclock_check +core_align=$$align || exit 1; \
	done

sim:
	$(MAKE) -C tests/tb smoke

model:
	$(MAKE) -C model/murphi model

# CI device fit. nextpnr packs the whole design onto the device with the pin
# constraints, and pack_check.py fails when a cell type is over the device's
# count or the log is incomplete. check_regions.py runs the placement regions
# on the netlist, and must fail once machine timing is renamed. Placement,
# routing and the bitstream take hours and stay with pnr and pack.
ci-pack: $(BUILD)/synth/$(TOP)_fp.json $(LPF)
	mkdir -p $(BUILD)/pnr/ci
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf $(LPF) --json $< --pack-only \
	  -l $(BUILD)/pnr/ci/pack.log > /dev/null 2>&1
	python3 scripts/pack_check.py $(BUILD)/pnr/ci/pack.log --limit TRELLIS_COMB=72 --limit TRELLIS_FF=65
	python3 scripts/check_regions.py $<
	! python3 scripts/check_regions.py $< --rename u_timing. u_machine. > /dev/null 2>&1

# unit testbenches, each against its own reference
units:
	$(MAKE) -C tests/unit/carry test test-bad
	$(MAKE) -f tests/unit/engine/Makefile test test-late-reduction test-early-reduction test-desc-write \
	  test-mask-late
	$(MAKE) -f tests/unit/lane/Makefile test test-bad
	$(MAKE) -C tests/unit/cuts test check-demo
	$(MAKE) -C tests/unit/link test-all
	$(MAKE) -C tests/unit/link rejoin-set
	$(MAKE) -C tests/unit/output test
	$(MAKE) -C tests/unit/host test bringup
	$(MAKE) -C tests/unit/board test fail-demo
	$(MAKE) -C tests/unit/spy test fail-demo
	$(MAKE) -C tests/unit/store test fail-demo

# every check, with the summary and the listed misses of tests/known_misses.txt
test:
	scripts/run_checks.sh

# release: the four seeds side by side (router1 uses one core each). A seed
# still running after SEED_HOURS is stopped, and release_check.py then counts
# it as not reported. The crossings are checked on every seed.
RELEASE_SEEDS := 1 2 3 4
SEED_HOURS    ?= 8

release-pnr: $(BUILD)/synth/$(TOP)_fp.json
	for seed in $(RELEASE_SEEDS); do rm -rf $(BUILD)/pnr/seed$$seed; mkdir -p $(BUILD)/pnr/seed$$seed; done
	printf '%s\n' $(RELEASE_SEEDS) | xargs -P 4 -I{} sh -c \
	  'timeout $(SEED_HOURS)h env $(PNR_RUN) $< {} $(BUILD)/pnr/seed{}; true'
	status=0; \
	python3 scripts/release_check.py --committed $(SEED) $(addprefix --clock ,$(CLOCKS)) \
	  $(foreach seed,$(RELEASE_SEEDS),$(seed)=$(BUILD)/pnr/seed$(seed)) || status=1; \
	for seed in $(RELEASE_SEEDS); do \
	  python3 scripts/crossing_check.py $(BUILD)/pnr/seed$$seed $< > $(BUILD)/pnr/seed$$seed/crossings.txt || \
	    { echo "seed $$seed: crossings fail, see $(BUILD)/pnr/seed$$seed/crossings.txt"; status=1; }; \
	done; \
	exit $$status

# The release rule on seed folders made from the report excerpts: the
# committed seed and one other passing, with a third failing and a fourth
# failing on hold, pass. A failing committed seed, no other passing seed and
# a seed without a report each fail with their own message.
RELEASE_CASES := $(BUILD)/checks/release
RELEASE_CHECK := python3 $(CURDIR)/scripts/release_check.py --committed 2 --clock core_clk

release-check:
	rm -rf $(RELEASE_CASES)
	for run in routed routed_fail routed_hold; do \
	  mkdir -p $(RELEASE_CASES)/$$run; \
	  cp $(REPORT_CASES)/report.json $(RELEASE_CASES)/$$run/; \
	  cp $(REPORT_CASES)/$$run.log $(RELEASE_CASES)/$$run/nextpnr.log; \
	done
	cd $(RELEASE_CASES) && $(RELEASE_CHECK) 1=routed_fail 2=routed 3=routed 4=routed_hold
	cd $(RELEASE_CASES) && \
	  for bad in "1=routed 2=routed_fail 3=routed 4=routed:the committed seed 2 does not meet" \
	      "1=routed_fail 2=routed 3=routed_hold 4=routed_fail:no seed besides the committed" \
	      "1=routed 2=routed 3=absent 4=routed:seeds not reported: 3"; do \
	    if $(RELEASE_CHECK) $${bad%%:*} > bad.log 2>&1; then echo "release-check: $${bad%%:*} passed"; exit 1; fi; \
	    grep -q "FAIL: $${bad#*:}" bad.log || { cat bad.log; exit 1; }; \
	  done
	@echo "release-check: 1 set of seeds passes, 3 bad sets fail"

release: lint clocks model release-pnr
	$(MAKE) -C tests/tb release
	ecppack --compress --input $(BUILD)/pnr/seed$(SEED)/$(TOP).config --bit $(BUILD)/pnr/$(TOP).bit

clean:
	rm -rf $(BUILD)/lint $(BUILD)/synth $(BUILD)/pnr $(BUILD)/top
