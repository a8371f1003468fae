# CONTINUOUS INTEGRATION
# The sign-off's function checks, and beside them the flow through placement repair with its early
# sign-off, the floorplan, scan and pin order targets, the feed points against the grid, the
# equivalence of the placed netlist with the RTL and the bench with the RTL's assertions
CI_OUT := build/signoff/ci

.PHONY: ci ci-function ci-layout

ci: tool-check
	$(MAKE) --no-print-directory -j2 ci-function ci-layout

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)

ci-layout: place
	$(MAKE) early check-floorplan check-floorplan-fails check-floorplan-window-fails check-pin-order-fails power-sources-check power-sources-check-fails \
		equiv assert-bench assert-bench-fails
