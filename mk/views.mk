# VIEWS FOR CHIP INTEGRATION
# Abstract, netlists, parasitics, resolved constraints and timing models of
# the routed block in FLOW_DIR, written to VIEWS_DIR.
VIEWS_DIR ?= build/views
VIEW_THREADS ?= 2
VIEW_MODES = func capture shift
VIEW_CORNERS = SS FF
VIEW_LOGS = $(VIEWS_DIR)/logs
view_session = @mkdir -p $(VIEW_LOGS); \
	FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) DESIGN=$(DESIGN) THREADS=$(VIEW_THREADS) $(3) \
	    $(PIN) $(LAYOUT) flow/$(1).tcl \
	    > $(VIEW_LOGS)/$(2).log 2>&1 || { tail -20 $(VIEW_LOGS)/$(2).log; exit 1; }; echo "$(2) done"

VIEW_STEM = $(VIEWS_DIR)/$(DESIGN)
LAYOUT_VIEWS = $(VIEW_STEM).lef $(VIEW_STEM).v $(VIEW_STEM)_physical.v $(VIEW_STEM)_lvs.v \
               $(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM)_$(corner).spef)
SDC_VIEWS = $(foreach mode,$(VIEW_MODES),$(VIEW_STEM)_$(mode).sdc $(VIEW_STEM)_$(mode)_model.sdc \
                $(VIEW_STEM)_$(mode)_clocks.txt)
MODEL_VIEWS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM)_$(mode)_$(corner).lib))

.PHONY: views views-check

views: $(VIEW_STEM).gds $(LAYOUT_VIEWS) $(SDC_VIEWS) $(MODEL_VIEWS)

# The views follow the content of the final layout through a stamp of their
# own. Naming the flow's files as prerequisites would let make rebuild the
# layout from the working tree before writing any view.
$(VIEWS_DIR)/final.stamp: FORCE
	@mkdir -p $(VIEWS_DIR)
	@sha256sum $(FLOW_DIR)/9_final.odb $(FLOW_DIR)/9_final.gds > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The fill and the macros' black boxes are in the flow's merged GDS already.
$(VIEW_STEM).gds: $(VIEWS_DIR)/final.stamp
	cp $(FLOW_DIR)/9_final.gds $@

$(LAYOUT_VIEWS) &: $(VIEWS_DIR)/final.stamp flow/platform.tcl flow/views_layout.tcl
	$(call view_session,views_layout,layout)

# One SDC for each mode, its copy without driving cells for the models, and
# the mean clock arrivals that its port budgets count from.
define sdc_view
$(VIEW_STEM)_$(1).sdc $(VIEW_STEM)_$(1)_model.sdc $(VIEW_STEM)_$(1)_clocks.txt &: $(SDC) $(VIEW_STEM)_SS.spef \
        flow/views_setup.tcl flow/views_sdc.tcl
	$$(call view_session,views_sdc,sdc_$(1),MODE=$(1))
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call sdc_view,$(mode))))

# One session for each mode and corner, with that corner's libraries alone.
define model_view
$(VIEW_STEM)_$(1)_$(2).lib: $(VIEW_STEM)_$(1)_model.sdc $(VIEW_STEM)_$(2).spef \
        flow/views_setup.tcl flow/views_model.tcl
	$$(call view_session,views_model,model_$(1)_$(2),MODE=$(1) CORNER=$(2))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_view,$(mode),$(corner)))))

# READ-BACK CHECK
# Each SDC stands alone and reads as the project's own, and the port slack
# through each model lies within VIEW_TOLERANCE ps of the block's own.
VIEW_TOLERANCE ?= 10
VIEWS_CHECK = $(PIN) python3 scripts/check_views.py --timer '$(LAYOUT)' --unmatched '$(UNMATCHED_CONSTRAINT)' \
	--threads $(VIEW_THREADS) --tolerance $(VIEW_TOLERANCE)

views-check: views
	$(VIEWS_CHECK) --design $(DESIGN) --views $(VIEWS_DIR) --def $(FLOW_DIR)/9_final.def --lef $(VIEW_STEM).lef \
	    --netlist $(VIEW_STEM).v $(foreach mode,$(VIEW_MODES),--sdc $(mode)=$(VIEW_STEM)_$(mode).sdc) \
	    $(foreach mode,$(VIEW_MODES),--project-sdc $(mode)=constraints/prbx_$(mode).sdc) \
	    --models $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode):$(corner))) \
	    --work $(VIEWS_DIR)/check
