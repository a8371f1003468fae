# SCAN FLUSH AND FOUR-STATE RESET CHECK
CHECKS_BUILD ?= $(GRADE_ROOT)/checks
CHECK_THREADS ?= 4
NETLIST ?= $(BUILD)/7_place_repair.v
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

CELL_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS := $(CELL_VERILOG)/primitives.v $(CELL_VERILOG)/sky130_fd_sc_hd.v
CELL_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_MODELS := $(foreach name,$(SRAM_NAMES),$(SRAM_KIT)/verilog/$(name).v)
SRAM_LIBERTY := $(foreach name,$(SRAM_NAMES),$(SRAM_KIT)/lib/$(name)_TT_1p8V_25C.lib)

SCAN_DIR := $(CHECKS_BUILD)/scan/$(notdir $(basename $(NETLIST)))
SCAN_FAIL_DIR := $(CHECKS_BUILD)/scan_fails/$(notdir $(basename $(NETLIST)))
SCAN_SOURCES := scripts/scan_flush/scan_flush_tb.sv scripts/scan_flush/sram_stand_ins.sv
SCAN_TRACE := python3 -B scripts/scan_flush/trace_chains.py $(addprefix --liberty ,$(CELL_LIBERTY) $(SRAM_LIBERTY))
SCAN_RUN_ARGS := +verilator+rand+reset+2 +verilator+seed+1

.PHONY: scan-flush scan-flush-fails xcheck xcheck-fails

# CHAINS
# Traced from scan_in to scan_out through the netlist, so the order comes from the stitch itself
$(SCAN_DIR)/chains.svh: $(NETLIST) scripts/scan_flush/trace_chains.py scripts/scan_flush/netlist.py
	@mkdir -p $(@D)
	@rm -f $@
	$(SCAN_TRACE) $(NETLIST) --mark u_apb.domain_reset --out $(@D) > $(@D)/trace.log \
		|| { cat $(@D)/trace.log; exit 1; }

# SHIFT SIMULATION
# Optimization is off because it takes the compiler minutes on the flat netlist and saves seconds
# of simulation
define scan_build
$(3)/obj/scan_flush_tb: $(1) $(2)/chains.svh $(SCAN_SOURCES)
	@mkdir -p $(3)
	$(SIM_BUILD_RUN) --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
		-Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
		--top-module scan_flush_tb -I$(2) $(addprefix -v ,$(CELL_MODELS)) \
		scripts/scan_flush/sram_stand_ins.sv $(1) scripts/scan_flush/scan_flush_tb.sv \
		--Mdir $(3)/obj -j $(CHECK_THREADS) --build-jobs $(CHECK_THREADS) \
		-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -o scan_flush_tb \
		> $(3)/build.log 2>&1 || { tail -20 $(3)/build.log; exit 1; }
endef

$(eval $(call scan_build,$(NETLIST),$(SCAN_DIR),$(SCAN_DIR)))
$(eval $(call scan_build,$(SCAN_FAIL_DIR)/netlist.v,$(SCAN_DIR),$(SCAN_FAIL_DIR)))

scan-flush: $(SCAN_DIR)/obj/scan_flush_tb
	@cat $(SCAN_DIR)/trace.log
	$(SCAN_DIR)/obj/scan_flush_tb $(SCAN_RUN_ARGS) > $(SCAN_DIR)/run.log 2>&1; status=$$?; \
		grep -E '^(chain |SCAN FLUSH)' $(SCAN_DIR)/run.log; \
		[ $$status -eq 0 ] && grep -q '^SCAN FLUSH PASS' $(SCAN_DIR)/run.log

# BROKEN CHAIN
# Two flip-flops of chain 0 trade scan inputs in a copy of the netlist. The copy is simulated
# against the chains of the original and must fail, and its own trace must fail too.
$(SCAN_FAIL_DIR)/netlist.v: $(NETLIST) $(SCAN_DIR)/chains.svh scripts/scan_flush/break_chain.py
	@mkdir -p $(@D)
	python3 scripts/scan_flush/break_chain.py $(NETLIST) $(SCAN_DIR)/chains.json $@

scan-flush-fails: $(SCAN_FAIL_DIR)/obj/scan_flush_tb
	! $(SCAN_TRACE) $(SCAN_FAIL_DIR)/netlist.v --out $(SCAN_FAIL_DIR)/trace > $(SCAN_FAIL_DIR)/trace.log
	@grep -E 'chain 0:|not in any chain' $(SCAN_FAIL_DIR)/trace.log
	! $(SCAN_FAIL_DIR)/obj/scan_flush_tb $(SCAN_RUN_ARGS) > $(SCAN_FAIL_DIR)/run.log 2>&1
	@grep -E '^chain 0: [0-9]+ flip-flops|^SCAN FLUSH FAIL' $(SCAN_FAIL_DIR)/run.log

# FOUR-STATE RESET CHECK
# The RTL from an unknown state: chip reset, then each domain reset alone
XCHECK_FILES = $(RTL_FILES) scripts/xcheck/xcheck_tb.sv
XCHECK_ENV = XCHECK_LIBS="$(CELL_MODELS) $(SRAM_MODELS)" XCHECK_DEFINES="FUNCTIONAL UNIT_DELAY=" THREADS=$(CHECK_THREADS)

xcheck: $(RTL_FILES) scripts/xcheck/xcheck_tb.sv
	$(XCHECK_ENV) $(XCHECK_RUN) $(CHECKS_BUILD)/xcheck xcheck_tb $(XCHECK_FILES)

