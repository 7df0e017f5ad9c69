# =============================================================================
# Makefile
# Implementation flow for molfetta_tdi
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD_DIR ?= build/molfetta_tdi
ROWS      ?=
THREADS   ?= 8

RTL_FILES  = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ORFS_WORK  = $(abspath $(BUILD_DIR))/orfs
ORFS_NET   = $(ORFS_WORK)/results/sky130hd/molfetta_tdi/base/1_2_yosys.v
OPENROAD   = BUILD_DIR=$(abspath $(BUILD_DIR)) THREADS=$(THREADS) openroad -no_init -exit -threads $(THREADS)
STAMPS     = $(BUILD_DIR)/stamps

.PHONY: all views synth floorplan pdn scan gpl place cts shift-hold global-route detail-route eco final gds check check-place image ci clean FORCE

all: gds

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
	$(call stamp,scan,flow/scan.tcl flow/port_registers.tcl flow/regions.tcl constraints/func.sdc $(STAMPS)/pdn.sum)

$(STAMPS)/gpl.sum: $(STAMPS)/scan.sum FORCE
	$(call stamp,gpl,flow/global_place.tcl flow/regions.tcl constraints/func.sdc $(STAMPS)/scan.sum)

$(STAMPS)/place.sum: $(STAMPS)/gpl.sum FORCE
	$(call stamp,place,flow/place.tcl flow/channel_buffers.tcl constraints/func.sdc $(STAMPS)/gpl.sum)

$(STAMPS)/cts.sum: $(STAMPS)/place.sum FORCE
	$(call stamp,cts,flow/cts.tcl flow/skew_schedule.tcl flow/tap_calibration.tcl constraints/func.sdc $(STAMPS)/place.sum)

$(STAMPS)/shift_hold.sum: $(STAMPS)/cts.sum FORCE
	$(call stamp,shift_hold,flow/shift_hold.tcl constraints/shift.sdc $(STAMPS)/cts.sum)

$(STAMPS)/global_route.sum: $(STAMPS)/shift_hold.sum FORCE
	$(call stamp,global_route,flow/global_route.tcl constraints/func.sdc $(STAMPS)/shift_hold.sum)

$(STAMPS)/detail_route.sum: $(STAMPS)/global_route.sum FORCE
	$(call stamp,detail_route,flow/detail_route.tcl $(STAMPS)/global_route.sum)

$(STAMPS)/eco.sum: $(STAMPS)/detail_route.sum FORCE
	$(call stamp,eco,flow/extraction.tcl flow/extract.tcl flow/eco.tcl constraints/func.sdc $(STAMPS)/detail_route.sum)

$(STAMPS)/final.sum: $(STAMPS)/eco.sum FORCE
	$(call stamp,final,flow/final.tcl $(STAMPS)/eco.sum)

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

cts: $(BUILD_DIR)/6_cts.odb
$(BUILD_DIR)/6_cts.odb: $(STAMPS)/cts.sum $(BUILD_DIR)/5_place.odb
	$(call run_stage,cts,6_cts)

# Hold in shift mode, whose scan clocks are timed together
shift-hold: $(BUILD_DIR)/6_shift_hold.odb
$(BUILD_DIR)/6_shift_hold.odb: $(STAMPS)/shift_hold.sum $(BUILD_DIR)/6_cts.odb
	$(call run_stage,shift_hold,6_shift_hold)

global-route: $(BUILD_DIR)/7_global_route.odb
$(BUILD_DIR)/7_global_route.odb: $(STAMPS)/global_route.sum $(BUILD_DIR)/6_shift_hold.odb
	$(call run_stage,global_route,7_global_route)

detail-route: $(BUILD_DIR)/8_detail_route.odb
$(BUILD_DIR)/8_detail_route.odb: $(STAMPS)/detail_route.sum $(BUILD_DIR)/7_global_route.odb
	$(call run_stage,detail_route,8_detail_route)

# Timing, slew, capacitance and antenna repair on the extracted parasitics
# of the routed database, and the changed nets routed again: each corner's
# extraction runs in a session of its own, since the database that it reads
# loses the router's patches. The final stage reads its result.
eco: $(BUILD_DIR)/8_eco.odb
$(BUILD_DIR)/8_eco.odb: $(STAMPS)/eco.sum $(BUILD_DIR)/8_detail_route.odb
	@mkdir -p $(BUILD_DIR)/logs
	EXTRACT_CORNER=slow $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD_DIR)/logs/8_extract_slow.log
	EXTRACT_CORNER=fast $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD_DIR)/logs/8_extract_fast.log
	$(call run_stage,eco,8_eco)

final: $(BUILD_DIR)/9_final.odb
$(BUILD_DIR)/9_final.odb: $(STAMPS)/final.sum $(BUILD_DIR)/8_eco.odb
	$(call run_stage,final,9_final)

