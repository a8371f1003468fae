# SPEED GRADE
# 2.0 is release 2.0's 80 MHz core, built in build/flow; 2.1 the 100 MHz core, built in build/speed
GRADE ?= 2.0
$(if $(filter-out 2.0 2.1,$(GRADE)),$(error GRADE is 2.0 or 2.1, not $(GRADE)))
export SPEED_GRADE := $(GRADE)
GRADE_BUILD := $(if $(filter 2.0,$(GRADE)),build/flow,build/speed)
# Views and the own checks' folders of the grade
GRADE_ROOT := $(if $(filter 2.0,$(GRADE)),build,build/speed)

BUILD ?= $(GRADE_BUILD)
THREADS ?= 8
TOP := ferrite_mvt
export FLOW_BUILD := $(BUILD)

include tools/tools.mk
include tools/checks.mk

DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES ?= $(DESIGN_RTL)
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

SRAM_LIBS := $(foreach master,$(SRAM_MASTERS),$(BUILD)/kit/$(master)_TT_1p8V_25C.lib)
SRAM_LEFS := $(foreach master,$(SRAM_MASTERS),$(BUILD)/kit/$(master).lef)
FLOW_COMMON := flow/settings.tcl flow/open.tcl flow/scan.tcl constraints/func.sdc constraints/periods.sdc $(BUILD)/grade

.PHONY: all global-route synth-sdc-fails spares pin-positions clock-report-free-fails synth floorplan tapcell pdn scan_swap global_place scan_stitch place cts route eco finish views \
	signoff clock-report clock-report-fails clock-report-gates-fails sram-slew sram-slew-fails layout-picture \
	early check-floorplan check-floorplan-fails check-floorplan-window-fails check-pin-order-fails equiv picture congestion clean-flow FORCE

all: place

# A stage runs again only when the content of one of its inputs changes
define content_sum
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# The speed grade is an input of every stage, as a file whose content is the grade
$(BUILD)/grade: FORCE
	@mkdir -p $(dir $@)
	@echo $(GRADE) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# RUN-TIME VIEWS
# The SRAM views set 0.04 ns on address and mask pins, which no cell meets at the slow corner,
# and a default of 0.5 ns that the repairs do not apply to inputs. The run-time copy puts the
# default on every input pin in place of the 0.04 ns, so that the repairs hold each SRAM input
# to 0.5 ns at every corner.
$(BUILD)/kit/%_TT_1p8V_25C.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed -e '/max_transition *: *0\.04 *;/d' \
		-e 's/^\( *\)direction *: *input *; *$$/&\n\1max_transition : 0.5 ;/' $< > $@

# The SRAM LEFs state no antenna values, so nets into them would pass the router's antenna check
# and still break the rule in the GDS
$(BUILD)/kit/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef
	@mkdir -p $(dir $@)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# SYNTHESIS
$(BUILD)/synth/inputs.sum: $(DESIGN_RTL) $(SRAM_LIBS) $(SRAM_LEFS) flow/settings.tcl constraints/func.sdc constraints/periods.sdc \
		$(BUILD)/grade tools/synth.tcl tools/tools.mk FORCE
	$(content_sum)

# Synthesis only warns on a constraint that it can't run, so any such warning stops the build here
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sum
	@mkdir -p $(BUILD)/logs $(BUILD)/synth
	SYNTH_DIR=$(BUILD)/synth RTL_FILES="$(DESIGN_RTL)" THREADS=$(THREADS) \
		$(SYNTH_RUN) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@! grep -E '$(SYNTH_SDC_WARNING)' $(BUILD)/logs/synth.log || { rm -f $@; exit 1; }
	@tail -3 $(BUILD)/synth/results.txt

synth: $(BUILD)/synth/$(TOP).v

