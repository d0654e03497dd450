# Object store mask deadlines: make -C tests/unit/store test | fail-demo | before
ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/store
RTL   := $(ROOT)/rtl/gt_pkg.sv $(ROOT)/rtl/object_store.sv

VERILATOR := verilator --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_store_masks

.PHONY: test fail-demo before

$(BUILD)/obj/tb_store_masks: $(RTL) tb_store_masks.sv
	mkdir -p $(BUILD)
	$(VERILATOR) -Mdir $(BUILD)/obj -o tb_store_masks $(RTL) $(CURDIR)/tb_store_masks.sv > $(BUILD)/build.log 2>&1 \
	  || { tail -20 $(BUILD)/build.log; exit 1; }

test: $(BUILD)/obj/tb_store_masks
	$(BUILD)/obj/tb_store_masks | tee $(BUILD)/test.log
	grep -qx PASS $(BUILD)/test.log

# Deadlines one cycle off in either direction, no pair flag and the
# lower-numbered engine's mask kept must each fail.
fail-demo: $(BUILD)/obj/tb_store_masks
	@for plant in +clean_last=55 +clean_last=57 +red_last=83 +red_last=85 +pair_flag=0 +keep_lower=1; do \
	  if $(BUILD)/obj/tb_store_masks $$plant | grep -qx PASS; then \
	    echo "store mask check passed with $$plant"; exit 1; \
	  else echo "store mask check failed with $$plant, as planted"; fi; done

# The store of ea1d923, before its mask input register, against the
# deadlines it had then: the clean context took a mask leaving its engine by
# t = 58 and the reduction context by t = 86, and a pair of writes in one
# cycle was not flagged there.
BEFORE := $(BUILD)/before

before:
	mkdir -p $(BEFORE)
	git -C $(ROOT) show ea1d923:rtl/object_store.sv > $(BEFORE)/object_store.sv
	$(VERILATOR) -Mdir $(BEFORE)/obj -o tb_store_masks $(ROOT)/rtl/gt_pkg.sv $(BEFORE)/object_store.sv \
	  $(CURDIR)/tb_store_masks.sv > $(BEFORE)/build.log 2>&1 || { tail -20 $(BEFORE)/build.log; exit 1; }
	$(BEFORE)/obj/tb_store_masks +clean_last=58 +red_last=86 +pair_flag=0 | tee $(BEFORE)/test.log
	grep -qx PASS $(BEFORE)/test.log
	if $(BEFORE)/obj/tb_store_masks | grep -qx PASS; then \
	  echo "FAIL: the store before passed the present deadlines"; exit 1; fi
