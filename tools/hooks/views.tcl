# The database keeps the aim at sign-off that the flow set. Views describe the block as plain
# static timing sees it, so the aim is taken off before they are written.
set_signoff_aim -off

# Plain static timing also takes the inputs of a gate one by one, where the router's timer takes
# inputs that carry one signal as switching together (0.118 ns off one o21ai_0 at ss, run 018)
set_joint_inputs 0
