# SYNTHESIS
SYNTH_RUN = gatesyn --run-record $(BUILD)/synth/run.json tools/synth.tcl

# LAYOUT
# The router reads OpenROAD's commands; hooks add its own settings to the stages
PNR_RUN = FLOW_HOOKS=tools/hooks laypnr -exit -no_splash -threads $(THREADS)

# EQUIVALENCE
EQ_RUN = tools/eqcheck.sh
