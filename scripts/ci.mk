# CONTINUOUS INTEGRATION
# Function checks on the patched sources of release 1.4, and beside them the flow through placement
# with its early sign-off, the floorplan and scan targets, the feed points against the grid, the
# equivalence of the placed netlist with the RTL and of the patched synthesis with the RTL of
# release 1.3, and then the finished 1.3 layout with ECO 2 made on it. The patched copy is made
# first, so that the two halves share nothing while they run side by side.
CI_OUT := build/signoff/ci

.PHONY: ci ci-function ci-layout

ci: tool-check
	$(MAKE) --no-print-directory $(ECO_BUILD)/design.json
	$(MAKE) --no-print-directory -j2 ci-function ci-layout

ci-function:
	signoff run signoff/$(TOP)_eco2.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)

ci-layout: place
	$(MAKE) early check-floorplan check-floorplan-fails power-sources-check power-sources-check-fails equiv \
		equiv-release equiv-release-fails assert-bench assert-bench-fails
	$(MAKE) eco2 eco2-start-fails
	$(MAKE) assert-bench $(ECO_CHECKS)
