MODEL_DIR := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CC := gcc -std=gnu11 -O2 -mcx16

# The message model ends every trace, so a stuck state is a deadlock. The
# cycle model has free-running clocks and states its progress as liveness.
MODEL_DEADLOCK_crossing := stuck
MODEL_DEADLOCK_crossing_two := stuck
MODEL_DEADLOCK_crossing_bad := stuck
MODEL_DEADLOCK_builder_cycle := off
MODEL_DEADLOCK_builder_cycle_bad := off
MODEL_DEADLOCK_builder_cycle_runs := off
MODEL_DEADLOCK_builder_cycle_order_bad := off

MODELS := crossing crossing_two builder_cycle builder_cycle_runs
BAD_MODELS := crossing_bad builder_cycle_bad builder_cycle_order_bad

.PHONY: model model-bad
.SECONDARY: $(foreach name,$(MODELS) $(BAD_MODELS),$(MODEL_BUILD)/$(name).c)

# Runs each checker and prints its verdict, first error and state count.
define run_models
	@status=0; \
	for name in $(1); do \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  result=$$?; \
	  [ $$result -eq 0 ] || status=1; \
	  [ $$result -ne 124 ] || echo "$$name: stopped after $(MODEL_TIMEOUT) s"; \
	  echo "$$name:"; \
	  grep -h -A2 'error trace for the error' $(MODEL_BUILD)/$$name.log | tail -n 1; \
	  grep -h 'No error found\|error(s) found\|rules fired in' $(MODEL_BUILD)/$$name.log; \
	done; \
	exit $$status
endef

model: $(addprefix $(MODEL_BUILD)/,$(MODELS))
	$(call run_models,$(MODELS))

# Each of these is wrong on purpose, so this target must fail.
model-bad: $(addprefix $(MODEL_BUILD)/,$(BAD_MODELS))
	$(call run_models,$(BAD_MODELS))

$(MODEL_BUILD)/crossing_two.m: $(MODEL_DIR)/crossing.m
	@mkdir -p $(@D)
	sed 's/NUM_EVENTS: 3;/NUM_EVENTS: 2;/; s/CHECK_LIVENESS: false;/CHECK_LIVENESS: true;/' $< > $@

$(MODEL_BUILD)/crossing_bad.m: $(MODEL_DIR)/crossing.m
	@mkdir -p $(@D)
	sed 's/POINTERS_FOLLOW_DOMAIN_RESET: false;/POINTERS_FOLLOW_DOMAIN_RESET: true;/' $< > $@

$(MODEL_BUILD)/builder_cycle_bad.m: $(MODEL_DIR)/builder_cycle.m
	@mkdir -p $(@D)
	sed 's/COUNT_IN_FLIGHT: true;/COUNT_IN_FLIGHT: false;/' $< > $@

RUN_ORDER_EDIT := s/NUM_EVENTS: 3;/NUM_EVENTS: 4;/; s/DOMAIN_RESETS: true;/DOMAIN_RESETS: false;/

$(MODEL_BUILD)/builder_cycle_runs.m: $(MODEL_DIR)/builder_cycle.m
	@mkdir -p $(@D)
	sed '$(RUN_ORDER_EDIT)' $< > $@

$(MODEL_BUILD)/builder_cycle_order_bad.m: $(MODEL_DIR)/builder_cycle.m
	@mkdir -p $(@D)
	sed '$(RUN_ORDER_EDIT); s/AFTER_LAST_MARKER: true;/AFTER_LAST_MARKER: false;/' $< > $@

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(@D)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --colour off $< -o $@

# Copies written by the rules above
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --colour off $< -o $@

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $< -o $@ -lpthread
