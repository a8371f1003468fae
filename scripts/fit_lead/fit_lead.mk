# FIT_LEAD RANGE
# The reference model's integer fit against the least-squares start of the same record, for each
# FIT_LEAD from 0 to 20 and eight templates, in two bands of pulse height, on records as the hit
# ports deliver them (a channel's first crossing in each acq_clk cycle). Prints the pulses of 1,200
# that land more than one code apart. The generator of the figures in the specification's
# "Fit lane" (run 032); a study, outside CI.
FIT_LEAD_BUILD := $(CHECKS_BUILD)/fit_lead

.PHONY: fit-lead-range

$(FIT_LEAD_BUILD)/obj/fit_lead_range: model/ferrite_model.sv scripts/fit_lead/fit_lead_range.sv
	@mkdir -p $(FIT_LEAD_BUILD)
	$(SIM_BUILD_RUN) --binary -Wno-fatal -Wno-lint -Wno-style --top-module fit_lead_range -Imodel $^ \
		--Mdir $(FIT_LEAD_BUILD)/obj -j $(CHECK_THREADS) -o fit_lead_range > $(FIT_LEAD_BUILD)/build.log 2>&1 \
		|| { tail -20 $(FIT_LEAD_BUILD)/build.log; exit 1; }

fit-lead-range: $(FIT_LEAD_BUILD)/obj/fit_lead_range
	$< > $(FIT_LEAD_BUILD)/range.log
	@awk '/^range:/ { key = sprintf("rise %s decay %s heights %s", $$3, $$6, $$9); if (!(key in row)) order[++rows] = key; row[key] = row[key] sprintf("%5d", $$12) } \
		END { printf "%-40s", "lead"; for (lead = 0; lead <= 20; lead++) printf "%5d", lead; print ""; \
		for (i = 1; i <= rows; i++) printf "%-40s%s\n", order[i], row[order[i]]; \
		if (rows != 16) { print "fit-lead-range: " rows " rows, 16 expected"; exit 1 } }' $(FIT_LEAD_BUILD)/range.log
