# CLOCK TREE, ROUTING AND FINISH
# Stages after detailed placement, stamped by content like the earlier ones.
BACK_END = flow/platform.tcl flow/modes.tcl
CELL_GDS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEF_FILES = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
            $(FLOW_HOME)/platforms/asap7/lef/$(REGFILE).lef

.PHONY: cts route finish gds image-routed

$(FLOW_DIR)/7_cts.stamp: $(FLOW_DIR)/6_placed.def $(BACK_END) flow/cts.tcl $(SDC) FORCE
	$(stamp)
$(FLOW_DIR)/8_route.stamp: $(FLOW_DIR)/7_cts.def $(BACK_END) flow/route.tcl $(SDC) FORCE
	$(stamp)
$(FLOW_DIR)/9_final.stamp: $(FLOW_DIR)/8_route.def $(PLATFORM) flow/finish.tcl FORCE
	$(stamp)
$(FLOW_DIR)/gds.stamp: $(FLOW_DIR)/9_final.def flow/merge_gds.py FORCE
	$(stamp)

$(FLOW_DIR)/7_cts.def: $(FLOW_DIR)/7_cts.stamp
	$(call layout_stage,cts)
$(FLOW_DIR)/8_route.def: $(FLOW_DIR)/8_route.stamp
	$(call layout_stage,route)
$(FLOW_DIR)/9_final.def: $(FLOW_DIR)/9_final.stamp
	$(call layout_stage,finish)

# The fakeram views have no layout, so the macros stay black boxes in the GDS.
$(FLOW_DIR)/9_final.gds: $(FLOW_DIR)/gds.stamp
	$(PIN) klayout -zz -r flow/merge_gds.py -rd platform=$(FLOW_HOME)/platforms/asap7 \
	    -rd def_file=$(FLOW_DIR)/9_final.def -rd top=$(DESIGN) -rd out=$@ -rd allow_empty='fake.*' \
	    -rd cells="$(CELL_GDS)" -rd lefs="$(LEF_FILES)" > $(FLOW_DIR)/logs/gds.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/logs/gds.log; exit 1)
	@tail -1 $(FLOW_DIR)/logs/gds.log

cts: $(FLOW_DIR)/7_cts.def
route: $(FLOW_DIR)/8_route.def
finish: $(FLOW_DIR)/9_final.def
gds: $(FLOW_DIR)/9_final.gds

image-routed: doc/images/$(DESIGN)_routed.png
doc/images/$(DESIGN)_routed.png: $(FLOW_DIR)/9_final.def flow/image_routed.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) DESIGN=$(DESIGN) $(PIN) openroad -exit flow/image_routed.tcl \
	    > $(FLOW_DIR)/logs/image_routed.log 2>&1

# CLOCK AND HOLD BREAKDOWNS
# The stages of the path to each domain's latest sink in every mode, read like
# the clock report (CLOCK_DEF, CLOCK_SPEF), and the hold buffers of a layout by
# the class of the pins they end on.
HOLD_DEF ?= $(FLOW_DIR)/9_final.def
.PHONY: clock-breakdown hold-buffers

clock-breakdown:
	@mkdir -p $(CHECKS_DIR)
	@for mode in func capture shift; do \
	    DESIGN=$(DESIGN) CLOCK_DEF=$(CLOCK_DEF) CLOCK_SDC=constraints/prbx_$$mode.sdc CLOCK_SPEF=$(CLOCK_SPEF) \
	        $(PIN) openroad -exit -no_splash scripts/clock_breakdown.tcl > $(CHECKS_DIR)/breakdown_$$mode.log 2>&1; \
	    grep -q '^BREAKDOWN END' $(CHECKS_DIR)/breakdown_$$mode.log || { tail $(CHECKS_DIR)/breakdown_$$mode.log; exit 1; }; \
	    echo "mode $$mode"; grep -E '^(BREAKDOWN|STAGE)' $(CHECKS_DIR)/breakdown_$$mode.log | grep -v END; \
	done

hold-buffers:
	@DESIGN=$(DESIGN) HOLD_DEF=$(HOLD_DEF) $(PIN) openroad -exit -no_splash scripts/hold_buffers.tcl \
	    > $(FLOW_DIR)/logs/hold_buffers.log 2>&1 || { tail $(FLOW_DIR)/logs/hold_buffers.log; exit 1; }
	@grep '^HOLD' $(FLOW_DIR)/logs/hold_buffers.log

# The routed netlist and database are written with the final DEF, the spare
# list with the spares stage's DEF.
$(FLOW_DIR)/9_final.v $(FLOW_DIR)/9_final.odb: $(FLOW_DIR)/9_final.def ;
$(FLOW_DIR)/spares.txt: $(FLOW_DIR)/5_spares.def ;