# The interrupt status of the core domain loses its reset in a copy of its file, which must fail
# the check on status[5:4]
XCHECK_DEFECT := $(CHECKS_BUILD)/xcheck_defect/table_access.sv

xcheck-fails: $(RTL_FILES) scripts/xcheck/xcheck_tb.sv scripts/xcheck/drop_reset.py
	python3 scripts/xcheck/drop_reset.py rtl/table_access.sv irq_status $(XCHECK_DEFECT)
	! $(XCHECK_ENV) $(XCHECK_RUN) $(CHECKS_BUILD)/xcheck_fails xcheck_tb \
		$(patsubst rtl/table_access.sv,$(XCHECK_DEFECT),$(XCHECK_FILES)) > $(CHECKS_BUILD)/xcheck_fails.log
	@grep -E '^xcheck: status|^XCHECK FAIL' $(CHECKS_BUILD)/xcheck_fails.log

# BENCH WITH THE RTL ASSERTIONS
# The sign-off builds the bench without assertions, so the SRAM clock and read-data assertions of
# the RTL are checked here, on every test of the bench at seed 1. A test whose miss stands in
# tb/pending under bench-TEST must still fail no RTL assertion, and is reported as that listed
# miss. The bench's own verdict is an error in ferrite_tb.sv, which is not an RTL assertion and
# ends the run there.
ASSERT_DIR := $(CHECKS_BUILD)/assert
ASSERT_FAIL_DIR := $(CHECKS_BUILD)/assert_fails
ASSERT_TESTS := workload stop_restart domain_reset chip_reset overflow tables time_sync link fit_accuracy crossing channel_mask \
	stop_irq
BENCH_FILES := model/ferrite_model.sv tb/ferrite_tb_pkg.sv tb/ferrite_tb.sv

.PHONY: assert-bench assert-bench-fails

# The kit's SRAM models print every access unless VERBOSE is 0
$(CHECKS_BUILD)/sram_models.v: $(SRAM_MODELS)
	@mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $(SRAM_MODELS) > $@

define assert_build
$(2)/obj/ferrite_tb: $(3) $(BENCH_FILES) $(CHECKS_BUILD)/sram_models.v
	@mkdir -p $(2)
	$(SIM_BUILD_RUN) --binary --timing --assert --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
		-Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
		--top-module ferrite_tb -Imodel -Itb $(addprefix -v ,$(CELL_MODELS)) $(CHECKS_BUILD)/sram_models.v \
		$(1) $(BENCH_FILES) --Mdir $(2)/obj -j $(CHECK_THREADS) --build-jobs $(CHECK_THREADS) \
		-o ferrite_tb > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

$(eval $(call assert_build,$(RTL_FILES),$(ASSERT_DIR),$(RTL_FILES)))

assert-bench: $(ASSERT_DIR)/obj/ferrite_tb
	@status=0; for test in $(ASSERT_TESTS); do \
		$(ASSERT_DIR)/obj/ferrite_tb +test=$$test +seed=1 > $(ASSERT_DIR)/$$test.log 2>&1; result=$$?; \
		if grep 'Assertion failed' $(ASSERT_DIR)/$$test.log | grep -qv 'ferrite_tb\.sv:'; then \
			status=1; echo "assert: $$test FAIL"; grep -m3 'Assertion failed' $(ASSERT_DIR)/$$test.log; \
		elif [ $$result -eq 0 ] && grep -q '^BENCH PASS' $(ASSERT_DIR)/$$test.log; then echo "assert: $$test pass"; \
		elif grep -q "^bench-$$test " tb/pending && grep -q "ferrite_tb.finish_run: run $$test: [0-9]* misses" $(ASSERT_DIR)/$$test.log; then \
			echo "assert: $$test no assertion failed; the bench fails it, listed in tb/pending as bench-$$test"; \
			grep -m2 '^BENCH MISS' $(ASSERT_DIR)/$$test.log; \
		else status=1; echo "assert: $$test FAIL"; tail -3 $(ASSERT_DIR)/$$test.log; fi; \
	done; exit $$status

# Each SRAM gate held open, so the macros see every clock edge as in release 1.0: the function is
# unchanged and only the SRAM clock assertion can see it
ASSERT_DEFECT := $(ASSERT_FAIL_DIR)/rtl
ASSERT_DEFECT_FILES := $(addprefix $(ASSERT_DEFECT)/,$(notdir $(RTL_FILES)))

$(ASSERT_DEFECT)/copied: $(RTL_FILES)
	@mkdir -p $(ASSERT_DEFECT)
	cp $(RTL_FILES) $(ASSERT_DEFECT)/
	sed -i 's/\.en *(~csb)/.en (1'"'"'b1)/' $(ASSERT_DEFECT)/sram_512x32.sv $(ASSERT_DEFECT)/sram_256x32.sv
	@grep -q "en (1'b1)" $(ASSERT_DEFECT)/sram_512x32.sv
	@grep -q "en (1'b1)" $(ASSERT_DEFECT)/sram_256x32.sv
	touch $@

$(eval $(call assert_build,$(ASSERT_DEFECT_FILES),$(ASSERT_FAIL_DIR),$(ASSERT_DEFECT)/copied))

assert-bench-fails: $(ASSERT_FAIL_DIR)/obj/ferrite_tb
	$(ASSERT_FAIL_DIR)/obj/ferrite_tb +test=workload +seed=1 > $(ASSERT_FAIL_DIR)/workload.log 2>&1; \
		grep 'Assertion failed' $(ASSERT_FAIL_DIR)/workload.log | grep -v 'ferrite_tb\.sv:' | grep -m1 .