# Constraints with a misspelt period variable must stop synthesis
SDC_FAULT := build/checks/sdc_fault
synth-sdc-fails:
	@mkdir -p $(SDC_FAULT)
	sed 's/-period $$core_period/-period $$core_periods/' constraints/func.sdc > $(SDC_FAULT)/func.sdc
	! $(MAKE) --no-print-directory synth BUILD=$(SDC_FAULT) SYNTH_SDC=$(SDC_FAULT)/func.sdc > $(SDC_FAULT).log 2>&1
	@grep -m 3 -E '$(SYNTH_SDC_WARNING)' $(SDC_FAULT)/logs/synth.log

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

$(eval $(call stage_rules,1_floorplan,$(BUILD)/synth/$(TOP).v $(SRAM_LIBS) $(SRAM_LEFS) flow/pins_1.4.tcl flow/pin_order.tcl))
$(eval $(call stage_rules,2_tapcell,$(BUILD)/1_floorplan.odb))
$(eval $(call stage_rules,3_pdn,$(BUILD)/2_tapcell.odb))
$(eval $(call stage_rules,4_scan_swap,$(BUILD)/3_pdn.odb))
$(eval $(call stage_rules,5_global_place,$(BUILD)/4_scan_swap.odb))
$(eval $(call stage_rules,5_spares,$(BUILD)/5_global_place.odb))
$(eval $(call stage_rules,6_scan_stitch,$(BUILD)/5_spares.odb))
$(eval $(call stage_rules,7_place_repair,$(BUILD)/6_scan_stitch.odb))

# The pin shapes of release 1.4, written from its LEF abstract, which a checkout of 5d5168e builds;
# the floorplan keeps each pin's edge, order, layer and size
RELEASE_LEF ?= ../ferrite-1.4/build/eco2/views/$(TOP).lef

pin-positions:
	python3 scripts/pin_positions.py $(RELEASE_LEF) flow/pins_1.4.tcl "release 1.4 (commit 5d5168e)"

floorplan: $(BUILD)/1_floorplan.odb
tapcell: $(BUILD)/2_tapcell.odb
pdn: $(BUILD)/3_pdn.odb
scan_swap: $(BUILD)/4_scan_swap.odb
global_place: $(BUILD)/5_global_place.odb
spares: $(BUILD)/5_spares.odb
scan_stitch: $(BUILD)/6_scan_stitch.odb
place: $(BUILD)/7_place_repair.odb

# LATER STAGES
# From the clock tree on, timing reads both corners
$(eval $(call stage_rules,8_cts,$(BUILD)/7_place_repair.odb flow/corners.tcl))
$(eval $(call stage_rules,9_route,$(BUILD)/8_cts.odb flow/corners.tcl))
$(eval $(call stage_rules,10_eco,$(BUILD)/9_route.odb flow/corners.tcl constraints/shift.sdc))
$(eval $(call stage_rules,11_finish,$(BUILD)/10_eco.odb flow/corners.tcl))

# GDS from the finished DEF and the cells' own layouts
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds)
LAYOUT_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)

$(BUILD)/11_finish.gds: $(BUILD)/11_finish.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(BUILD)/11_finish.def $@ $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		"$(LAYOUT_LEFS)" "$(CELL_GDS)" > $(BUILD)/logs/merge_gds.log 2>&1 || { tail -20 $(BUILD)/logs/merge_gds.log; exit 1; }
	@tail -1 $(BUILD)/logs/merge_gds.log

# The route stage up to its repaired global routes, saved as 9_global_route, for a trial
$(BUILD)/9_global_route.odb: $(BUILD)/9_route.sum
	@mkdir -p $(BUILD)/logs
	ROUTE_STOP=global $(PNR_RUN) flow/9_route.tcl > $(BUILD)/logs/9_global_route.log 2>&1 \
		|| { tail -30 $(BUILD)/logs/9_global_route.log; exit 1; }
	@grep -h -E '^9_[a-z_]+:' $(BUILD)/logs/9_global_route.log || true

global-route: $(BUILD)/9_global_route.odb

