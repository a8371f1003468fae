# MUTANT 108
# The invariant buf_primed -> buf_full of the fit lane, proved by k-induction on the lane as
# written and on a copy with the mutant's edit. It makes the OR that sets buf_primed equal to
# buf_full in every state reached from reset, so the mutant changes nothing.
MUTANT_PROOF_BUILD := $(CHECKS_BUILD)/mutant_proof
MUTANT_PROOF_RUN := scripts/mutant_proof/prove.sh
MUTANT_PROOF_SOURCES := $(MUTANT_PROOF_RUN) scripts/mutant_proof/buffer_flag.sby scripts/mutant_proof/buffer_flag.sv \
	scripts/mutant_proof/gate_stand_in.sv

.PHONY: mutant-108-proof mutant-108-proof-fails

# The OR input that holds buf_primed stuck at 0, so the flag follows buf_full
$(MUTANT_PROOF_BUILD)/lanes/mutant/fit_lane.sv: rtl/fit_lane.sv scripts/mutant_proof.mk
	@mkdir -p $(@D)
	sed -e "s/end else if (buf_full) begin/end else begin/" \
		-e "s/buf_primed <= 1'b1;/buf_primed <= buf_full;/" rtl/fit_lane.sv > $@
	@[ $$(diff rtl/fit_lane.sv $@ | grep -c '^>') -eq 2 ] || { echo "mutant edit not applied"; rm -f $@; exit 1; }

mutant-108-proof: $(MUTANT_PROOF_BUILD)/lanes/mutant/fit_lane.sv $(MUTANT_PROOF_SOURCES)
	@status=0; \
		$(MUTANT_PROOF_RUN) $(MUTANT_PROOF_BUILD)/original rtl/fit_lane.sv pass || status=1; \
		$(MUTANT_PROOF_RUN) $(MUTANT_PROOF_BUILD)/mutant $< pass || status=1; \
		exit $$status

# FAILING CASE
# The flag set in every idle cycle, also with the buffer empty, which the proof must refute
$(MUTANT_PROOF_BUILD)/lanes/fault/fit_lane.sv: rtl/fit_lane.sv scripts/mutant_proof.mk
	@mkdir -p $(@D)
	sed -e "s/end else if (buf_full) begin/end else begin/" rtl/fit_lane.sv > $@
	@[ $$(diff rtl/fit_lane.sv $@ | grep -c '^>') -eq 1 ] || { echo "fault edit not applied"; rm -f $@; exit 1; }

mutant-108-proof-fails: $(MUTANT_PROOF_BUILD)/lanes/fault/fit_lane.sv $(MUTANT_PROOF_SOURCES)
	@$(MUTANT_PROOF_RUN) $(MUTANT_PROOF_BUILD)/fault $< fail
