# CONTINUOUS INTEGRATION
# The function checks on the RTL with coverage and mutants, the flow through detailed placement with its
# constraint, floorplan and scan checks, the equivalence proof of the placed
# netlist, and the early sign-off of the placed layout. Each step fails the run.
CI_DIR ?= build/ci

.PHONY: ci ci-function ci-layout ci-early

ci: ci-function ci-layout ci-early

ci-function:
	@mkdir -p $(CI_DIR)
	$(PIN) signoff run signoff/prbx.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/function

ci-layout:
	$(MAKE) place check-constraints check-floorplan check-floorplan-fails equivalence NETLIST_STAGE=6_placed FLOW_DIR=$(CI_DIR)/flow

ci-early: ci-layout
	$(PIN) signoff run signoff/prbx.toml -j 8 --early $(CI_DIR)/flow/6_placed.def --out $(CI_DIR)/early
