# ECO 2: ACQUISITION STOP INTERRUPT
# The patch goes onto a copy of the 1.3 sources, which synthesis reads with the 1.3 settings. The
# metal fix is drawn by hand from that synthesis in eco/stop_irq.metal, and the ECO stage makes it
# on the finished 1.3 database.
ECO_BUILD := build/eco2
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/stop_irq.patch
ECO_FINAL := $(ECO_BUILD)/12_eco_stop
ECO_SOURCES := $(DESIGN_RTL) model/ferrite_model.sv model/README.rst tb/ferrite_tb.sv tb/ferrite_tb_pkg.sv tb/README.rst \
	design.json
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(DESIGN_RTL))
ECO_BENCH_FILES := $(addprefix $(ECO_SRC)/,model/ferrite_model.sv tb/ferrite_tb_pkg.sv tb/ferrite_tb.sv)

.PHONY: eco2 eco2-synth eco2-start-fails eco2-paths

$(ECO_BUILD)/src.sum: $(ECO_PATCH) $(ECO_SOURCES) FORCE
	$(content_sum)

$(ECO_SRC)/applied: $(ECO_BUILD)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

$(ECO_RTL_FILES) $(ECO_BENCH_FILES) $(ECO_SRC)/design.json: $(ECO_SRC)/applied ;

# The sign-off reads the patched design through a description whose paths lead into the copy
$(ECO_BUILD)/design.json: $(ECO_SRC)/design.json scripts/eco_design.py
	python3 -B scripts/eco_design.py $< $(ECO_SRC) $@

# SYNTHESIS OF THE PATCHED RTL
$(ECO_BUILD)/synth/inputs.sum: $(ECO_RTL_FILES) $(SRAM_LIBS) $(SRAM_LEFS) flow/settings.tcl constraints/func.sdc \
		tools/synth.tcl tools/tools.mk FORCE
	$(content_sum)

# The synthesis run record goes beside the patched netlist
$(ECO_BUILD)/synth/$(TOP).v: BUILD = $(ECO_BUILD)
$(ECO_BUILD)/synth/$(TOP).v: $(ECO_BUILD)/synth/inputs.sum
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/synth
	SYNTH_DIR=$(ECO_BUILD)/synth RTL_FILES="$(ECO_RTL_FILES)" THREADS=$(THREADS) \
		$(SYNTH_RUN) > $(ECO_BUILD)/logs/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/synth.log; exit 1; }
	@tail -3 $(ECO_BUILD)/synth/results.txt

eco2-synth: $(ECO_BUILD)/synth/$(TOP).v

# METAL FIX
# The stage refuses a start layout whose DEF is not release 1.3's (eco/start.sha256)
$(ECO_BUILD)/12_eco_stop.sum: $(BUILD)/11_finish.odb eco/stop_irq.metal eco/start.sha256 flow/12_eco_stop.tcl \
		flow/eco_route.tcl scripts/eco_splice.py $(FLOW_COMMON) flow/corners.tcl constraints/func_eco2.sdc tools/tools.mk \
		$(wildcard tools/hooks/*.tcl) FORCE
	$(content_sum)

$(ECO_FINAL).odb: $(ECO_BUILD)/12_eco_stop.sum
	@mkdir -p $(ECO_BUILD)/logs
	ECO_BUILD=$(ECO_BUILD) $(PNR_RUN) flow/12_eco_stop.tcl > $(ECO_BUILD)/logs/12_eco_stop.log 2>&1 \
		|| { tail -30 $(ECO_BUILD)/logs/12_eco_stop.log; exit 1; }
	@grep -h -E '^(12_eco_stop|eco_splice|route):' $(ECO_BUILD)/logs/12_eco_stop.log || true

$(ECO_FINAL).gds: $(ECO_FINAL).odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(ECO_FINAL).def $@ $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		"$(LAYOUT_LEFS)" "$(CELL_GDS)" > $(ECO_BUILD)/logs/merge_gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/merge_gds.log; exit 1; }
	@tail -1 $(ECO_BUILD)/logs/merge_gds.log

eco2: $(ECO_FINAL).gds

# OWN CHECKS ON THE ECO
# They read the ECO's layout, views, patched sources and extraction
ECO_CHECKS = FINAL=$(ECO_FINAL) VIEWS=$(ECO_BUILD)/views HANDOFF_BUILD=$(ECO_BUILD)/handoff \
	CHECKS_BUILD=$(ECO_BUILD)/checks SIGNOFF_PARASITICS=build/signoff/$(TOP)_eco2/parasitics \
	RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILES="$(ECO_BENCH_FILES)" ASSERT_TESTS="$(ASSERT_TESTS) stop_irq" \
	FLOOR_SOURCE=$(ECO_FINAL) VIEW_SDC_EXTRA=constraints/func_eco2.sdc SPARE_USED=eco/stop_irq.metal \
	SPARE_BUILD=$(ECO_BUILD)/spare

# A start layout one comment line longer than release 1.3's must be refused before any edit
ECO_START_CASE := $(ECO_BUILD)/start_case

eco2-start-fails: $(BUILD)/11_finish.odb
	rm -rf $(ECO_START_CASE)
	mkdir -p $(ECO_START_CASE)/logs
	ln -s $(abspath $(BUILD)/kit) $(ECO_START_CASE)/kit
	ln -s $(abspath $(BUILD)/11_finish.odb) $(ECO_START_CASE)/11_finish.odb
	{ cat $(BUILD)/11_finish.def; echo '# changed'; } > $(ECO_START_CASE)/11_finish.def
	! FLOW_BUILD=$(ECO_START_CASE) ECO_BUILD=$(ECO_START_CASE) $(PNR_RUN) flow/12_eco_stop.tcl \
		> $(ECO_START_CASE)/logs/12_eco_stop.log 2>&1
	@grep -m1 "not release 1.3's" $(ECO_START_CASE)/logs/12_eco_stop.log

# SLACK OF THE NEW PATHS
# Every path into, out of and through the cells of the fix, at ss and ff, on the sign-off's
# extraction of the ECO layout
eco2-paths: $(ECO_FINAL).odb
	@mkdir -p $(ECO_BUILD)/checks
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
		CORNER=$$corner NETLIST=$(ECO_FINAL).v SPEF=build/signoff/$(TOP)_eco2/parasitics/$$corner.spef \
		SDC_FILES="constraints/func.sdc constraints/func_eco2.sdc" PATCH=eco/stop_irq.metal SRAM_LIBS="$(SRAM_LIBS)" \
		sta -no_splash -exit scripts/eco_paths.tcl > $(ECO_BUILD)/checks/eco_paths_$$corner.log 2>&1 \
			|| { tail -5 $(ECO_BUILD)/checks/eco_paths_$$corner.log; exit 1; }; \
		grep '^eco paths:' $(ECO_BUILD)/checks/eco_paths_$$corner.log; \
	done