# =============================================================================
# GDS
# =============================================================================

PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
SRAM_GDS     = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
STREAM_LEFS  = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
               $(abspath $(BUILD_DIR))/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# The layer file names its LEFs relative to the DEF, so it is made beside it
gds: $(BUILD_DIR)/9_final.gds
$(BUILD_DIR)/9_final.gds: $(BUILD_DIR)/9_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
	    --output $(BUILD_DIR)/stream.lyt --lef-files $(STREAM_LEFS) --reference-dir $(abspath $(BUILD_DIR))
	klayout -zz -rd design_name=molfetta_tdi -rd in_def=$(abspath $(BUILD_DIR))/9_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)" -rd seal_file="" \
	    -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(BUILD_DIR))/stream.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD_DIR)/logs/9_gds.log
	@if grep -qiE 'error|warning.*(not found|missing)' $(BUILD_DIR)/logs/9_gds.log; then \
	    echo "gds: the stream log reports missing views"; rm -f $@; exit 1; fi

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

layout-image: $(BUILD_DIR)/9_final.png
$(BUILD_DIR)/9_final.png: $(BUILD_DIR)/9_final.gds flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/sky130hd.lyp -rd out=$@

# =============================================================================
# Hand-off views
# =============================================================================

HANDOFF      = $(BUILD_DIR)/handoff
MODEL_DIR    = $(BUILD_DIR)/timing_model
VIEW_STAGE  ?= 9_final
VIEW_CORNERS = slow fast typical
VIEW_MODES   = func shift
VIEW_INPUTS  = $(STAMPS)/handoff.sum $(BUILD_DIR)/$(VIEW_STAGE).odb $(BUILD_DIR)/views/.done
VIEW_RUN     = BUILD_DIR=$(abspath $(BUILD_DIR)) VIEW_STAGE=$(VIEW_STAGE) THREADS=$(THREADS) openroad -no_init -exit -threads $(THREADS) flow/views.tcl
VIEW_MARGIN  = BUILD_DIR=$(abspath $(BUILD_DIR)) THREADS=$(THREADS) sta -no_init -exit -threads $(THREADS) flow/views.tcl
MODEL_CHECK  = BUILD_DIR=$(abspath $(BUILD_DIR)) THREADS=$(THREADS) sta -no_init -exit -threads $(THREADS) scripts/check_timing_model.tcl

.PHONY: views-handoff check-timing-model
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(MODEL_DIR)/molfetta_tdi_$(corner).lib)

$(STAMPS)/handoff.sum: $(STAMPS)/final.sum FORCE
	$(call stamp,handoff,flow/views.tcl flow/extraction.tcl flow/setup.tcl scripts/check_timing_model.tcl constraints/func.sdc constraints/shift.sdc $(STAMPS)/final.sum)

views-handoff: $(HANDOFF)/molfetta_tdi.lef $(HANDOFF)/molfetta_tdi.v $(HANDOFF)/molfetta_tdi_pg.v $(HANDOFF)/molfetta_tdi.gds \
               $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/molfetta_tdi_$(corner).spef) \
               $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/molfetta_tdi_$(corner).lib $(HANDOFF)/molfetta_tdi_$(corner)_early.lib) \
               $(foreach mode,$(VIEW_MODES),$(HANDOFF)/molfetta_tdi_$(mode).sdc)

$(HANDOFF)/molfetta_tdi.lef $(HANDOFF)/molfetta_tdi.v $(HANDOFF)/molfetta_tdi_pg.v &: $(VIEW_INPUTS)
	@mkdir -p $(BUILD_DIR)/logs
	VIEW_WRITE="lef netlist" $(VIEW_RUN) 2>&1 | tee $(BUILD_DIR)/logs/views_abstract.log

# One session per corner, with only that corner's Liberty loaded. The model
# as written leaves out the derates; the margin session folds them in, and
# the model counts as made once it bounds flat timing.
$(HANDOFF)/molfetta_tdi_%.spef $(MODEL_DIR)/molfetta_tdi_%.lib: $(VIEW_INPUTS)
	@mkdir -p $(BUILD_DIR)/logs
	VIEW_CORNER=$* VIEW_WRITE="spef lib" $(VIEW_RUN) 2>&1 | tee $(BUILD_DIR)/logs/views_$*.log
	@if grep -E '^\[WARNING STA-[0-9]+\].* not found' $(BUILD_DIR)/logs/views_$*.log; then \
	    echo "views: the constraints name objects that do not exist"; rm -f $(MODEL_DIR)/molfetta_tdi_$*.lib; exit 1; fi

