# HAND-OFF CHECKS
# Each compares a view with the block it came from, and has a target that must fail on a view
# with one planted fault
HANDOFF_BUILD ?= $(GRADE_ROOT)/handoff
HANDOFF_TOLERANCE_PS := 50
VIEW_MODES := func shift
TIMING_DIR := $(HANDOFF_BUILD)/timing
HANDOFF_SOURCES := signoff/power_sources.toml

.PHONY: view-differences handoff-checks handoff-timing handoff-timing-fails handoff-pins handoff-pins-fails handoff-grid \
	handoff-grid-fails power-sources power-sources-check power-sources-check-fails view-release view-release-fails

handoff-checks: handoff-timing handoff-timing-fails handoff-pins handoff-pins-fails handoff-grid handoff-grid-fails \
	power-sources-check power-sources-check-fails view-release view-release-fails

# PORT TIMING
# The view's Liberty under a top that only wires its ports, against the routed netlist with its
# SPEF, both in OpenSTA with the same drivers, loads and derates
$(TIMING_DIR)/wrapper.v: $(VIEWS)/$(TOP).v scripts/handoff/compare_timing.py
	@mkdir -p $(@D)
	python3 -B scripts/handoff/compare_timing.py wrapper $< $@

define port_timing
$(TIMING_DIR)/block_$(1)_$(2).tsv: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_$(2).spef scripts/handoff/port_timing.tcl constraints/periods.sdc
	@mkdir -p $$(@D)
	PORT_SIDE=block MODE=$(1) CORNER=$(2) NETLIST=$(VIEWS)/$(TOP).v SPEF=$(VIEWS)/$(TOP)_$(2).spef \
		SRAM_LIBS="$(SRAM_LIBS)" OUT=$$@ sta -no_splash -exit scripts/handoff/port_timing.tcl \
		> $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }

$(TIMING_DIR)/view_$(1)_$(2).tsv: $(VIEWS)/$(TOP)_$(1)_$(2).lib $(TIMING_DIR)/wrapper.v scripts/handoff/port_timing.tcl constraints/periods.sdc
	@mkdir -p $$(@D)
	PORT_SIDE=view MODE=$(1) CORNER=$(2) VIEW_LIB=$$< WRAPPER=$(TIMING_DIR)/wrapper.v OUT=$$@ \
		sta -no_splash -exit scripts/handoff/port_timing.tcl > $$(basename $$@).log 2>&1 \
		|| { tail -20 $$(basename $$@).log; exit 1; }
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call port_timing,$(mode),$(corner)))))

TIMING_TABLES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
	$(TIMING_DIR)/block_$(mode)_$(corner).tsv $(TIMING_DIR)/view_$(mode)_$(corner).tsv))

handoff-timing: $(TIMING_TABLES) scripts/handoff/compare_timing.py
	@status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		python3 -B scripts/handoff/compare_timing.py compare $(TIMING_DIR)/block_$${mode}_$${corner}.tsv \
			$(TIMING_DIR)/view_$${mode}_$${corner}.tsv --label "$$mode $$corner" \
			--tolerance-ps $(HANDOFF_TOLERANCE_PS) || status=1; \
	done; done; exit $$status

# Setup of hit0_valid 0.2 ns shorter in a copy of the slow view, which the comparison must find
TIMING_FAULT := $(TIMING_DIR)/fault
$(TIMING_FAULT)/view.tsv: $(VIEWS)/$(TOP)_func_ss_100C_1v60.lib $(TIMING_DIR)/wrapper.v scripts/handoff/break_view.py \
		scripts/handoff/port_timing.tcl
	@mkdir -p $(@D)
	python3 -B scripts/handoff/break_view.py liberty $< $(@D)/view.lib --pin hit0_valid --type setup_rising --add -0.2
	PORT_SIDE=view MODE=func CORNER=ss_100C_1v60 VIEW_LIB=$(@D)/view.lib WRAPPER=$(TIMING_DIR)/wrapper.v OUT=$@ \
		sta -no_splash -exit scripts/handoff/port_timing.tcl > $(@D)/view.log 2>&1 || { tail -20 $(@D)/view.log; exit 1; }

handoff-timing-fails: $(TIMING_DIR)/block_func_ss_100C_1v60.tsv $(TIMING_FAULT)/view.tsv
	! python3 -B scripts/handoff/compare_timing.py compare $< $(TIMING_FAULT)/view.tsv --label "func ss_100C_1v60 fault" \
		--tolerance-ps $(HANDOFF_TOLERANCE_PS) > $(TIMING_FAULT)/compare.log
	@grep -E '^  hit0_valid|^TIMING CHECK' $(TIMING_FAULT)/compare.log

# PINS
# The LEF against the routed DEF and the GDS: every port, its layer, edge, size and label
handoff-pins: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).gds $(FINAL).odb
	python3 -B scripts/handoff/check_pins.py --lef $(VIEWS)/$(TOP).lef --def $(FINAL).def --gds $(VIEWS)/$(TOP).gds

