# CONTINUOUS INTEGRATION
# Function checks on the sources, and beside them the flow through placement with its early
# sign-off, the floorplan and scan targets, the feed points against the grid, the equivalence of the
# placed netlist with the RTL and of the synthesized netlist with the RTL of release 1.1. The two
# share nothing, so they run side by side.
CI_OUT := build/signoff/ci

.PHONY: ci ci-function ci-layout

ci: tool-check
	$(MAKE) --no-print-directory -j2 ci-function ci-layout

ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)

ci-layout: place
	$(MAKE) early check-floorplan check-floorplan-fails power-sources-check power-sources-check-fails equiv \
		equiv-release equiv-release-fails assert-bench assert-bench-fails
