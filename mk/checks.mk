include tools/checks.mk

CHECKS_DIR ?= $(FLOW_DIR)/checks
MACRO_MODELS = models/fakeram7_256x256.v models/fakeregfile_64x64.v
CLOCK_TIMER = openroad -exit -no_splash
MODE_SDC = func=constraints/prbx_func.sdc capture=constraints/prbx_capture.sdc shift=constraints/prbx_shift.sdc

.PHONY: checks scan-shift occ-pulses x-check clock-report vt-util checks-fail

checks: scan-shift occ-pulses x-check clock-report vt-util

# SCAN SHIFT
# The placed netlist of this flow, else the last one stitched in scratch.
SCAN_DIR ?= $(if $(wildcard $(FLOW_DIR)/6_placed.v),$(FLOW_DIR),build/scratch/flow)
SCAN_SHIFT = $(PIN) python3 scripts/check_scan_shift.py --models $(MACRO_MODELS) --simulate '$(GATE_SIMULATE)'

scan-shift:
	$(SCAN_SHIFT) --netlist $(SCAN_DIR)/6_placed.v --chains $(SCAN_DIR)/scan_chains.txt --work $(CHECKS_DIR)/scan_shift

# CLOCK CONTROLLERS
# The synthesized netlist loads the idle state through the controllers' own
# logic, the placed one through the chains.
OCC_PULSES = $(PIN) python3 scripts/check_occ_pulses.py --models $(MACRO_MODELS) --simulate '$(GATE_SIMULATE)'

occ-pulses: $(FLOW_DIR)/synth/prbx.v $(FLOW_DIR)/6_placed.def
	$(OCC_PULSES) --netlist $(FLOW_DIR)/synth/prbx.v --work $(CHECKS_DIR)/occ_synth
	$(OCC_PULSES) --netlist $(FLOW_DIR)/6_placed.v --chains $(FLOW_DIR)/scan_chains.txt --work $(CHECKS_DIR)/occ_placed

# UNKNOWN OUTPUTS
X_CHECK = $(PIN) python3 scripts/check_x_outputs.py --simulate '$(RTL_SIMULATE)'

x-check:
	$(X_CHECK) --models models/asap7_cells.sv $(MACRO_MODELS) --work $(CHECKS_DIR)/x_check

# CLOCK TREES
# Give the DEF of a stage with clock trees: make clock-report CLOCK_DEF=...
CLOCK_DEF ?= $(FLOW_DIR)/6_placed.def
CLOCK_SPEF ?=
CLOCK_REPORT = $(PIN) python3 scripts/check_clock_tree.py --timer '$(CLOCK_TIMER)'

clock-report:
	$(CLOCK_REPORT) --def $(CLOCK_DEF) $(addprefix --mode ,$(MODE_SDC)) $(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF)) \
	    --work $(CHECKS_DIR)/clock_report

# THRESHOLD VOLTAGES AND UTILIZATION
VT_DEF ?= $(FLOW_DIR)/6_placed.def

vt-util:
	python3 scripts/check_vt_utilization.py --def $(VT_DEF)

# FAILING INPUTS
# Each check must reject its bad case for the stated reason, not merely stop.
FAIL_DIR = $(CHECKS_DIR)/fail
expect_failure = if $(1) > $(FAIL_DIR)/$(2).txt 2>&1; then cat $(FAIL_DIR)/$(2).txt; echo "$(2): not detected"; exit 1; fi; \
	grep -q '$(3)' $(FAIL_DIR)/$(2).txt || { cat $(FAIL_DIR)/$(2).txt; echo "$(2): failed for another reason"; exit 1; }; \
	echo "$(2): detected"; grep '^FAIL' $(FAIL_DIR)/$(2).txt

checks-fail:
	@mkdir -p $(FAIL_DIR)
	@$(call expect_failure,$(SCAN_SHIFT) --netlist tests/cases/scan_shift/netlist.v \
	    --chains tests/cases/scan_shift/scan_chains.txt --expect-chains 2 --work $(FAIL_DIR)/scan_shift,scan_shift,bits wrong)
	@grep -q 'on no chain' $(FAIL_DIR)/scan_shift.txt && echo "scan_shift: flop on no chain detected"
	@$(call expect_failure,$(OCC_PULSES) --netlist tests/cases/occ_pulses/netlist.v --captures 2 \
	    --work $(FAIL_DIR)/occ_pulses,occ_pulses,capture 0: 1 pulses)
	@$(call expect_failure,$(X_CHECK) --files tests/cases/x_check/prbx.sv --work $(FAIL_DIR)/x_check,x_check,UNKNOWN rsp_tvalid)
	@python3 tests/cases/clock_tree/flat_clock_def.py > $(FAIL_DIR)/flat_clock.def
	@$(call expect_failure,$(CLOCK_REPORT) --def $(FAIL_DIR)/flat_clock.def \
	    --mode func=tests/cases/clock_tree/core_clk.sdc --work $(FAIL_DIR)/clock_report,clock_report,no clock tree)
	@$(call expect_failure,python3 scripts/check_vt_utilization.py --def tests/cases/vt_util/slvt_heavy.def,vt_util,SLVT share)
