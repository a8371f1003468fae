BUILD ?= build/flow
THREADS ?= 8
TOP := ferrite_mvt
export FLOW_BUILD := $(BUILD)

include tools/tools.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(foreach master,$(SRAM_MASTERS),$(BUILD)/kit/$(master)_TT_1p8V_25C.lib)
FLOW_COMMON := flow/settings.tcl flow/open.tcl flow/scan.tcl constraints/func.sdc

.PHONY: all synth floorplan tapcell pdn scan_swap global_place scan_stitch place \
	early check-floorplan check-floorplan-fails equiv picture congestion clean-flow FORCE

all: place

# A stage runs again only when the content of one of its inputs changes
define content_sum
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# RUN-TIME VIEWS
# The SRAM views set 0.04 ns on address and mask pins, which no cell meets at the slow corner
$(BUILD)/kit/%_TT_1p8V_25C.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# SYNTHESIS
$(BUILD)/synth/inputs.sum: $(RTL_FILES) $(SRAM_LIBS) flow/settings.tcl constraints/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(content_sum)

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sum
	@mkdir -p $(BUILD)/logs $(BUILD)/synth
	SYNTH_DIR=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" THREADS=$(THREADS) \
		$(SYNTH_RUN) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@tail -3 $(BUILD)/synth/results.txt

synth: $(BUILD)/synth/$(TOP).v

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with a DEF beside it
define stage_rules
$(BUILD)/$(1).sum: $(2) flow/$(1).tcl $(FLOW_COMMON) tools/tools.mk $(wildcard tools/hooks/*.tcl) FORCE
	$$(content_sum)

$(BUILD)/$(1).odb: $(BUILD)/$(1).sum
	@mkdir -p $(BUILD)/logs
	$$(PNR_RUN) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }
	@grep -h -E '^(floorplan|scan|[0-9]_[a-z_]+):' $(BUILD)/logs/$(1).log || true
endef

$(eval $(call stage_rules,1_floorplan,$(BUILD)/synth/$(TOP).v $(SRAM_LIBS)))
$(eval $(call stage_rules,2_tapcell,$(BUILD)/1_floorplan.odb))
$(eval $(call stage_rules,3_pdn,$(BUILD)/2_tapcell.odb))
$(eval $(call stage_rules,4_scan_swap,$(BUILD)/3_pdn.odb))
$(eval $(call stage_rules,5_global_place,$(BUILD)/4_scan_swap.odb))
$(eval $(call stage_rules,6_scan_stitch,$(BUILD)/5_global_place.odb))
$(eval $(call stage_rules,7_place_repair,$(BUILD)/6_scan_stitch.odb))

floorplan: $(BUILD)/1_floorplan.odb
tapcell: $(BUILD)/2_tapcell.odb
pdn: $(BUILD)/3_pdn.odb
scan_swap: $(BUILD)/4_scan_swap.odb
global_place: $(BUILD)/5_global_place.odb
scan_stitch: $(BUILD)/6_scan_stitch.odb
place: $(BUILD)/7_place_repair.odb

# LATER STAGES
# Clock tree, routing, ECO, finish and views follow the same pattern from 7_place_repair.odb

# CHECKS
early: $(BUILD)/7_place_repair.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/7_place_repair.def

check-floorplan: $(BUILD)/7_place_repair.odb
	FLOOR_DEF=$(BUILD)/7_place_repair.def openroad -exit -no_splash scripts/check_floorplan.tcl

# A macro turned to face the die edge must fail the floorplan check
check-floorplan-fails: $(BUILD)/7_place_repair.odb
	! FLOOR_DEF=$(BUILD)/7_place_repair.def FLOOR_CASE=tests/cases/macro_facing_edge.tcl \
		openroad -exit -no_splash scripts/check_floorplan.tcl

equiv: $(BUILD)/7_place_repair.odb
	BUILD=$(BUILD) TOP=$(TOP) RTL_FILES="$(RTL_FILES)" THREADS=$(THREADS) $(EQ_RUN) $(BUILD)/7_place_repair.v

picture: $(BUILD)/7_place_repair.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/7_place_repair.def PICTURE=$(BUILD)/place.png \
		openroad -exit -no_splash flow/picture.tcl

congestion: $(BUILD)/7_place_repair.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/7_place_repair.def PICTURE=$(BUILD)/congestion.png \
		openroad -exit -no_splash -threads $(THREADS) flow/congestion.tcl > $(BUILD)/logs/congestion.log 2>&1
	@grep -A10 'Final congestion report' $(BUILD)/logs/congestion.log

# BENCH AND MODEL
include model/murphi/model.mk

clean-flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.sum $(BUILD)/synth $(BUILD)/logs
