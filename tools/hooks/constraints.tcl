# Sign-off times the block in plain static timing, on Liberty tables and one extraction per corner
# with no crosstalk. The router's timer is kept to that reading: its aim factors stay off, and the
# inputs of a gate are timed one by one. Under the default aim the routed layout read 2.9 ns below
# sign-off on one endpoint, and the repairs spent 31,000 um2 of cells on it (run 021).
set_signoff_aim -off
set_joint_inputs 0
