# SPEED STUDY
# Worst slack and end points within 0.3 ns by path class, each mode at ss and ff: on a routed layout
# with the sign-off's own extraction, timed as the sign-off times, or on a trial's repaired global
# routes with the router's estimates
STUDY_DIR ?= $(GRADE_ROOT)/study
STUDY_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)
STUDY_CORNERS := ss:ss_100C_1v60 ff:ff_n40C_1v95

.PHONY: speed-study-routed speed-study-global

# $(1) names the reports, $(2) is the timing session and $(3) the wires it reads, in shell terms
# where $$corner is ss or ff and $$name the corner's full name
define speed_study
	@mkdir -p $(STUDY_DIR)
	@status=0; for mode in func shift; do for pair in $(STUDY_CORNERS); do corner=$${pair%%:*}; name=$${pair#*:}; \
		$(3) STUDY_DB=$< STUDY_CORNER=$$corner STUDY_MODE=$$mode STUDY_OUT=$(STUDY_DIR)/$(1)_$${mode}_$$corner \
		$(2) -threads $(THREADS) scripts/speed_study.tcl > $(STUDY_DIR)/$(1)_$${mode}_$$corner.log 2>&1 \
		|| { status=1; tail -3 $(STUDY_DIR)/$(1)_$${mode}_$$corner.log; }; \
		grep -E '^(max|min) ' $(STUDY_DIR)/$(1)_$${mode}_$$corner.txt | sed "s/^/$$mode $$corner /" || status=1; \
	done; done; exit $$status
endef

speed-study-routed: $(STUDY_SIGNOFF)/layout/final.odb scripts/speed_study.tcl
	$(call speed_study,routed,openroad -exit -no_splash,STUDY_SPEF=$(STUDY_SIGNOFF)/parasitics/$$name.spef)

speed-study-global: $(BUILD)/9_global_route.odb scripts/speed_study.tcl
	$(call speed_study,global,$(LAYOUT_CHECK_RUN),)
