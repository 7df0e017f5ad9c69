# =============================================================================
# Makefile
# Implementation flow for molfetta_tdi
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD_DIR ?= build/molfetta_tdi
ROWS      ?=
THREADS   := 8

RTL_FILES  = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ORFS_WORK  = $(abspath $(BUILD_DIR))/orfs
ORFS_NET   = $(ORFS_WORK)/results/sky130hd/molfetta_tdi/base/1_2_yosys.v
OPENROAD   = BUILD_DIR=$(abspath $(BUILD_DIR)) openroad -no_init -exit -threads $(THREADS)
STAMPS     = $(BUILD_DIR)/stamps

.PHONY: all views synth floorplan pdn scan gpl place check check-place image ci clean FORCE

all: place

# =============================================================================
# Content stamps
# =============================================================================

# A stage is redone when the content of its inputs changes, not their dates.
# Each stamp holds the hashes of its inputs and of the stamp before it, and
# is rewritten only when that changes, so a fresh checkout reuses built stages.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); printf '%s\n' $(3); } > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sum; then rm $(STAMPS)/$(1).new; \
	 else mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sum; echo "$(1): inputs changed"; fi
endef

# Each stage fails on any SDC object that matches nothing
define run_stage
	@mkdir -p $(BUILD_DIR)/logs
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(BUILD_DIR)/logs/$(2).log
	@if grep -E '^\[WARNING STA-[0-9]+\].* not found' $(BUILD_DIR)/logs/$(2).log; then \
	    echo "$(2): the constraints name objects that do not exist"; exit 1; fi
endef

$(STAMPS)/views.sum: FORCE
	$(call stamp,views,flow/sram_views.py)

$(STAMPS)/synth.sum: $(STAMPS)/views.sum FORCE
	$(call stamp,synth,design.json flow/config.mk $(RTL_FILES) $(STAMPS)/views.sum,ROWS=$(ROWS))

$(STAMPS)/floorplan.sum: $(STAMPS)/synth.sum FORCE
	$(call stamp,floorplan,flow/setup.tcl flow/floorplan.tcl $(STAMPS)/synth.sum)

$(STAMPS)/pdn.sum: $(STAMPS)/floorplan.sum FORCE
	$(call stamp,pdn,flow/pdn.tcl $(STAMPS)/floorplan.sum)

$(STAMPS)/scan.sum: $(STAMPS)/pdn.sum FORCE
	$(call stamp,scan,flow/scan.tcl constraints/func.sdc $(STAMPS)/pdn.sum)

$(STAMPS)/gpl.sum: $(STAMPS)/scan.sum FORCE
	$(call stamp,gpl,flow/global_place.tcl constraints/func.sdc $(STAMPS)/scan.sum)

$(STAMPS)/place.sum: $(STAMPS)/gpl.sum FORCE
	$(call stamp,place,flow/place.tcl constraints/func.sdc $(STAMPS)/gpl.sum)

# =============================================================================
# Stages
# =============================================================================

views: $(BUILD_DIR)/views/.done
$(BUILD_DIR)/views/.done: $(STAMPS)/views.sum
	python3 flow/sram_views.py --out $(BUILD_DIR)/views
	touch $@

synth: $(BUILD_DIR)/1_synth.v
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sum $(BUILD_DIR)/views/.done
	@mkdir -p $(BUILD_DIR)/logs
	rm -f $(ORFS_NET)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	    VIEWS_DIR=$(abspath $(BUILD_DIR))/views ROWS=$(ROWS) NUM_CORES=$(THREADS) $(ORFS_NET) \
	    2>&1 | tee $(BUILD_DIR)/logs/1_synth.log
	cp $(ORFS_NET) $@
	grep -E 'cells$$|Chip area' $(ORFS_WORK)/reports/sky130hd/molfetta_tdi/base/synth_stat.txt | tee $(BUILD_DIR)/1_synth.stat

floorplan: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sum $(BUILD_DIR)/1_synth.v
	$(call run_stage,floorplan,2_floorplan)

pdn: $(BUILD_DIR)/3_pdn.odb
$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/pdn.sum $(BUILD_DIR)/2_floorplan.odb
	$(call run_stage,pdn,3_pdn)

scan: $(BUILD_DIR)/4_scan.odb
$(BUILD_DIR)/4_scan.odb: $(STAMPS)/scan.sum $(BUILD_DIR)/3_pdn.odb
	$(call run_stage,scan,4_scan)

gpl: $(BUILD_DIR)/5_1_global_place.odb
$(BUILD_DIR)/5_1_global_place.odb: $(STAMPS)/gpl.sum $(BUILD_DIR)/4_scan.odb
	$(call run_stage,global_place,5_1_global_place)

place: $(BUILD_DIR)/5_place.odb
$(BUILD_DIR)/5_place.odb: $(STAMPS)/place.sum $(BUILD_DIR)/5_1_global_place.odb
	$(call run_stage,place,5_place)

# =============================================================================
# Checks and pictures
# =============================================================================

check: $(BUILD_DIR)/5_1_global_place.odb
	CHECK_ODB=$< CHECK_STAGE=scan openroad -no_init -exit scripts/check_floorplan.tcl

check-place: $(BUILD_DIR)/5_place.odb
	CHECK_ODB=$< CHECK_STAGE=place openroad -no_init -exit scripts/check_floorplan.tcl

image: $(BUILD_DIR)/5_place.png
$(BUILD_DIR)/5_place.png: $(BUILD_DIR)/5_place.odb flow/image.tcl flow/image.py
	IMAGE_ODB=$< IMAGE_BOXES=$(BUILD_DIR)/5_place.boxes openroad -no_init -exit flow/image.tcl
	klayout -zz -r flow/image.py -rd boxes=$(BUILD_DIR)/5_place.boxes -rd out=$@

# CI runs the flow through global placement only
ci: check

clean:
	rm -rf $(BUILD_DIR)

# =============================================================================
# Tests
# =============================================================================

SIGNOFF_CONFIG = signoff/molfetta_tdi.toml
CI_DIR         = build/ci

.PHONY: test test-function test-model test-early

# The landing checks: function, model, flow to global placement, early sign-off
test: test-function test-model ci test-early

test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

test-model:
	python3 -m pytest -q -p no:cacheprovider model

test-early: $(BUILD_DIR)/5_1_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(CI_DIR)/early
