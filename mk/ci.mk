# CONTINUOUS INTEGRATION
# The function checks on the RTL with coverage and mutants, the crossing unit
# test, the flow through detailed placement with its
# constraint, floorplan and scan checks, the equivalence proof of the placed
# netlist, and the early sign-off of the placed layout. Each step fails the run.
# prbx96 gets its design and bench checks and the same flow, proof and early
# sign-off; its coverage and mutants run outside CI (make prbx96-function).
CI_DIR ?= build/ci
CI_ROOT = $(abspath $(CI_DIR))

.PHONY: ci ci-function ci-units ci-layout ci-early ci-prbx96 ci-prbx96-function ci-prbx96-layout ci-prbx96-early

ci: ci-function ci-units ci-layout ci-early ci-prbx96

ci-function:
	@mkdir -p $(CI_DIR)
	$(PIN) signoff run signoff/prbx.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/function

ci-units:
	$(MAKE) crossing-unit CHECKS_DIR=$(CI_DIR)/checks

ci-layout:
	$(MAKE) place check-constraints check-floorplan check-floorplan-fails equivalence NETLIST_STAGE=6_placed FLOW_DIR=$(CI_DIR)/flow

ci-early: ci-layout
	$(PIN) signoff run signoff/prbx.toml -j 8 --early $(CI_DIR)/flow/6_placed.def --out $(CI_DIR)/early

# DERIVATIVE
# From prbx96's sign-off root, whose build link leads to build/prbx96.
ci-prbx96: ci-prbx96-function ci-prbx96-early

ci-prbx96-function:
	@mkdir -p $(CI_DIR) build/prbx96
	cd prbx96 && $(PIN) signoff run signoff/prbx96.toml --only design,bench -j 8 --out $(CI_ROOT)/prbx96-function

ci-prbx96-layout:
	$(MAKE) DESIGN=prbx96 FLOW_DIR=$(CI_DIR)/prbx96/flow place check-constraints check-floorplan equivalence NETLIST_STAGE=6_placed

ci-prbx96-early: ci-prbx96-layout
	cd prbx96 && $(PIN) signoff run signoff/prbx96.toml -j 8 --early $(CI_ROOT)/prbx96/flow/6_placed.def --out $(CI_ROOT)/prbx96-early