cts: $(BUILD)/8_cts.odb
route: $(BUILD)/9_route.odb
eco: $(BUILD)/10_eco.odb
finish: $(BUILD)/11_finish.gds

# VIEWS
# Each timing view comes from a session with its own corner alone, and from constraints without
# driving cells. VIEWS can point elsewhere to build the views beside the flow's. FINAL names the
# finished database that the views and the own checks read.
FINAL ?= $(BUILD)/11_finish
FINAL_LOGS = $(dir $(FINAL))logs
VIEWS ?= $(GRADE_ROOT)/views
# Every view names its release, since 1.4, 2.0 and 2.1 all hand off a block named ferrite_mvt
RELEASE := $(GRADE)
RELEASE_NAME := $(TOP) release $(RELEASE), $(if $(filter 2.0,$(GRADE)),the compact derivative,the 100 MHz core speed grade of the compact derivative)
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_RUN = VIEWS_DIR=$(VIEWS) VIEW_DB=$(FINAL).odb VIEW_RELEASE="$(RELEASE_NAME)" VIEW_SDC_EXTRA="$(VIEW_SDC_EXTRA)" $(PNR_RUN) flow/views.tcl
VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_pg.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef \
		$(VIEWS)/$(TOP)_func_$(corner).lib $(VIEWS)/$(TOP)_shift_$(corner).lib) \
	$(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc

define view_run
	@mkdir -p $(VIEWS)/logs
	$(2) $(VIEW_RUN) > $(VIEWS)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS)/logs/$(1).log; exit 1; }
endef

# VIEW_SDC_EXTRA adds a mode's further constraints, named constraints/MODE_*.sdc, as an ECO has them
VIEW_SDC_EXTRA ?=

$(VIEWS)/%_view.sdc: constraints/%.sdc constraints/periods.sdc $(VIEW_SDC_EXTRA)
	@mkdir -p $(VIEWS)
	cat $< $(filter constraints/$*_%.sdc,$(VIEW_SDC_EXTRA)) | grep -v '^set_driving_cell' > $@

$(VIEWS)/$(TOP)_%.spef $(VIEWS)/$(TOP)_func_%.lib: $(FINAL).odb $(VIEWS)/func_view.sdc flow/views.tcl
	$(call view_run,func_$*,VIEW=func VIEW_CORNER=$*)

$(VIEWS)/$(TOP)_shift_%.lib: $(VIEWS)/$(TOP)_%.spef $(VIEWS)/shift_view.sdc
	$(call view_run,shift_$*,VIEW=shift VIEW_CORNER=$*)

$(VIEWS)/$(TOP)_%.sdc: $(VIEWS)/$(TOP)_ss_100C_1v60.spef constraints/%.sdc constraints/periods.sdc
	$(call view_run,sdc_$*,VIEW=sdc VIEW_MODE=$*)

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_pg.v &: $(FINAL).odb flow/views.tcl
	$(call view_run,abstract,VIEW=abstract)

$(VIEWS)/$(TOP).gds: $(FINAL).gds flow/view_gds.py
	@mkdir -p $(VIEWS)
	$(PYTHON_EXE) flow/view_gds.py $< $@ "$(RELEASE_NAME)"

views: $(VIEW_FILES)

include scripts/handoff/handoff.mk

# SIGN-OFF
# From a clean checkout this builds release 2.0 to its GDS and views, signs it off and runs every
# own check on it; GRADE=2.1 does the same for the 100 MHz grade. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
SIGNOFF_NAME := $(TOP)_$(if $(filter 2.0,$(GRADE)),compact,speed)
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_ARGS ?=
OWN_CHECKS := clock-report clock-report-fails clock-report-gates-fails clock-report-free-fails sram-slew sram-slew-fails \
	check-floorplan check-floorplan-fails check-floorplan-window-fails check-pin-order-fails xcheck assert-bench assert-bench-fails handoff-checks \
	spare-report spare-report-fails mutant-108-proof mutant-108-proof-fails

