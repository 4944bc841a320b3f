# DERIVATIVE PRBX96
# The flow's own targets, run by a second make with DESIGN set, in a folder
# of the derivative's own. Its sign-off root prbx96/ finds the same folder
# through its build link.
PRBX96_FLOW ?= build/prbx96/flow
PRBX96_MAKE = $(MAKE) --no-print-directory DESIGN=prbx96 FLOW_DIR=$(PRBX96_FLOW)

.PHONY: prbx96-function prbx96-synth prbx96-floorplan prbx96-place prbx96-timing prbx96-check-constraints \
        prbx96-check-floorplan prbx96-equivalence prbx96-image

prbx96-synth:
	$(PRBX96_MAKE) synth

prbx96-floorplan:
	$(PRBX96_MAKE) floorplan

prbx96-place:
	$(PRBX96_MAKE) place

prbx96-timing:
	$(PRBX96_MAKE) timing

prbx96-check-constraints:
	$(PRBX96_MAKE) check-constraints

prbx96-check-floorplan:
	$(PRBX96_MAKE) check-floorplan

prbx96-equivalence:
	$(PRBX96_MAKE) equivalence

prbx96-image:
	$(PRBX96_MAKE) image

# FUNCTION
# Design, bench, coverage and mutants from prbx96's sign-off root.
prbx96-function:
	@mkdir -p build/prbx96
	cd prbx96 && $(PIN) signoff run signoff/prbx96.toml --only design,bench,coverage,mutants -j 8 \
	    --out $(abspath build/prbx96/function)
