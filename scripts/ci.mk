# CONTINUOUS INTEGRATION
# Function checks on the sources (coverage from RTL freeze on), then the flow through placement
# with its early sign-off, the floorplan and scan targets, and the equivalence of the placed
# netlist with the RTL.
CI_OUT := build/signoff/ci

.PHONY: ci ci-function ci-layout

ci: tool-check ci-function ci-layout

ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)

ci-layout: place
	$(MAKE) early check-floorplan check-floorplan-fails equiv
