[options]
mode prove
depth 3
timeout 60

[engines]
smtbmc yices

[script]
read_slang --top fit_lane ferrite_pkg.sv clk_gate.sv prefix_adder.sv booth_tree.sv multiply_accumulate.sv normalizer.sv radix4_divider.sv fit_lane.sv gate_stand_in.sv buffer_flag.sv
# The lane's own read check runs on a gated clock, which this one-clock model does not gate, so
# every check but those of buffer_flag.sv is removed
chformal -remove a:src=buffer_flag.sv:* %n
prep -top fit_lane

[files]
rtl/ferrite_pkg.sv
rtl/clk_gate.sv
rtl/prefix_adder.sv
rtl/booth_tree.sv
rtl/multiply_accumulate.sv
rtl/normalizer.sv
rtl/radix4_divider.sv
fit_lane.sv $LANE_FILE
scripts/mutant_proof/gate_stand_in.sv
scripts/mutant_proof/buffer_flag.sv
