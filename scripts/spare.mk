# SPARE CELLS
# The report and the picture read the finished DEF alone, so that they never start the layout
SPARE_BUILD ?= $(GRADE_ROOT)/spare
# A metal fix (eco/*.metal) whose spares the report holds to the fix and leaves out of the reach
SPARE_USED ?=
SPARE_RUN = SPARE_USED=$(SPARE_USED) $(LAYOUT_CHECK_RUN) -threads $(THREADS) scripts/spare_report.tcl
SPARE_LINES := '^[a-z-]+ +(PASS|FAIL|NOTE) |^spare report:'

.PHONY: spare-report spare-report-fails spare-picture

spare-report: $(FINAL).def scripts/spare_report.tcl $(SPARE_USED)
	@mkdir -p $(SPARE_BUILD)
	SPARE_DEF=$(FINAL).def SPARE_REPORT=$(SPARE_BUILD)/spare_report.txt $(SPARE_RUN) > $(SPARE_BUILD)/spare_report.log 2>&1; \
		status=$$?; grep -E $(SPARE_LINES) $(SPARE_BUILD)/spare_report.log || tail -5 $(SPARE_BUILD)/spare_report.log; exit $$status

# A spare inverter moved into a channel must fail the placement check, and the xnor2 spares taken
# from every group within 400 um of the core centre must fail the distance for that kind
spare-report-fails: $(FINAL).def scripts/spare_report.tcl tests/cases/spare_in_channel.tcl tests/cases/spare_kind_missing.tcl
	@mkdir -p $(SPARE_BUILD)
	! SPARE_DEF=$(FINAL).def SPARE_REPORT=$(SPARE_BUILD)/spare_in_channel.txt SPARE_CASE=tests/cases/spare_in_channel.tcl \
		$(SPARE_RUN) > $(SPARE_BUILD)/spare_in_channel.log 2>&1
	@grep -E '^channels +FAIL' $(SPARE_BUILD)/spare_in_channel.log
	! SPARE_DEF=$(FINAL).def SPARE_REPORT=$(SPARE_BUILD)/spare_kind_missing.txt SPARE_CASE=tests/cases/spare_kind_missing.tcl \
		$(SPARE_RUN) > $(SPARE_BUILD)/spare_kind_missing.log 2>&1
	@grep -E '^distance +FAIL +xnor2 ' $(SPARE_BUILD)/spare_kind_missing.log

spare-picture: $(FINAL).def flow/spare_picture.py
	@mkdir -p $(SPARE_BUILD)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/spare_picture.py $(FINAL).def $(SPARE_BUILD)/layout.png "$(LAYOUT_LEFS)"
