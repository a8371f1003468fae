# Views describe the block as plain static timing sees it, as the stages do through
# constraints.tcl. The views session runs no other hook, and a database saved under an aim at
# sign-off keeps that aim (5.8 ns off at a port, run 016), so both settings are made here too.
set_signoff_aim -off

# Plain static timing also takes the inputs of a gate one by one, where the router's timer takes
# inputs that carry one signal as switching together (0.118 ns off one o21ai_0 at ss, run 018)
set_joint_inputs 0
