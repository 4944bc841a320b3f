# SIGN-OFF
# The sign-off command on the routed layout, then the project's own checks,
# with the clock trees read from the routed database and the sign-off run's
# slow-corner parasitics, the checks' failing inputs, and the hand-off views
# with their read-back check. Each runs even when an earlier one fails.
SIGNOFF_DIR ?= build/signoff/prbx
# --record writes the run's figures to runs/signoff.csv; --release applies the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 8

.PHONY: signoff signoff-base signoff-eco
# The ECO's configuration runs first, so that its release run can start while
# the base's own checks run, and the derivative prbx96 last (mk/prbx96_back.mk);
# the order changes no result, and one sign-off run goes at a time. Each runs
# even when another fails (signoff-10 stopped after the first), and make fails
# at the end if any did.
signoff:
	@status=0; $(MAKE) signoff-eco || status=1; $(MAKE) signoff-base || status=1; \
	$(MAKE) prbx96-signoff || status=1; exit $$status

signoff-base: $(FLOW_DIR)/9_final.gds
	$(PIN) signoff run signoff/prbx.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR); status=$$?; \
	$(MAKE) -k checks CLOCK_DEF=$(FLOW_DIR)/8_route.def CLOCK_SPEF=$(SIGNOFF_DIR)/parasitics/SS.spef \
	    VT_DEF=$(FLOW_DIR)/9_final.def || status=1; \
	$(MAKE) checks-fail || status=1; \
	$(MAKE) views-check || status=1; \
	exit $$status

# RELEASE 1.2.1
# The ECO on release 1.2's routed layout, its own configuration (whose
# equivalence item proves the ECO's netlist against the patched synthesis),
# the spares that it left alone, the stage's refusal of eight bad inputs,
# and its hand-off views.
ECO_SIGNOFF_DIR ?= build/signoff/prbx-eco
ECO_VIEWS_DIR ?= $(ECO_DIR)/views

signoff-eco: $(ECO_FLOW)/9_final.gds
	$(PIN) signoff run signoff/prbx_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_DIR); status=$$?; \
	$(MAKE) check-spares ROUTED_DEF=$(ECO_FLOW)/9_final.def SPARES_USED=$(ECO_DIR)/patch/eco.json || status=1; \
	$(MAKE) eco-stage-fail || status=1; \
	$(MAKE) views-check FLOW_DIR=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS_DIR) || status=1; \
	exit $$status
