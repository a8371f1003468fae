# SPEED STUDY
# Worst slack and end points within 0.3 ns by path class, each mode at ss and ff: on a routed layout
# with the sign-off's own extraction, timed as the sign-off times, or on a trial's repaired global
# routes with the router's estimates
STUDY_DIR ?= $(GRADE_ROOT)/study
STUDY_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)
STUDY_CORNERS := ss:ss_100C_1v60 ff:ff_n40C_1v95

.PHONY: speed-study-routed speed-study-global

speed-study-routed: $(STUDY_SIGNOFF)/layout/final.odb scripts/speed_study.tcl
	@mkdir -p $(STUDY_DIR)
	@status=0; for mode in func shift; do for pair in $(STUDY_CORNERS); do corner=$${pair%%:*}; \
		STUDY_DB=$< STUDY_SPEF=$(STUDY_SIGNOFF)/parasitics/$${pair#*:}.spef STUDY_CORNER=$$corner STUDY_MODE=$$mode \
		STUDY_OUT=$(STUDY_DIR)/routed_$${mode}_$$corner openroad -exit -no_splash -threads $(THREADS) scripts/speed_study.tcl \
		> $(STUDY_DIR)/routed_$${mode}_$$corner.log 2>&1 || { status=1; tail -3 $(STUDY_DIR)/routed_$${mode}_$$corner.log; }; \
		grep -E '^(max|min) ' $(STUDY_DIR)/routed_$${mode}_$$corner.txt | sed "s/^/$$mode $$corner /" || status=1; \
	done; done; exit $$status

speed-study-global: $(BUILD)/9_global_route.odb scripts/speed_study.tcl
	@mkdir -p $(STUDY_DIR)
	@status=0; for mode in func shift; do for pair in $(STUDY_CORNERS); do corner=$${pair%%:*}; \
		STUDY_DB=$< STUDY_CORNER=$$corner STUDY_MODE=$$mode STUDY_OUT=$(STUDY_DIR)/global_$${mode}_$$corner \
		$(LAYOUT_CHECK_RUN) -threads $(THREADS) scripts/speed_study.tcl > $(STUDY_DIR)/global_$${mode}_$$corner.log 2>&1 \
		|| { status=1; tail -3 $(STUDY_DIR)/global_$${mode}_$$corner.log; }; \
		grep -E '^(max|min) ' $(STUDY_DIR)/global_$${mode}_$$corner.txt | sed "s/^/$$mode $$corner /" || status=1; \
	done; done; exit $$status
