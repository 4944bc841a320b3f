# RELEASE 1.2.1 ECO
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
# layout's netlist, mapped onto free spares and routed again on a copy of the
# released database. ECO_FLOW holds the result.
ECO_FLOW = $(ECO_DIR)/flow
ECO_LIBS = $(filter-out %fakeram7_256x256.lib %fakeregfile_64x64.lib,$(SLOW_LIBS))

.PHONY: eco eco-gds eco-check

$(ECO_DIR)/patch.stamp: $(FLOW_DIR)/9_final.v $(FLOW_DIR)/9_final.def $(FLOW_DIR)/spares.txt $(ECO_DIR)/synth/prbx.v \
                        scripts/eco_patch.py scripts/eco_logic.py scripts/eco_netlist.py tools/eco_map.sh FORCE
	$(stamp)

$(ECO_DIR)/patch/edits.tcl: $(ECO_DIR)/patch.stamp
	@mkdir -p $(ECO_DIR)/patch $(ECO_DIR)/logs
	$(PIN) python3 scripts/eco_patch.py --base $(FLOW_DIR)/9_final.v --new $(ECO_DIR)/synth/prbx.v \
	    --def $(FLOW_DIR)/9_final.def --spares $(FLOW_DIR)/spares.txt $(addprefix --lib ,$(ECO_LIBS)) \
	    --map '$(ECO_MAP)' --work $(ECO_DIR)/patch --edits $@ > $(ECO_DIR)/logs/patch.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/patch.log; rm -f $@; exit 1; }
	@grep -E 'changed:|fix [0-9]+:|patch:|spares used' $(ECO_DIR)/logs/patch.log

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

# The ECO's netlist against the patched synthesis, point by point, with the
# same search that found the change: nothing may differ.
eco-check: $(ECO_FLOW)/9_final.def
	$(PIN) python3 scripts/eco_patch.py --check --base $(ECO_FLOW)/9_final.v --new $(ECO_DIR)/synth/prbx.v \
	    $(addprefix --lib ,$(ECO_LIBS)) --work $(ECO_DIR)/check > $(ECO_DIR)/logs/eco_check.log 2>&1; status=$$?; \
	    tail -3 $(ECO_DIR)/logs/eco_check.log; exit $$status