signoff: $(BUILD)/11_finish.gds views
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) $(SIGNOFF_ARGS) > $(BUILD)/logs/signoff.log 2>&1; status=$$?; \
		tail -60 $(BUILD)/logs/signoff.log; \
		$(MAKE) --no-print-directory --keep-going $(OWN_CHECKS) FLOOR_SOURCE=$(FINAL) || status=1; \
		$(MAKE) --no-print-directory scan-flush NETLIST=$(FINAL).v || status=1; \
		exit $$status

# Spare flip-flops hang on free-running leaves, never on a bank gate
CLOCK_FREE_SINKS ?= spare_*_dfr_* spare_*_dfx_*

clock-report: $(FINAL).odb
	CLOCK_DEF=$(FINAL).def CLOCK_FREE_SINKS="$(CLOCK_FREE_SINKS)" openroad -exit -no_splash -threads $(THREADS) scripts/clock_report.tcl \
		> $(FINAL_LOGS)/clock_report.log 2>&1; status=$$?; grep '^clock:' $(FINAL_LOGS)/clock_report.log; exit $$status

# A skew bound of 10 ps on core_clk must fail the clock check
clock-report-fails: $(FINAL).odb
	! CLOCK_DEF=$(FINAL).def CLOCK_CASE=tests/cases/clock_tight_skew.tcl \
		openroad -exit -no_splash -threads $(THREADS) scripts/clock_report.tcl > $(FINAL_LOGS)/clock_report_fails.log 2>&1
	@grep '^clock: core_clk' $(FINAL_LOGS)/clock_report_fails.log

# Bank gates of at most 4 sinks, and gated core leaves within 10 ps of the free ones, must fail it
clock-report-gates-fails: $(FINAL).odb
	! CLOCK_DEF=$(FINAL).def CLOCK_CASE=tests/cases/clock_small_leaves.tcl \
		openroad -exit -no_splash -threads $(THREADS) scripts/clock_report.tcl > $(FINAL_LOGS)/clock_report_gates_fails.log 2>&1
	@grep -E '^clock: [0-9]+ bank gates|^clock: core_clk +gated' $(FINAL_LOGS)/clock_report_gates_fails.log

# Record FIFO entries named as free-leaf registers must fail the check, since they hang on bank gates
clock-report-free-fails: $(FINAL).odb
	! CLOCK_DEF=$(FINAL).def CLOCK_FREE_SINKS="$(CLOCK_FREE_SINKS)" CLOCK_CASE=tests/cases/clock_free_gated.tcl \
		openroad -exit -no_splash -threads $(THREADS) scripts/clock_report.tcl > $(FINAL_LOGS)/clock_report_free_fails.log 2>&1
	@grep -E '^clock: [0-9]+ registers named' $(FINAL_LOGS)/clock_report_free_fails.log

layout-picture: $(BUILD)/10_eco.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/10_eco.def PICTURE=$(BUILD)/layout.png \
		openroad -exit -no_splash flow/layout_picture.tcl > $(BUILD)/logs/layout_picture.log 2>&1

# SRAM INPUT SLEW
# Worst slew at every SRAM input, in both modes at each corner, on the extraction of the last
# sign-off run
SIGNOFF_PARASITICS ?= build/signoff/$(SIGNOFF_NAME)/parasitics
SRAM_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

sram-slew: $(FINAL).odb
	@status=0; for corner in $(SRAM_CORNERS); do for mode in func shift; do \
		SRAM_DEF=$(FINAL).def SRAM_SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef SRAM_CORNER=$$corner \
		SRAM_MODE=$$mode $(LAYOUT_CHECK_RUN) -threads $(THREADS) scripts/sram_slew.tcl \
		> $(FINAL_LOGS)/sram_slew_$${mode}_$$corner.log 2>&1 || status=1; \
		grep '^sram:' $(FINAL_LOGS)/sram_slew_$${mode}_$$corner.log || { echo "sram: $$mode $$corner gave no figure"; status=1; }; \
	done; done; exit $$status