# link_valid moved 5 um along the east edge in a copy of the LEF
handoff-pins-fails: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).gds $(FINAL).odb scripts/handoff/break_view.py
	@mkdir -p $(HANDOFF_BUILD)/pins_fault
	python3 -B scripts/handoff/break_view.py lef-pin $(VIEWS)/$(TOP).lef $(HANDOFF_BUILD)/pins_fault/$(TOP).lef \
		--pin link_valid --dy 5.0
	! python3 -B scripts/handoff/check_pins.py --lef $(HANDOFF_BUILD)/pins_fault/$(TOP).lef --def $(FINAL).def \
		--gds $(VIEWS)/$(TOP).gds > $(HANDOFF_BUILD)/pins_fault/check.log
	@grep -E 'link_valid|^PINS CHECK' $(HANDOFF_BUILD)/pins_fault/check.log

# POWER GRID SEEN FROM THE TOP
# Strap ends on each edge of the LEF, with their layer and pitch, and the sign-off's feed points on them
handoff-grid: $(VIEWS)/$(TOP).lef $(HANDOFF_SOURCES)
	python3 -B scripts/handoff/check_grid.py --lef $(VIEWS)/$(TOP).lef --sources $(HANDOFF_SOURCES)

# The VDD strap end at y = 1315.68 um moved 5.44 um north on met5 in a copy of the LEF
handoff-grid-fails: $(VIEWS)/$(TOP).lef $(HANDOFF_SOURCES) scripts/handoff/break_view.py
	@mkdir -p $(HANDOFF_BUILD)/grid_fault
	python3 -B scripts/handoff/break_view.py lef-supply $(VIEWS)/$(TOP).lef $(HANDOFF_BUILD)/grid_fault/$(TOP).lef \
		--net VDD --layer met5 --y 1315.68 --dy 5.44
	! python3 -B scripts/handoff/check_grid.py --lef $(HANDOFF_BUILD)/grid_fault/$(TOP).lef --sources $(HANDOFF_SOURCES) \
		> $(HANDOFF_BUILD)/grid_fault/check.log
	@grep -E '1315.68|^GRID CHECK' $(HANDOFF_BUILD)/grid_fault/check.log

# RELEASE NAME
# Every view names its release on its first line, and the GDS in its library name
view-release: $(VIEW_FILES)
	@status=0; for view in $(filter-out %.gds,$(VIEW_FILES)); do \
		head -1 $$view | grep -qF "$(RELEASE_NAME)" || { echo "view release: $$view does not name $(RELEASE)"; status=1; }; \
	done; \
	grep -qaF "$(RELEASE_NAME)" $(VIEWS)/$(TOP).gds || { echo "view release: $(VIEWS)/$(TOP).gds does not name $(RELEASE)"; status=1; }; \
	[ $$status -eq 0 ] && echo "view release: $(words $(VIEW_FILES)) views name $(RELEASE_NAME)"; exit $$status

# A LEF without its first line must fail it
view-release-fails: $(VIEW_FILES)
	@mkdir -p $(HANDOFF_BUILD)/release_fault
	tail -n +2 $(VIEWS)/$(TOP).lef > $(HANDOFF_BUILD)/release_fault/$(TOP).lef
	! $(MAKE) --no-print-directory view-release VIEW_FILES="$(HANDOFF_BUILD)/release_fault/$(TOP).lef $(VIEWS)/$(TOP).gds" \
		> $(HANDOFF_BUILD)/release_fault/check.log 2>&1
	@grep -E '^view release: .* does not name' $(HANDOFF_BUILD)/release_fault/check.log

# FEED POINTS
# The sign-off's feed points come from the strap ends of the grid stage. The check fails when the
# committed file no longer matches the grid.
power-sources: $(BUILD)/3_pdn.odb scripts/power_sources.py
	python3 -B scripts/power_sources.py $(BUILD)/3_pdn.def $(HANDOFF_SOURCES)

power-sources-check: $(BUILD)/3_pdn.odb scripts/power_sources.py
	python3 -B scripts/power_sources.py $(BUILD)/3_pdn.def $(HANDOFF_SOURCES) --check

# The first met5 strap moved 5.44 um in a copy of the grid
power-sources-check-fails: $(BUILD)/3_pdn.odb scripts/power_sources.py scripts/handoff/break_view.py
	@mkdir -p $(HANDOFF_BUILD)/sources_fault
	python3 -B scripts/handoff/break_view.py grid $(BUILD)/3_pdn.def $(HANDOFF_BUILD)/sources_fault/3_pdn.def \
		--layer met5 --index 0 --dy 5.44
	! python3 -B scripts/power_sources.py $(HANDOFF_BUILD)/sources_fault/3_pdn.def $(HANDOFF_SOURCES) --check

# VIEWS AGAINST ANOTHER RELEASE
# Each port's setup and hold in the views against those of the views in BASE_TIMING, at every mode
# and corner. Differences are listed, not judged, but a comparison that gives no verdict fails.
BASE_TIMING ?= build/handoff/timing

view-differences: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(TIMING_DIR)/view_$(mode)_$(corner).tsv))
	@status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		python3 -B scripts/handoff/compare_timing.py compare $(BASE_TIMING)/view_$${mode}_$${corner}.tsv \
			$(TIMING_DIR)/view_$${mode}_$${corner}.tsv --label "$$mode $$corner against $(BASE_TIMING)" \
			--tolerance-ps 5 > $(TIMING_DIR)/differences_$${mode}_$${corner}.txt 2>&1; \
		cat $(TIMING_DIR)/differences_$${mode}_$${corner}.txt; \
		grep -q '^TIMING CHECK' $(TIMING_DIR)/differences_$${mode}_$${corner}.txt || status=1; \
	done; done; exit $$status
