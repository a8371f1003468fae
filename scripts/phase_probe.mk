# PHASE PROBE
# The stop interrupt run with core_clk a little off acq_clk must meet its withdrawn stop requests
# at more than one phase of core_clk. The probe wraps the bench and reads its clocks, its
# acknowledge and its withdrawal flags, so the bench itself stays as it is. Include after
# scripts/checks.mk, whose models, bench files and build folder it shares.
PHASE_PROBE_DIR := $(CHECKS_BUILD)/phase_probe
PHASE_PROBE_BIN := $(PHASE_PROBE_DIR)/obj/phase_probe
# The core period at which design_speed.json runs the stop interrupt run
PHASE_PROBE_PERIOD ?= $(shell python3 -c 'import json, re; runs = json.load(open("design_speed.json"))["bench"]["plusargs"]; \
	print(next(re.search(r"core_period_ns=(\S+)", run).group(1) for run in runs if "test=stop_irq" in run))')

.PHONY: phase-probe phase-probe-fails

$(PHASE_PROBE_BIN): $(RTL_FILES) $(BENCH_FILES) scripts/phase_probe/phase_probe.sv $(CHECKS_BUILD)/sram_models.v
	@mkdir -p $(PHASE_PROBE_DIR)
	$(SIM_BUILD_RUN) --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
		-Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
		--top-module phase_probe -Imodel -Itb $(addprefix -v ,$(CELL_MODELS)) $(CHECKS_BUILD)/sram_models.v \
		$(RTL_FILES) $(BENCH_FILES) scripts/phase_probe/phase_probe.sv --Mdir $(PHASE_PROBE_DIR)/obj \
		-j $(CHECK_THREADS) --build-jobs $(CHECK_THREADS) -o phase_probe \
		> $(PHASE_PROBE_DIR)/build.log 2>&1 || { tail -20 $(PHASE_PROBE_DIR)/build.log; exit 1; }

# $(1) is the core_clk period and $(2) the log. acq_clk runs at 10 ns, as the sign-off runs it.
phase_probe_run = $(PHASE_PROBE_BIN) +test=stop_irq +seed=1 +core_period_ns=$(1) +period_ns=10 > $(2) 2>&1; \
	status=$$?; grep -E '^(phase probe|PHASE PROBE|BENCH)' $(2); \
	[ $$status -eq 0 ] && grep -q '^PHASE PROBE PASS' $(2)

phase-probe: $(PHASE_PROBE_BIN)
	@$(call phase_probe_run,$(PHASE_PROBE_PERIOD),$(PHASE_PROBE_DIR)/drift.log)

# Equal periods hold one phase through the run, which the probe must fail
phase-probe-fails: $(PHASE_PROBE_BIN)
	@! ( $(call phase_probe_run,10.0,$(PHASE_PROBE_DIR)/equal.log) )
	@grep -q '^PHASE PROBE FAIL: one phase' $(PHASE_PROBE_DIR)/equal.log