# A limit of 0.05 ns must fail the SRAM slew check
sram-slew-fails: $(FINAL).odb
	! SRAM_DEF=$(FINAL).def SRAM_SPEF=$(SIGNOFF_PARASITICS)/ss_100C_1v60.spef SRAM_CORNER=ss_100C_1v60 \
		SRAM_MODE=func SRAM_CASE=tests/cases/sram_tight_slew.tcl $(LAYOUT_CHECK_RUN) -threads $(THREADS) \
		scripts/sram_slew.tcl > $(FINAL_LOGS)/sram_slew_fails.log 2>&1
	@grep '^sram:' $(FINAL_LOGS)/sram_slew_fails.log

# CHECKS
early: $(BUILD)/7_place_repair.odb
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --early $(BUILD)/7_place_repair.def

FLOOR_SOURCE ?= $(BUILD)/7_place_repair

check-floorplan: $(FLOOR_SOURCE).odb
	FLOOR_DEF=$(FLOOR_SOURCE).def $(LAYOUT_CHECK_RUN) scripts/check_floorplan.tcl

# A macro turned to face the die edge must fail the floorplan check
check-floorplan-fails: $(BUILD)/7_place_repair.odb
	! FLOOR_DEF=$(BUILD)/7_place_repair.def FLOOR_CASE=tests/cases/macro_facing_edge.tcl \
		$(LAYOUT_CHECK_RUN) scripts/check_floorplan.tcl

# A layout without its plain data flip-flops must fall below the utilization window
check-floorplan-window-fails: $(FLOOR_SOURCE).odb
	! FLOOR_DEF=$(FLOOR_SOURCE).def FLOOR_CASE=tests/cases/flops_missing.tcl \
		$(LAYOUT_CHECK_RUN) scripts/check_floorplan.tcl > $(dir $(FLOOR_SOURCE))logs/window_fails.log 2>&1
	@grep -E '^utilization +FAIL' $(dir $(FLOOR_SOURCE))logs/window_fails.log

# Two neighbouring hit pins traded on the north edge must fail the pin order check
check-pin-order-fails: $(FLOOR_SOURCE).odb
	! FLOOR_DEF=$(FLOOR_SOURCE).def FLOOR_CASE=tests/cases/pin_swap.tcl \
		$(LAYOUT_CHECK_RUN) scripts/check_floorplan.tcl > $(dir $(FLOOR_SOURCE))logs/pin_order_fails.log 2>&1
	@grep -E '^pin-order +FAIL' $(dir $(FLOOR_SOURCE))logs/pin_order_fails.log

equiv: $(BUILD)/7_place_repair.odb
	BUILD=$(BUILD) TOP=$(TOP) RTL_FILES="$(DESIGN_RTL)" THREADS=$(THREADS) $(EQ_RUN) $(BUILD)/7_place_repair.v

picture: $(BUILD)/7_place_repair.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/7_place_repair.def PICTURE=$(BUILD)/place.png \
		openroad -exit -no_splash flow/picture.tcl

congestion: $(BUILD)/7_place_repair.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/7_place_repair.def PICTURE=$(BUILD)/congestion.png \
		openroad -exit -no_splash -threads $(THREADS) flow/congestion.tcl > $(BUILD)/logs/congestion.log 2>&1
	@grep -A10 'Final congestion report' $(BUILD)/logs/congestion.log

# BENCH AND MODEL
include model/murphi/model.mk
include scripts/ci.mk
include scripts/checks.mk
include scripts/phase_probe.mk
include scripts/spare.mk
include scripts/mutant_proof.mk
include scripts/speed_study.mk

clean-flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.sum $(BUILD)/synth $(BUILD)/logs
include scripts/fit_lead/fit_lead.mk
