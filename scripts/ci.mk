# CONTINUOUS INTEGRATION
# Function checks on the sources of 1.1 and on the ECO's patched copy, and beside them the flow
# through placement with its early sign-off, the floorplan and scan targets, the feed points
# against the grid and the equivalence of the placed netlist with the RTL, and of the patched
# synthesis with the patched RTL. The three share nothing, so they run side by side.
CI_OUT := build/signoff/ci
CI_ECO_OUT := build/signoff/ci_eco1

.PHONY: ci ci-function ci-eco-function ci-layout

ci: tool-check
	$(MAKE) --no-print-directory -j3 ci-function ci-eco-function ci-layout

ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)

ci-eco-function: $(ECO_BUILD)/design.json
	signoff run signoff/$(TOP)_eco1.toml --only lock,design,bench,coverage,mutants --out $(CI_ECO_OUT)

ci-layout: place
	$(MAKE) early check-floorplan check-floorplan-fails power-sources-check power-sources-check-fails equiv \
		equiv-release equiv-release-fails assert-bench assert-bench-fails equiv-eco-synth equiv-eco equiv-eco-fails
