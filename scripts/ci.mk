# CONTINUOUS INTEGRATION
# The sign-off's function checks, the bench at the 100 MHz grade's core period with its phase
# probe, and beside them the flow through placement repair with its early sign-off, the floorplan,
# scan and pin order targets, the feed points against the grid, the equivalence of the placed
# netlist with the RTL and the bench with the RTL's assertions
CI_OUT := build/signoff/ci

.PHONY: ci ci-function ci-speed ci-layout

ci: tool-check
	$(MAKE) --no-print-directory -j3 ci-function ci-speed ci-layout

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)

ci-speed:
	signoff run signoff/$(TOP)_speed.toml --only lock,design,bench --out $(CI_OUT)_speed
	$(MAKE) --no-print-directory phase-probe phase-probe-fails

ci-layout: place
	$(MAKE) early check-floorplan check-floorplan-fails check-floorplan-window-fails check-pin-order-fails power-sources-check power-sources-check-fails \
		equiv assert-bench assert-bench-fails synth-sdc-fails