$(HANDOFF)/molfetta_tdi_%.lib $(HANDOFF)/molfetta_tdi_%_early.lib: $(MODEL_DIR)/molfetta_tdi_%.lib $(HANDOFF)/molfetta_tdi_%.spef $(HANDOFF)/molfetta_tdi.v
	VIEW_CORNER=$* VIEW_WRITE=margin $(VIEW_MARGIN) 2>&1 | tee $(BUILD_DIR)/logs/views_$*_margin.log
	MODEL_CORNER=$* $(MODEL_CHECK) 2>&1 | tee $(BUILD_DIR)/logs/views_$*_check.log \
	    || { rm -f $(HANDOFF)/molfetta_tdi_$*.lib $(HANDOFF)/molfetta_tdi_$*_early.lib; exit 1; }

$(HANDOFF)/molfetta_tdi_%.sdc: $(VIEW_INPUTS) $(HANDOFF)/molfetta_tdi_slow.spef $(HANDOFF)/molfetta_tdi_fast.spef
	VIEW_MODE=$* VIEW_WRITE=sdc $(VIEW_RUN) 2>&1 | tee $(BUILD_DIR)/logs/views_sdc_$*.log
	@if grep -E '^\[WARNING STA-[0-9]+\].* not found' $(BUILD_DIR)/logs/views_sdc_$*.log; then \
	    echo "views: the constraints name objects that do not exist"; rm -f $@; exit 1; fi

$(HANDOFF)/molfetta_tdi.gds: $(BUILD_DIR)/9_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# =============================================================================
# Sign-off
# =============================================================================

NETLIST    ?= $(BUILD_DIR)/9_final.v
FINAL_SPEF ?= $(BUILD_DIR)/handoff/molfetta_tdi_slow.spef

.PHONY: test-calibration signoff signoff-run own-checks scan-shift reset-xprop check-clock check-hold check-schedule

# Run with make -k, so that every check runs whatever fails before it
signoff: signoff-run views-handoff own-checks
signoff: check-timing-model

signoff-run: $(BUILD_DIR)/9_final.gds
	signoff run $(SIGNOFF_CONFIG)

own-checks: check scan-shift reset-xprop check-clock check-hold check-schedule

scan-shift: $(BUILD_DIR)/9_final.odb
	python3 scripts/scan_shift.py $(NETLIST)

reset-xprop:
	python3 scripts/reset_xprop.py

check-clock: $(BUILD_DIR)/9_final.odb $(FINAL_SPEF)
	CHECK_ODB=$< CHECK_SPEF=$(FINAL_SPEF) openroad -no_init -exit scripts/check_clock_tree.tcl

check-hold: $(BUILD_DIR)/9_final.odb
	CHECK_ODB=$< openroad -no_init -exit scripts/check_hold_area.tcl

# Slack of the skew groups' paths, with and without their offsets
check-schedule: $(BUILD_DIR)/9_final.odb $(FINAL_SPEF)
	CHECK_ODB=$< CHECK_SPEF=$(FINAL_SPEF) THREADS=$(THREADS) openroad -no_init -exit -threads $(THREADS) scripts/schedule_paths.tcl

check-timing-model: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/molfetta_tdi_$(corner).lib $(HANDOFF)/molfetta_tdi_$(corner)_early.lib)
	@mkdir -p $(BUILD_DIR)/logs
	status=0; for corner in $(VIEW_CORNERS); do \
	    MODEL_CORNER=$$corner $(MODEL_CHECK) 2>&1 | tee $(BUILD_DIR)/logs/check_timing_model_$$corner.log || status=1; \
	done; exit $$status

clean:
	rm -rf $(BUILD_DIR)

# =============================================================================
# Tests
# =============================================================================

SIGNOFF_CONFIG = signoff/molfetta_tdi.toml
CI_DIR         = build/ci

.PHONY: test test-function test-model test-early

# The landing checks: function, model, flow to global placement, early sign-off
test: test-function test-model test-calibration ci test-early

# The tap calibration on two small dumps, and its failure on an unread line
test-calibration:
	@mkdir -p $(BUILD_DIR)
	python3 scripts/tap_calibration.py tests/cases/tap_estimate.txt tests/cases/tap_extracted.txt "test case" > $(BUILD_DIR)/tap_calibration_test.tcl
	grep -Eq '^ +loop +\+0\.100$$' $(BUILD_DIR)/tap_calibration_test.tcl
	grep -Eq '^ +macro_clock_p0e +-0\.250$$' $(BUILD_DIR)/tap_calibration_test.tcl
	if python3 scripts/tap_calibration.py tests/cases/tap_unread.txt tests/cases/tap_extracted.txt "test case" > /dev/null; then \
	    echo "test-calibration: an unread dump line passed"; exit 1; fi

test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

test-model:
	python3 -m pytest -q -p no:cacheprovider model

test-early: $(BUILD_DIR)/5_1_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(CI_DIR)/early
