# DERIVATIVE PRBX96 AFTER PLACEMENT
# Clock trees to GDS, the project's own checks and the hand-off views of
# prbx96, run like its earlier stages by a second make with DESIGN set.
PRBX96_VIEWS_DIR ?= build/prbx96/views
PRBX96_SIGNOFF_DIR ?= build/prbx96/signoff/prbx96
PRBX96_CHECKS = CLOCK_DEF=$(PRBX96_FLOW)/8_route.def VT_DEF=$(PRBX96_FLOW)/9_final.def \
                SIGNOFF_DIR=$(PRBX96_SIGNOFF_DIR)

.PHONY: prbx96-cts prbx96-route prbx96-finish prbx96-gds prbx96-image-routed prbx96-hold-buffers \
        prbx96-clock-breakdown prbx96-checks prbx96-checks-fail prbx96-views prbx96-views-check prbx96-signoff

# LAYOUT
prbx96-cts:
	$(PRBX96_MAKE) cts

prbx96-route:
	$(PRBX96_MAKE) route

prbx96-finish:
	$(PRBX96_MAKE) finish

prbx96-gds:
	$(PRBX96_MAKE) gds

prbx96-image-routed:
	$(PRBX96_MAKE) image-routed

# BREAKDOWNS
prbx96-hold-buffers:
	$(PRBX96_MAKE) hold-buffers

prbx96-clock-breakdown:
	$(PRBX96_MAKE) clock-breakdown $(PRBX96_CHECKS)

# OWN CHECKS
# They read the routed layout and the parasitics of prbx96's last sign-off
# run, and build neither.
prbx96-checks:
	$(PRBX96_MAKE) -k checks $(PRBX96_CHECKS)

# The failing inputs are release 1.2's cases and name prbx, so they run with
# its settings.
prbx96-checks-fail:
	$(MAKE) --no-print-directory DESIGN=prbx FLOW_DIR=$(PRBX96_FLOW) checks-fail

# VIEWS
prbx96-views:
	$(PRBX96_MAKE) views VIEWS_DIR=$(PRBX96_VIEWS_DIR)

prbx96-views-check:
	$(PRBX96_MAKE) views-check VIEWS_DIR=$(PRBX96_VIEWS_DIR)

# SIGN-OFF
# The command runs from prbx96's own root, whose build link leads to the
# same folder as PRBX96_SIGNOFF_DIR here. Each step runs even when an earlier
# one fails, and make fails at the end if any did.
prbx96-signoff: prbx96-gds
	(cd prbx96 && $(PIN) signoff run signoff/prbx96.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	    --out $(abspath $(PRBX96_SIGNOFF_DIR))); status=$$?; \
	$(MAKE) prbx96-checks || status=1; \
	$(MAKE) prbx96-checks-fail || status=1; \
	$(MAKE) prbx96-views-check || status=1; \
	exit $$status
