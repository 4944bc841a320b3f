# SIGN-OFF
# The sign-off command on the routed layout, then the project's own checks,
# with the clock trees read from the routed database and the sign-off run's
# slow-corner parasitics, the checks' failing inputs, and the hand-off views
# with their read-back check. Each runs even when an earlier one fails.
SIGNOFF_DIR ?= build/signoff/prbx
# --record writes the run's figures to runs/signoff.csv; --release applies the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 8

.PHONY: signoff signoff-base
# prbx96 signs off with its own target (mk/prbx96_back.mk).
signoff: signoff-base

signoff-base: $(FLOW_DIR)/9_final.gds
	$(PIN) signoff run signoff/prbx.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR); status=$$?; \
	$(MAKE) -k checks CLOCK_DEF=$(FLOW_DIR)/8_route.def CLOCK_SPEF=$(SIGNOFF_DIR)/parasitics/SS.spef \
	    VT_DEF=$(FLOW_DIR)/9_final.def || status=1; \
	$(MAKE) checks-fail || status=1; \
	$(MAKE) views-check || status=1; \
	exit $$status
