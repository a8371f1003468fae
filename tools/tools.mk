# SYNTHESIS
SYNTH_RUN = gatesyn --run-record $(BUILD)/synth/run.json tools/synth.tcl

# LAYOUT
# The router reads OpenROAD's commands; hooks add its own settings to the stages
PNR_RUN = FLOW_HOOKS=tools/hooks laypnr -exit -no_splash -threads $(THREADS)

# EQUIVALENCE
EQ_RUN = tools/eqcheck.sh

# FOUR-STATE SIMULATION
XCHECK_RUN = tools/xcheck.sh

# TOOL CHECK
.PHONY: tool-check
tool-check:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# EQUIVALENCE WITH A RELEASE
EQ_RELEASE_RUN = tools/eqcheck_release.sh

# Synthesis warnings on constraint lines that it could not run or that time nothing
SYNTH_SDC_WARNING = SDC-[0-9]+
