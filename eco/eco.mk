# RELEASE 1.2.1 ECO
# Kept as it ran at commit dd53dff, where the Makefile includes it as
# mk/eco.mk and make signoff runs signoff-eco. The RTL of later commits
# carries the counter rule, so they build no ECO and the patches no longer
# apply.
# The frozen design builds from rtl/, model/ and tb/ as they stand. The ECO
# works on a copy of them with the patches in eco/ applied, and synthesizes
# the copy with the main flow's command and script.
ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))

.PHONY: eco-sources eco-synth eco-cases

# A stamp over files that need not exist when the makefile is read.
define eco_stamp
@mkdir -p $(dir $@)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# PATCHED COPY
$(ECO_DIR)/sources.stamp: $(ECO_PATCHES) $(RTL_ALL) $(wildcard model/*.py) $(wildcard tb/*) design.json \
                          scripts/eco_design.py mk/eco.mk FORCE
	$(stamp)

# A hunk that needs fuzz fails too, so a patch only applies to the sources it
# was written against. The patched model then writes the test cases again.
$(ECO_SRC)/design.json: $(ECO_DIR)/sources.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC) $(ECO_DIR)/logs
	cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	        || { echo "$$patch does not apply"; rm -f $@; exit 1; }; \
	done
	$(PIN) python3 $(ECO_SRC)/model/gen_cases.py > $(ECO_DIR)/logs/cases.log
	python3 scripts/eco_design.py --design design.json --copy $(ECO_SRC) --out $@

eco-sources: $(ECO_SRC)/design.json

# SYNTHESIS
$(ECO_DIR)/synth.stamp: $(ECO_SRC)/design.json FORCE
	$(call eco_stamp,tools/synth.tcl $(SDC_FUNC) $(ECO_RTL))

$(ECO_DIR)/synth/prbx.v: $(ECO_DIR)/synth.stamp
	@mkdir -p $(ECO_DIR)/synth $(ECO_DIR)/logs
	$(PIN) $(SYNTHESIZE) $(ECO_DIR)/synth $(ECO_RTL) > $(ECO_DIR)/logs/synth.log 2>&1 || (tail -20 $(ECO_DIR)/logs/synth.log; exit 1)
	@grep -m1 -A3 '^cells' $(ECO_DIR)/synth/results.txt

eco-synth: $(ECO_DIR)/synth/prbx.v

# TEST CASES
# The cases that the patched model changed. The locked testbench reads
# tests/cases, so a testbench patch has to bring these in.
eco-cases: $(ECO_SRC)/design.json
	@cd $(ECO_SRC)/tests/cases && for file in *.hex; do \
	    cmp -s $$file $(CURDIR)/tests/cases/$$file || echo "changed: $$file"; \
	done

# ECO STAGE
# The changed logic of the patched netlist is found against the released
# layout's netlist. The patch written by hand on spare cells (ECO_STRUCTURE)
# is proved to mend exactly those points, its spares are checked for reach,
# and it is routed again on a copy of the released database. ECO_FLOW holds
# the result.
ECO_FLOW = $(ECO_DIR)/flow
ECO_STRUCTURE ?= eco/clear_on_read.v
ECO_MOVES ?= eco/clear_on_read.moves
ECO_LIBS = $(filter-out %fakeram7_256x256.lib %fakeregfile_64x64.lib,$(SLOW_LIBS))

.PHONY: eco eco-gds

$(ECO_DIR)/patch.stamp: $(FLOW_DIR)/9_final.v $(FLOW_DIR)/9_final.def $(FLOW_DIR)/spares.txt $(ECO_DIR)/synth/prbx.v \
                        $(ECO_STRUCTURE) $(ECO_MOVES) scripts/eco_patch.py scripts/eco_logic.py scripts/eco_netlist.py FORCE
	$(stamp)

$(ECO_DIR)/patch/edits.tcl: $(ECO_DIR)/patch.stamp
	@mkdir -p $(ECO_DIR)/patch $(ECO_DIR)/logs
	$(PIN) python3 scripts/eco_patch.py --base $(FLOW_DIR)/9_final.v --new $(ECO_DIR)/synth/prbx.v \
	    --def $(FLOW_DIR)/9_final.def --spares $(FLOW_DIR)/spares.txt $(addprefix --lib ,$(ECO_LIBS)) \
	    --structure $(ECO_STRUCTURE) --moves $(ECO_MOVES) --work $(ECO_DIR)/patch --edits $@ > $(ECO_DIR)/logs/patch.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/patch.log; rm -f $@; exit 1; }
	@grep -E 'changed:|proof:|patch:' $(ECO_DIR)/logs/patch.log

$(ECO_FLOW)/route.stamp: $(ECO_DIR)/patch/edits.tcl $(FLOW_DIR)/9_final.odb $(PLATFORM) flow/eco.tcl FORCE
	$(stamp)

$(ECO_FLOW)/9_final.def: $(ECO_FLOW)/route.stamp
	@mkdir -p $(ECO_FLOW)/reports $(ECO_DIR)/logs
	ECO_FLOW_DIR=$(ECO_FLOW) ECO_EDITS=$(ECO_DIR)/patch/edits.tcl FLOW_DIR=$(FLOW_DIR) $(PIN) $(LAYOUT) flow/eco.tcl \
	    > $(ECO_DIR)/logs/eco_route.log 2>&1 || { tail -20 $(ECO_DIR)/logs/eco_route.log; exit 1; }
	@grep -E '^ECO:|router violations|^worst' $(ECO_DIR)/logs/eco_route.log

$(ECO_FLOW)/gds.stamp: $(ECO_FLOW)/9_final.def flow/merge_gds.py FORCE
	$(stamp)

$(ECO_FLOW)/9_final.gds: $(ECO_FLOW)/gds.stamp
	$(PIN) klayout -zz -r flow/merge_gds.py -rd platform=$(FLOW_HOME)/platforms/asap7 \
	    -rd def_file=$(ECO_FLOW)/9_final.def -rd top=prbx -rd out=$@ -rd allow_empty='fake.*' \
	    -rd cells="$(CELL_GDS)" -rd lefs="$(LEF_FILES)" > $(ECO_DIR)/logs/gds.log 2>&1 \
	    || (tail -20 $(ECO_DIR)/logs/gds.log; exit 1)
	@tail -1 $(ECO_DIR)/logs/gds.log

eco: $(ECO_FLOW)/9_final.def
eco-gds: $(ECO_FLOW)/9_final.gds

# FAILING PATCHES
# The stage must refuse a patch for the stated reason: a pin moved to the
# wrong polarity, a pin outside the change, a counter left out, a spare beyond
# reach, a moves-table line it cannot parse, a table with no move, a missing
# table, and a move written as a comment in the patch. Each bad input is the
# committed patch (v) or moves table (moves) edited by sed; "missing" names a
# table that does not exist.
ECO_FAIL_DIR = $(ECO_DIR)/fail
ECO_FAIL_CASES = \
	polarity:moves:'s|^_064138_ A mb$$|_064138_ A nm|':'points differ from the patched synthesis' \
	outside:moves:'s|^_064138_ A mb$$|&\nremap11741 A m|':'points that the change leaves alone' \
	left-out:moves:'/^_064609_ B nm$$/d':'changed points are not reached' \
	reach:v:'s|spare_m30_nand2_1 |spare_m23_nand2_1 |':'(limit 35)' \
	unparsed:moves:'s|^_064336_ A m$$|_064336_ A|':'cannot parse' \
	empty:moves:'/^[^\#]/d':'lists no move' \
	missing:none:'':'is missing' \
	comment:v:'$$a// reconnect _064336_ A m':'carries reconnect comments'

.PHONY: eco-stage-fail
eco-stage-fail: $(ECO_DIR)/patch/edits.tcl
	@mkdir -p $(ECO_FAIL_DIR)
	@status=0; for case in $(ECO_FAIL_CASES); do \
	    name=$${case%%:*}; rest=$${case#*:}; kind=$${rest%%:*}; rest=$${rest#*:}; \
	    edit=$${rest%%:*}; expected=$${rest#*:}; \
	    work=$(ECO_FAIL_DIR)/$$name; rm -rf $$work; mkdir -p $$work; cp $(ECO_DIR)/patch/changed.json $$work/; \
	    cp $(ECO_STRUCTURE) $$work/patch.v; cp $(ECO_MOVES) $$work/patch.moves; \
	    case $$kind in \
	    v) sed -e "$$edit" $(ECO_STRUCTURE) > $$work/patch.v; original=$(ECO_STRUCTURE); edited=$$work/patch.v;; \
	    moves) sed -e "$$edit" $(ECO_MOVES) > $$work/patch.moves; original=$(ECO_MOVES); edited=$$work/patch.moves;; \
	    none) rm -f $$work/patch.moves; original=; edited=;; \
	    *) echo "$$name: unknown kind $$kind"; status=1; continue;; \
	    esac; \
	    if [ -n "$$edited" ] && cmp -s $$edited $$original; then echo "$$name: the edit changed nothing"; status=1; continue; fi; \
	    if $(PIN) python3 scripts/eco_patch.py --base $(FLOW_DIR)/9_final.v --new $(ECO_DIR)/synth/prbx.v \
	        --def $(FLOW_DIR)/9_final.def --spares $(FLOW_DIR)/spares.txt $(addprefix --lib ,$(ECO_LIBS)) \
	        --structure $$work/patch.v --moves $$work/patch.moves --work $$work --edits $$work/edits.tcl \
	        > $$work/log.txt 2>&1; then \
	        echo "$$name: not refused"; status=1; \
	    elif grep -qF "$$expected" $$work/log.txt; then echo "$$name: refused ($$(grep -m1 FAIL $$work/log.txt | cut -c1-100))"; \
	    else tail -3 $$work/log.txt; echo "$$name: refused for another reason"; status=1; fi; \
	done; exit $$status

# CLEAR-PATH BUDGET
# Arrival, slack and required time at the pins of eco/budget_pins.txt, timed
# on the inputs of a sign-off run's timing step: make eco-budget BUDGET_RUN=DIR.
BUDGET_MODE ?= func
BUDGET_CORNER ?= SS
.PHONY: eco-budget image-eco
eco-budget:
	@test -n "$(BUDGET_RUN)" || { echo "eco-budget: give BUDGET_RUN, a sign-off run's folder"; exit 1; }
	BUDGET_RUN=$(abspath $(BUDGET_RUN)) BUDGET_PINS=$(abspath eco/budget_pins.txt) BUDGET_MODE=$(BUDGET_MODE) \
	    BUDGET_CORNER=$(BUDGET_CORNER) $(PIN) openroad -no_splash -no_init -threads 4 -exit scripts/eco_budget.tcl \
	    | grep -E '^(budget|pin)'

# PICTURE
# The ECO's nets over the routed layout around the patch (committed, written by
# flow/image_eco.tcl).
image-eco: doc/images/prbx_eco.png
doc/images/prbx_eco.png: $(ECO_FLOW)/9_final.def flow/image_eco.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen ECO_FLOW_DIR=$(ECO_FLOW) IMAGE=$@ $(PIN) openroad -exit flow/image_eco.tcl \
	    > $(ECO_DIR)/logs/image_eco.log 2>&1 || (tail -5 $(ECO_DIR)/logs/image_eco.log; exit 1)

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
