# Top-level testbench of gt_top in Verilator

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/tb
JOBS  ?= 3
VJOBS ?= 4

PKG     := $(ROOT)/rtl/gt_pkg.sv
RTL     := $(PKG) $(sort $(wildcard $(ROOT)/rtl/gen/*.sv)) $(filter-out $(PKG),$(sort $(wildcard $(ROOT)/rtl/*.sv)))
SIM_LIB := $(sort $(wildcard $(ROOT)/sim/ecp5/*.v))
WAIVERS := $(ROOT)/scripts/lint_waivers.vlt
TB      := tb_pkg.sv tb_link_tx.sv tb_ttc.sv tb_out_rx.sv tb_host.sv tb_top.sv
CHECKS  := $(ROOT)/tests/unit/engine/engine_schedule_check.sv $(ROOT)/tests/unit/cuts/cut_schedule_check.sv \
  $(ROOT)/tests/unit/store/store_mask_check.sv
BOARD_MODELS := $(ROOT)/tests/unit/board/spi_flash_model.sv $(ROOT)/tests/unit/board/mdio_phy_model.sv

VERILATOR := verilator --main --exe --timing --timescale 1ps/1ps -O2 -j $(VJOBS) \
  -Wno-fatal -Wno-lint -Wno-style --top-module tb_top

# The testbench's timed initial blocks become coroutines, which Verilator
# cannot split, and gcc took 56 minutes over the 55 MB file that holds them
# at -Os. Every file over 20 MB is compiled at -O0 (5 minutes for that one),
# without the precompiled header made for -Os, and the rest at -Os.
# compile DIR
compile = find $(1) -maxdepth 1 -name '*.cpp' -size +20M | \
  sed 's|.*/\(.*\)\.cpp|\1.o: OPT_FAST := -O0\n\1.o: VK_PCH_I_FAST := -include Vtb_top__pch.h|' \
  > $(1)/testbench_opt.mk && \
  $(MAKE) -C $(1) -f Vtb_top.mk -f testbench_opt.mk -j $(VJOBS) Vtb_top

SIM      := $(BUILD)/obj_rtl/Vtb_top
SIM_LOOP := $(BUILD)/obj_loop/Vtb_top
SIM_COV  := $(BUILD)/obj_cov/Vtb_top
RUN      := python3 run_cases.py --build $(BUILD) --jobs $(JOBS) --mask-check

REJOIN_CASES := lock_crc clock_stop_crc idle_beats bad_again
CASES := reference lowmass nonnested cleaned phase_sweep core_align swap linkerrors resets board \
  playback spy phase_write late_removals early_links stuck_pair bad_data moved_eye clock_moved_eye phase_flips \
  clock_stops mismatch $(REJOIN_CASES)

.PHONY: build smoke full release coverage selftest clean host plants rejoin-faults $(CASES)

build: $(SIM)

# The RTL builds carry the assertions bound into the design
$(SIM): $(RTL) $(SIM_LIB) $(BOARD_MODELS) $(TB) $(CHECKS) Makefile
	mkdir -p $(BUILD)
	{ $(VERILATOR) --assert -Mdir $(BUILD)/obj_rtl $(WAIVERS) $(RTL) $(SIM_LIB) $(BOARD_MODELS) $(addprefix $(CURDIR)/,$(TB)) $(CHECKS) && \
	  $(call compile,$(BUILD)/obj_rtl); } > $(BUILD)/build_rtl.log 2>&1 || { tail -40 $(BUILD)/build_rtl.log; exit 1; }

$(SIM_LOOP): $(PKG) $(TB) tb_loopback_top.sv Makefile
	mkdir -p $(BUILD)
	{ $(VERILATOR) -Mdir $(BUILD)/obj_loop -DTB_DUT=tb_loopback_top -DTB_LOOPBACK $(PKG) \
	  $(addprefix $(CURDIR)/,$(TB) tb_loopback_top.sv) && \
	  $(call compile,$(BUILD)/obj_loop); } > $(BUILD)/build_loop.log 2>&1 || { tail -40 $(BUILD)/build_loop.log; exit 1; }

$(SIM_COV): $(RTL) $(SIM_LIB) $(BOARD_MODELS) $(TB) $(CHECKS) Makefile
	mkdir -p $(BUILD)
	{ $(VERILATOR) --assert --coverage-line -Mdir $(BUILD)/obj_cov $(WAIVERS) $(RTL) $(SIM_LIB) $(BOARD_MODELS) \
	  $(addprefix $(CURDIR)/,$(TB)) $(CHECKS) && \
	  $(call compile,$(BUILD)/obj_cov); } > $(BUILD)/build_cov.log 2>&1 || { tail -40 $(BUILD)/build_cov.log; exit 1; }

# one target per case
$(CASES): $(SIM)
	$(RUN) --sim $(SIM) $@

# resend, out-of-sequence and core-reset requests; smoke runs it too
host: $(SIM)
	$(RUN) --sim $(SIM) host

# the link's lock through bad CRCs, and data that fails again during a return
rejoin-faults: $(SIM)
	$(RUN) --sim $(SIM) $(REJOIN_CASES)

# spy and playback checks on planted wrong expectations
plants: $(SIM)
	$(RUN) --sim $(SIM) plants

# CI: short runs of the main cases
smoke: $(SIM)
	$(RUN) --sim $(SIM) --jobs 4 smoke

full: $(SIM)
	$(RUN) --sim $(SIM) $(CASES) host

release: full coverage gate fourstate

# line coverage of rtl/ from every case
COVERAGE_MIN ?= 90
coverage: $(SIM_COV)
	rm -f $(BUILD)/obj_cov/coverage_*.dat
	status=0; \
	$(RUN) --sim $(SIM_COV) --coverage-dir $(BUILD)/obj_cov $(CASES) smoke || status=1; \
	python3 coverage_report.py --minimum $(COVERAGE_MIN) --root $(ROOT) --info $(BUILD)/coverage.info \
	  $(BUILD)/obj_cov/coverage_*.dat || status=1; \
	exit $$status

# the testbench against its own stand-in, then each checker on a bad input,
# from the stand-in and from the design
selftest: $(SIM_LOOP) $(SIM)
	python3 selftest.py --sim $(SIM_LOOP) --rtl-sim $(SIM) --build $(BUILD)/selftest

clean:
	rm -rf $(BUILD)

include gate.mk
