# OWN CHECKS
# Kept apart from tools.mk, which every layout stage reads as an input
# The router's session reads the DEF of a finished layout for the floorplan, SRAM slew and spare checks
LAYOUT_CHECK_RUN = laypnr -exit -no_splash
# The simulator builds the assertion bench and the scan flush from Verilator's options
SIM_BUILD_RUN = poppy verilate
