FLOW_DIR ?= build/flow
CPUS ?= 0-7
PIN = taskset -c $(CPUS)

# DESIGN
# prbx is release 1.2. prbx96 is built from the same RTL with 96 section-table
# entries on the 128-word payload regfile (mk/prbx96.mk).
DESIGN ?= prbx
ifeq ($(DESIGN),prbx)
DEFINES =
REGFILE = fakeregfile_64x64
else ifeq ($(DESIGN),prbx96)
DEFINES = PRBX96
REGFILE = fakeregfile_128x64
else
$(error DESIGN is prbx or prbx96, not $(DESIGN))
endif

include tools/tools.mk

RTL_ALL := $(sort $(wildcard rtl/*.sv))
RTL := $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))
SDC := $(sort $(wildcard constraints/*.sdc))
SDC_FUNC := constraints/prbx_func.sdc constraints/prbx_functional.sdc constraints/prbx_common.sdc
PLATFORM := flow/platform.tcl
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(filter-out %_FAKE.lib,$(foreach vt,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*))) \
            $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/$(REGFILE).lib

.PHONY: all synth floorplan place timing early equivalence check-floorplan \
        check-floorplan-fails ci-flow check-constraints image versions FORCE
all: timing

# CONTENT STAMPS
# A stage runs again only when the content of one of its inputs changed: each
# stamp holds the inputs' hashes and is rewritten only when these differ.
define stamp
@mkdir -p $(dir $@)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/synth.stamp: tools/synth.tcl $(RTL) $(SDC_FUNC) FORCE
	$(stamp)
$(FLOW_DIR)/1_floorplan.stamp: $(FLOW_DIR)/synth/$(DESIGN).v $(PLATFORM) flow/floorplan.tcl $(SDC_FUNC) FORCE
	$(stamp)
$(FLOW_DIR)/2_power.stamp: $(FLOW_DIR)/1_floorplan.def $(PLATFORM) flow/power.tcl FORCE
	$(stamp)
$(FLOW_DIR)/3_scan.stamp: $(FLOW_DIR)/2_power.def $(PLATFORM) flow/scan_swap.tcl FORCE
	$(stamp)
$(FLOW_DIR)/4_global.stamp: $(FLOW_DIR)/3_scan.def $(PLATFORM) flow/global_place.tcl FORCE
	$(stamp)
$(FLOW_DIR)/5_chains.stamp: $(FLOW_DIR)/4_global.def $(PLATFORM) flow/scan_stitch.tcl FORCE
	$(stamp)
$(FLOW_DIR)/5_spares.stamp: $(FLOW_DIR)/5_chains.def $(PLATFORM) flow/spares.tcl FORCE
	$(stamp)
$(FLOW_DIR)/6_placed.stamp: $(FLOW_DIR)/5_spares.def $(PLATFORM) flow/detail_place.tcl FORCE
	$(stamp)
$(FLOW_DIR)/timing.stamp: $(FLOW_DIR)/6_placed.def $(PLATFORM) flow/timing.tcl $(SDC) FORCE
	$(stamp)

# SYNTHESIS
$(FLOW_DIR)/synth/$(DESIGN).v: $(FLOW_DIR)/synth.stamp
	@mkdir -p $(FLOW_DIR)/synth $(FLOW_DIR)/logs
	SYNTH_TOP=$(DESIGN) SYNTH_DEFINES="$(DEFINES)" $(PIN) $(SYNTHESIZE) $(FLOW_DIR)/synth $(RTL) > $(FLOW_DIR)/logs/synth.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/synth.log; exit 1)
	@grep -m1 -A3 '^cells' $(FLOW_DIR)/synth/results.txt

synth: $(FLOW_DIR)/synth/$(DESIGN).v

# LAYOUT STAGES
layout_stage = @mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports; \
	FLOW_DIR=$(FLOW_DIR) DESIGN=$(DESIGN) $(PIN) $(LAYOUT) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	|| { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }; echo "$(1) done"

$(FLOW_DIR)/1_floorplan.def: $(FLOW_DIR)/1_floorplan.stamp
	$(call layout_stage,floorplan)
$(FLOW_DIR)/2_power.def: $(FLOW_DIR)/2_power.stamp
	$(call layout_stage,power)
$(FLOW_DIR)/3_scan.def: $(FLOW_DIR)/3_scan.stamp
	$(call layout_stage,scan_swap)
$(FLOW_DIR)/4_global.def: $(FLOW_DIR)/4_global.stamp
	$(call layout_stage,global_place)
$(FLOW_DIR)/5_chains.def: $(FLOW_DIR)/5_chains.stamp
	$(call layout_stage,scan_stitch)
$(FLOW_DIR)/5_spares.def: $(FLOW_DIR)/5_spares.stamp
	$(call layout_stage,spares)
$(FLOW_DIR)/6_placed.def: $(FLOW_DIR)/6_placed.stamp
	$(call layout_stage,detail_place)

floorplan: $(FLOW_DIR)/2_power.def
place: $(FLOW_DIR)/6_placed.def

# TIMING
# Slow corner on the placed scan netlist, one session a mode.
$(FLOW_DIR)/reports/timing.txt: $(FLOW_DIR)/timing.stamp
	@mkdir -p $(FLOW_DIR)/reports
	for mode in func capture shift; do \
	    MODE=$$mode FLOW_DIR=$(FLOW_DIR) DESIGN=$(DESIGN) $(PIN) $(LAYOUT) flow/timing.tcl > $(FLOW_DIR)/logs/timing_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/timing_$$mode.log; exit 1; }; \
	done
	cat $(FLOW_DIR)/reports/timing_func.txt $(FLOW_DIR)/reports/timing_capture.txt \
	    $(FLOW_DIR)/reports/timing_shift.txt > $@
	@awk '/^worst/ { skip = 1 } /^mode/ { skip = 0 } !skip && NF' $@

timing: $(FLOW_DIR)/reports/timing.txt

# EARLY SIGN-OFF
# Constraints and taps of every mode on the placed layout.
early: $(FLOW_DIR)/6_placed.def
	$(PIN) signoff run signoff/prbx.toml -j 8 --early $(FLOW_DIR)/6_placed.def --out $(FLOW_DIR)/early

# EQUIVALENCE
# The synthesized netlist and the last netlist of the flow against the RTL,
# the second with scan held off.
NETLIST_STAGE ?= 6_placed
EQ_DIR = $(realpath $(FLOW_DIR))/equivalence
equivalence: $(FLOW_DIR)/$(NETLIST_STAGE).def
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/synth/in $(EQ_DIR)/placed/in
	cp -r $(FLOW_DIR)/synth/hints $(FLOW_DIR)/synth/$(DESIGN).v $(FLOW_DIR)/synth/$(DESIGN)_ref.v $(FLOW_DIR)/synth/$(DESIGN)_ref.v.boxes \
	    $(FLOW_DIR)/synth/equivalence_synth.yaml $(EQ_DIR)/synth/in/
	cp -r $(FLOW_DIR)/synth/hints $(FLOW_DIR)/synth/equivalence_placed.yaml $(EQ_DIR)/placed/in/
	$(REFERENCE) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out -o $(EQ_DIR)/placed/in/$(DESIGN)_ref_noscan.v $(RTL) \
	    > $(FLOW_DIR)/logs/reference.log 2>&1 || (tail $(FLOW_DIR)/logs/reference.log; exit 1)
	python3 scripts/remove_output_port.py scan_out $(FLOW_DIR)/$(NETLIST_STAGE).v $(EQ_DIR)/placed/in/$(DESIGN)_placed.v
	for job in synth placed; do \
	    (cd $(EQ_DIR)/$$job && $(PIN) $(EQUIVALENCE) in/equivalence_$$job.yaml > ../../logs/equivalence_$$job.log 2>&1); \
	    status=$$?; tail -2 $(FLOW_DIR)/logs/equivalence_$$job.log; test $$status -eq 0 || exit $$status; \
	done

# FLOORPLAN CHECK
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py
check-floorplan: $(FLOW_DIR)/6_placed.def
	$(FLOORPLAN_CHECK) --def $(FLOW_DIR)/6_placed.def --floorplan $(FLOW_DIR)/3_scan.def \
	    --chains $(FLOW_DIR)/scan_chains.txt --flow flow --spares $(FLOW_DIR)/spares.txt --design $(DESIGN)

# The check must reject a layout that breaks its rules, for the right reasons.
BAD_FLOORPLAN = tests/cases/bad_floorplan
check-floorplan-fails:
	@mkdir -p $(FLOW_DIR)/logs
	@$(FLOORPLAN_CHECK) --def $(BAD_FLOORPLAN)/placed.def --floorplan $(BAD_FLOORPLAN)/placed.def \
	    --chains $(BAD_FLOORPLAN)/scan_chains.txt --flow flow --spares $(BAD_FLOORPLAN)/spares.txt > $(FLOW_DIR)/logs/bad_floorplan.log; \
	    status=$$?; cat $(FLOW_DIR)/logs/bad_floorplan.log; test $$status -eq 1 \
	    && grep -q 'pin fh_tvalid is on the wrong side' $(FLOW_DIR)/logs/bad_floorplan.log \
	    && grep -q 'chain 0 holds flops of' $(FLOW_DIR)/logs/bad_floorplan.log \
	    && grep -q 'cell near_macro lies inside a macro keep-out' $(FLOW_DIR)/logs/bad_floorplan.log \
	    && grep -q 'controller gate u_core_occ.u_source_gate.u_cell has its test enable on scan_en' $(FLOW_DIR)/logs/bad_floorplan.log \
	    && grep -q 'cell near_macro lies .* um from the nearest spare module' $(FLOW_DIR)/logs/bad_floorplan.log \
	    && grep -q 'spare spare_m00_flop_1 is missing' $(FLOW_DIR)/logs/bad_floorplan.log \
	    && grep -q 'spare spare_m00_buf_1 is BUFx2_ASAP7_75t_L, listed as BUFx4_ASAP7_75t_L' $(FLOW_DIR)/logs/bad_floorplan.log \
	    && grep -q 'spare spare_m00_nor2_1 stands at' $(FLOW_DIR)/logs/bad_floorplan.log \
	    && grep -q 'spare spare_m00_nand2_1 input B is on stray, not the tie net' $(FLOW_DIR)/logs/bad_floorplan.log \
	    && grep -q 'spare spare_m00_inv_1 output Y drives stray' $(FLOW_DIR)/logs/bad_floorplan.log \
	    && echo "the check rejects the bad layout"

# CONTINUOUS INTEGRATION
# Through global placement and scan stitching: supplies and macros are checked
# by the stages, constraints in every mode here.
check-constraints: $(FLOW_DIR)/5_chains.def
	@for mode in func capture shift; do \
	    MODE=$$mode STAGE=5_chains FLOW_DIR=$(FLOW_DIR) DESIGN=$(DESIGN) $(PIN) $(LAYOUT) flow/check_constraints.tcl \
	        > $(FLOW_DIR)/logs/constraints_$$mode.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/constraints_$$mode.log; exit 1; }; \
	    if grep -E '$(UNMATCHED_CONSTRAINT)' $(FLOW_DIR)/logs/constraints_$$mode.log; then \
	        echo "$$mode: a constraint matches nothing"; exit 1; fi; \
	    tail -1 $(FLOW_DIR)/logs/constraints_$$mode.log; \
	done

ci-flow: check-constraints

# PICTURE
image: doc/images/$(DESIGN)_placed.png
doc/images/$(DESIGN)_placed.png: $(FLOW_DIR)/6_placed.def flow/image.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) DESIGN=$(DESIGN) $(PIN) openroad -exit flow/image.tcl > $(FLOW_DIR)/logs/image.log 2>&1

versions:
	$(TOOL_VERSIONS)

# LATER STAGES AND OWN CHECKS
-include $(sort $(wildcard mk/*.mk))
