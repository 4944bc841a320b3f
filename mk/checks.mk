include tools/checks.mk

CHECKS_DIR ?= $(FLOW_DIR)/checks
MACRO_MODELS = models/fakeram7_256x256.v models/$(REGFILE).v
DESIGN_JSON = $(if $(filter prbx,$(DESIGN)),design.json,designs/$(DESIGN).json)

# The testbench reads its cases from tests/cases in the folder where it runs,
# so a derivative's bench runs from its own sign-off root.
BENCH_ROOT = $(if $(filter prbx,$(DESIGN)),.,$(DESIGN))
CLOCK_TIMER = openroad -exit -no_splash
MODE_SDC = func=constraints/prbx_func.sdc capture=constraints/prbx_capture.sdc shift=constraints/prbx_shift.sdc

.PHONY: checks scan-shift occ-unit macro-gates section-forward read-side occ-pulses occ-timed x-check bounds idle-read-x clock-report vt-util check-spares reader-unit section-queue crossing-unit \
        checks-fail

checks: scan-shift occ-unit macro-gates section-forward read-side occ-pulses occ-timed x-check bounds idle-read-x clock-report vt-util check-spares \
        reader-unit section-queue crossing-unit

# ROUTED LAYOUT
# The checks read this flow's routed netlist and layout and the parasitics of
# the last sign-off run. They do not build them.
ROUTED_NETLIST ?= $(FLOW_DIR)/9_final.v
ROUTED_DEF ?= $(FLOW_DIR)/9_final.def
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SPARES ?= $(FLOW_DIR)/spares.txt
PARASITICS_DIR ?= $(SIGNOFF_DIR)/parasitics

# SCAN SHIFT
SCAN_SHIFT = $(PIN) python3 scripts/check_scan_shift.py --models $(MACRO_MODELS) --simulate '$(GATE_SIMULATE)'

scan-shift:
	$(SCAN_SHIFT) --netlist $(ROUTED_NETLIST) --chains $(SCAN_CHAINS) --work $(CHECKS_DIR)/scan_shift

# CLOCK CONTROLLERS
# The synthesized netlist loads the idle state through the controllers' own
# logic, the routed one through the chains.
OCC_PULSES = $(PIN) python3 scripts/check_occ_pulses.py --design $(DESIGN_JSON) --models $(MACRO_MODELS) \
	--simulate '$(GATE_SIMULATE)'

occ-pulses:
	$(OCC_PULSES) --netlist $(FLOW_DIR)/synth/$(DESIGN).v --work $(CHECKS_DIR)/occ_synth
	$(OCC_PULSES) --netlist $(ROUTED_NETLIST) --chains $(SCAN_CHAINS) --work $(CHECKS_DIR)/occ_routed

# CLOCK CONTROLLER UNIT TEST
# The RTL controller with zero-delay cells and with the routed cell delays at
# SS and FF: scan_en falling and rising at every ps of each source period,
# glitches on scan_en, stopped sources and test_mode moving. Every run goes
# to its end, so that one failing corner still shows the others.
OCC_UNIT_RUNS = prbx_occ_tb prbx_occ_tb_ss prbx_occ_tb_ff

occ-unit:
	@mkdir -p $(CHECKS_DIR)/occ_unit
	@failed=""; for run in $(OCC_UNIT_RUNS); do \
	    $(PIN) $(subst {top},prbx_occ_tb,$(subst {files},tests/unit/$$run.f,$(RTL_SIMULATE))) \
	        > $(CHECKS_DIR)/occ_unit/$$run.log 2>&1; status=$$?; \
	    grep '^prbx_occ_tb:' $(CHECKS_DIR)/occ_unit/$$run.log | sed "s/^prbx_occ_tb:/$$run:/"; \
	    test $$status -eq 0 && grep -q '^BENCH PASS' $(CHECKS_DIR)/occ_unit/$$run.log \
	        || { grep -m5 ERROR $(CHECKS_DIR)/occ_unit/$$run.log; failed="$$failed $$run"; }; \
	done; test -z "$$failed" || { echo "FAIL:$$failed"; exit 1; }

# MACRO CLOCK GATES
# The two memory wrappers: one macro clock edge exactly in the cycles with an
# access or with scan_en high, and read data held through idle cycles.
MACRO_GATE_RUN = $(subst {top},prbx_macro_gate_tb,$(RTL_SIMULATE))

macro-gates:
	@mkdir -p $(CHECKS_DIR)/macro_gates
	@$(PIN) $(subst {files},tests/unit/prbx_macro_gate_tb.f,$(MACRO_GATE_RUN)) > $(CHECKS_DIR)/macro_gates/run.log 2>&1; status=$$?; \
	    grep '^prbx_macro_gate_tb:' $(CHECKS_DIR)/macro_gates/run.log; \
	    test $$status -eq 0 && grep -q '^BENCH PASS' $(CHECKS_DIR)/macro_gates/run.log \
	        || { grep -m5 ERROR $(CHECKS_DIR)/macro_gates/run.log; echo "FAIL: macro-gates"; exit 1; }

# SECTION PAYLOAD FORWARDING
# The section table alone: records inserted while their keys are looked up,
# and headers of one record whose regfile read meets the write-back of the
# one before on the same edge.
SECTION_FORWARD_RUN = $(subst {top},prbx_section_forward_tb,$(RTL_SIMULATE))

section-forward:
	@mkdir -p $(CHECKS_DIR)/section_forward
	@$(PIN) $(subst {files},tests/unit/prbx_section_forward_tb.f,$(SECTION_FORWARD_RUN)) > $(CHECKS_DIR)/section_forward/run.log 2>&1; status=$$?; \
	    grep '^prbx_section_forward_tb:' $(CHECKS_DIR)/section_forward/run.log; \
	    test $$status -eq 0 && grep -q '^BENCH PASS' $(CHECKS_DIR)/section_forward/run.log \
	        || { grep -m5 ERROR $(CHECKS_DIR)/section_forward/run.log; echo "FAIL: section-forward"; exit 1; }

# READ SIDE
# Reader, weight loader, crossing FIFOs, expander and east outputs behind a
# model of the gather's read port: every transfer and vector of each drain,
# their order, consecutive transfers with both readies high, and resets in
# mid-drain. Consecutive transfers are also required while weight writes come
# at every interval of 3 to 16 core cycles and every offset, or in packets,
# with dense section openings, at nine phases between the clocks.
READ_SIDE_RUN = $(subst {top},prbx_readside_tb,$(RTL_SIMULATE))

read-side:
	@mkdir -p $(CHECKS_DIR)/read_side
	@$(PIN) $(subst {files},tests/unit/prbx_readside_tb.f,$(READ_SIDE_RUN)) > $(CHECKS_DIR)/read_side/run.log 2>&1; status=$$?; \
	    grep '^prbx_readside_tb:' $(CHECKS_DIR)/read_side/run.log; \
	    test $$status -eq 0 && grep -q '^BENCH PASS' $(CHECKS_DIR)/read_side/run.log \
	        || { grep -m5 ERROR $(CHECKS_DIR)/read_side/run.log; echo "FAIL: read-side"; exit 1; }

# POWER-UP
# The shortest power-up of the PRBX interface note, section Resets, in cycles
# of each reset's own clock. Both four-state checks hold the resets for
# exactly these lengths.
POWER_UP_CORE_CYCLES = 16
POWER_UP_BF_CYCLES = 4

# CROSSING RESET AND FIFOS
# The crossing reset and both FIFOs at the widths and depths of the top's
# instances, under resets of either domain and both, stepped across a
# transfer or random, at eight seeds. The short power-up holds the resets for
# the power-up minimum from a random two-state start and from the unknown
# start of four-state simulation, the long one for 40 bf_clk cycles from the
# unknown start.
CROSSING_UNIT = $(PIN) python3 scripts/check_crossing_unit.py --simulate '$(RTL_SIMULATE_SEEDED)' --jobs 4 \
	--power-up-cycles $(POWER_UP_CORE_CYCLES),$(POWER_UP_BF_CYCLES)

crossing-unit:
	$(CROSSING_UNIT) --power-ups short:random,short:unknown,long:unknown --work $(CHECKS_DIR)/crossing_unit

# CLOCK CONTROLLERS WITH ROUTED DELAYS
# Delays of each corner written from the routed layout and its parasitics.
# scan_en falls and rises at every OCC_STEP ps of each source period, after
# a rising edge of that source. A pulse phase may differ from half the source
# period by OCC_TOLERANCE ps, the spread of rise and fall delays along the
# controller and its tree. At the control flops it is held to OCC_TOLERANCE
# around the whole phases measured at their own pins.
OCC_STEP ?= 5
OCC_TOLERANCE ?= 20
OCC_CORNERS ?= SS FF
OCC_TIMED = $(PIN) python3 scripts/check_occ_pulses.py --design $(DESIGN_JSON) --models $(MACRO_MODELS) \
	--simulate '$(GATE_TIMED_SIMULATE)' --step-ps $(OCC_STEP) --tolerance $(OCC_TOLERANCE) --timeout 3600

# A corner's delays are written again only when the layout or its
# parasitics are newer. The test stays in the shell, because a make
# prerequisite on the DEF would start the flow's own rules.
occ-timed:
	@status=0; for corner in $(OCC_CORNERS); do \
	    work=$(CHECKS_DIR)/occ_timed_$$corner; sdf=$$work/$(DESIGN).sdf; spef=$(PARASITICS_DIR)/$$corner.spef; mkdir -p $$work; \
	    if test -s $$sdf -a $$sdf -nt $(ROUTED_DEF) -a $$sdf -nt $$spef; then \
	        echo "occ-timed $$corner: delays of $$(date -r $$sdf '+%F %T') kept, newer than the layout and parasitics"; \
	    else \
	        echo "occ-timed $$corner: delays"; \
	        DESIGN=$(DESIGN) SDF_CORNER=$$corner SDF_DEF=$(ROUTED_DEF) SDF_SPEF=$$spef SDF_OUT=$$sdf \
	            $(PIN) $(CLOCK_TIMER) scripts/occ_timed_sdf.tcl > $$work/sdf.log 2>&1 \
	            && grep -q '^SDF WRITTEN' $$work/sdf.log || { tail -5 $$work/sdf.log; rm -f $$sdf; echo "FAIL: no $$corner delays"; exit 1; }; \
	    fi; \
	    echo "occ-timed $$corner: simulation"; \
	    $(OCC_TIMED) --netlist $(ROUTED_NETLIST) --chains $(SCAN_CHAINS) --sdf $$sdf --work $$work || status=1; \
	done; exit $$status

# UNKNOWN OUTPUTS
X_CHECK = $(PIN) python3 scripts/check_x_outputs.py --simulate '$(RTL_SIMULATE)' \
	--core-reset-cycles $(POWER_UP_CORE_CYCLES) --bf-reset-cycles $(POWER_UP_BF_CYCLES)

x-check:
	$(X_CHECK) --design $(DESIGN_JSON) --models models/asap7_cells.sv $(MACRO_MODELS) --work $(CHECKS_DIR)/x_check

# POINTER BOUNDS
# Every bench run on the RTL with checks bound into the two queues whose
# pointers could pass their arrays.
BOUNDS = $(PIN) python3 scripts/check_bounds.py --simulate '$(RTL_SIMULATE)' --models models/asap7_cells.sv $(MACRO_MODELS)

bounds:
	cd $(BENCH_ROOT) && $(BOUNDS) --design $(DESIGN_JSON) --work $(abspath $(CHECKS_DIR))/bounds

# IDLE MACRO OUTPUTS
# Every bench run on the RTL with each memory wrapper's read data X outside
# the cycle after its own read, where the gated macro holds its last word.
# The monitor counts regfile reads of the word written on the same edge.
IDLE_READ_X = $(PIN) python3 scripts/check_idle_read_x.py --simulate '$(call rtl_simulate_defining,PRBX_IDLE_READ_X)' \
	--models models/asap7_cells.sv $(MACRO_MODELS)

idle-read-x:
	cd $(BENCH_ROOT) && $(IDLE_READ_X) --design $(DESIGN_JSON) \
	    --monitors $(abspath tests/monitors/prbx_payload_collisions.sv) --work $(abspath $(CHECKS_DIR))/idle_read_x

# CLOCK TREES AND SCAN ENABLE
# Insertion and skew at SS in every mode, and scan_en's fall against the
# first capture edge and the control mux switch at SS and FF.
CLOCK_DEF ?= $(ROUTED_DEF)
CLOCK_SPEF ?= $(PARASITICS_DIR)/SS.spef
SCAN_ENABLE_CORNERS = SS=$(PARASITICS_DIR)/SS.spef FF=$(PARASITICS_DIR)/FF.spef
CLOCK_REPORT = $(PIN) python3 scripts/check_clock_tree.py --timer '$(CLOCK_TIMER)'

clock-report:
	$(CLOCK_REPORT) --design $(DESIGN) --def $(CLOCK_DEF) $(addprefix --mode ,$(MODE_SDC)) \
	    $(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF)) --scan-enable-sdc constraints/prbx_capture.sdc \
	    $(addprefix --scan-enable ,$(SCAN_ENABLE_CORNERS)) --work $(CHECKS_DIR)/clock_report

# THRESHOLD VOLTAGES AND UTILIZATION
VT_DEF ?= $(FLOW_DIR)/6_placed.def

vt-util:
	python3 scripts/check_vt_utilization.py --def $(VT_DEF)

# SPARE CELLS
# Every spare of the list where the spares stage put it, inputs tied and
# outputs open, and every logic cell within reach of a module, after routing.
SPARES_USED ?=
check-spares:
	python3 scripts/check_floorplan.py --spares-only --def $(ROUTED_DEF) --spares $(SPARES) \
	    $(if $(SPARES_USED),--used $(SPARES_USED))

# FAILING INPUTS
# Each check must reject its bad case for the stated reason, not merely stop.
FAIL_DIR = $(CHECKS_DIR)/fail
expect_failure = if $(1) > $(FAIL_DIR)/$(2).txt 2>&1; then cat $(FAIL_DIR)/$(2).txt; echo "$(2): not detected"; exit 1; fi; \
	grep -q '$(3)' $(FAIL_DIR)/$(2).txt || { cat $(FAIL_DIR)/$(2).txt; echo "$(2): failed for another reason"; exit 1; }; \
	echo "$(2): detected"; grep '^FAIL' $(FAIL_DIR)/$(2).txt

checks-fail: mutant-tests-fail
	@mkdir -p $(FAIL_DIR) $(FAIL_DIR)/unextended
	@$(call expect_failure,$(SCAN_SHIFT) --netlist tests/cases/scan_shift/netlist.v \
	    --chains tests/cases/scan_shift/scan_chains.txt --expect-chains 2 --work $(FAIL_DIR)/scan_shift,scan_shift,bits wrong)
	@grep -q 'on no chain' $(FAIL_DIR)/scan_shift.txt && echo "scan_shift: flop on no chain detected"
	@$(call expect_failure,$(OCC_PULSES) --netlist tests/cases/occ_pulses/netlist.v --captures 2 \
	    --work $(FAIL_DIR)/occ_pulses,occ_pulses,FAIL u_core_occ capture 0.*: 1 pulses)
	@$(call expect_failure,$(BOUNDS) --replace tests/cases/bounds/prbx_response.sv --tests config \
	    --work $(FAIL_DIR)/bounds,bounds,reads the response queue word 7)
	@$(call expect_failure,$(X_CHECK) --files tests/cases/x_check/prbx.sv --work $(FAIL_DIR)/x_check,x_check,UNKNOWN rsp_tvalid)
	@sed -e "s/ & (hold_extend == '0);/;/" -e "s/ | (bf_extend != '0) | / | /" rtl/prbx_crossing_reset.sv > $(FAIL_DIR)/unextended/prbx_crossing_reset.sv
	@test "$$(diff rtl/prbx_crossing_reset.sv $(FAIL_DIR)/unextended/prbx_crossing_reset.sv | grep -c '^>')" = 2 \
	    || { echo "x_check_unextended: the change matches no line of rtl/prbx_crossing_reset.sv"; exit 1; }
	@$(call expect_failure,$(X_CHECK) --design $(DESIGN_JSON) --models models/asap7_cells.sv $(MACRO_MODELS) \
	    --replace $(FAIL_DIR)/unextended/prbx_crossing_reset.sv --work $(FAIL_DIR)/x_check_unextended,x_check_unextended,UNKNOWN bw_tvalid)
	@python3 tests/cases/clock_tree/flat_clock_def.py > $(FAIL_DIR)/flat_clock.def
	@$(call expect_failure,$(CLOCK_REPORT) --def $(FAIL_DIR)/flat_clock.def \
	    --mode func=tests/cases/clock_tree/core_clk.sdc --work $(FAIL_DIR)/clock_report,clock_report,no clock tree)
	@python3 tests/cases/clock_tree/unannotated.py $(FAIL_DIR)/unannotated.def $(FAIL_DIR)/unannotated.spef
	@$(call expect_failure,$(CLOCK_REPORT) --def $(FAIL_DIR)/unannotated.def --mode func=tests/cases/clock_tree/core_clk.sdc \
	    --spef $(FAIL_DIR)/unannotated.spef --work $(FAIL_DIR)/unannotated,clock_unannotated,took no parasitics)
	@python3 tests/cases/scan_enable/late_scan_enable.py > $(FAIL_DIR)/late_scan_enable.v
	@$(call expect_failure,$(CLOCK_REPORT) --def $(FAIL_DIR)/late_scan_enable.v --scan-enable SS=none \
	    --scan-enable-sdc tests/cases/scan_enable/capture.sdc --work $(FAIL_DIR)/scan_enable,scan_enable,control core_clk: slack)
	@if $(PIN) $(subst {files},tests/cases/macro_gate/ungated.f,$(MACRO_GATE_RUN)) > $(FAIL_DIR)/macro_gate.txt 2>&1 \
	    && grep -q '^BENCH PASS' $(FAIL_DIR)/macro_gate.txt; then cat $(FAIL_DIR)/macro_gate.txt; echo "macro_gate: not detected"; exit 1; fi; \
	grep -q 'SRAM clock gave 1 edges with ce 0' $(FAIL_DIR)/macro_gate.txt \
	    || { cat $(FAIL_DIR)/macro_gate.txt; echo "macro_gate: failed for another reason"; exit 1; }; \
	echo "macro_gate: detected"; grep -m2 '^ERROR' $(FAIL_DIR)/macro_gate.txt
	@if $(PIN) $(subst {files},tests/cases/macro_gate/late_clock.f,$(MACRO_GATE_RUN)) > $(FAIL_DIR)/macro_gate_late.txt 2>&1 \
	    && grep -q '^BENCH PASS' $(FAIL_DIR)/macro_gate_late.txt; then cat $(FAIL_DIR)/macro_gate_late.txt; echo "macro_gate_late: not detected"; exit 1; fi; \
	grep -m1 '^ERROR' $(FAIL_DIR)/macro_gate_late.txt | grep -q 'full rate: .* read data' \
	    || { cat $(FAIL_DIR)/macro_gate_late.txt; echo "macro_gate_late: failed for another reason"; exit 1; }; \
	echo "macro_gate_late: detected"; grep -m2 '^ERROR' $(FAIL_DIR)/macro_gate_late.txt
	@if $(PIN) $(subst {files},tests/cases/section_forward/no_forwarding.f,$(SECTION_FORWARD_RUN)) > $(FAIL_DIR)/section_forward.txt 2>&1 \
	    && grep -q '^BENCH PASS' $(FAIL_DIR)/section_forward.txt; then cat $(FAIL_DIR)/section_forward.txt; echo "section_forward: not detected"; exit 1; fi; \
	grep -q 'looked up as .*, written' $(FAIL_DIR)/section_forward.txt \
	    || { cat $(FAIL_DIR)/section_forward.txt; echo "section_forward: failed for another reason"; exit 1; }; \
	echo "section_forward: detected"; grep -m2 'looked up as' $(FAIL_DIR)/section_forward.txt
	@sed "s/<= vectors_left + 4'(vector_done))/<= ((vectors_left + 4'(vector_done)) | 4'b0100))/" rtl/prbx_reader.sv > $(FAIL_DIR)/prbx_reader.sv
	@test "$$(diff rtl/prbx_reader.sv $(FAIL_DIR)/prbx_reader.sv | grep -c '^>')" = 1 \
	    || { echo "read_side: the change matches no line of rtl/prbx_reader.sv"; exit 1; }
	@sed 's#^rtl/prbx_reader.sv$$#$(FAIL_DIR)/prbx_reader.sv#' tests/unit/prbx_readside_tb.f > $(FAIL_DIR)/read_side.f
	@if $(PIN) $(subst {files},$(FAIL_DIR)/read_side.f,$(READ_SIDE_RUN)) > $(FAIL_DIR)/read_side.txt 2>&1 \
	    && grep -q '^BENCH PASS' $(FAIL_DIR)/read_side.txt; then tail -60 $(FAIL_DIR)/read_side.txt; echo "read_side: not detected"; exit 1; fi; \
	grep -q 'weight writes back to back: transfers not in consecutive' $(FAIL_DIR)/read_side.txt \
	    || { grep -m20 -E '^(ERROR|prbx_readside_tb)' $(FAIL_DIR)/read_side.txt; echo "read_side: failed for another reason"; exit 1; }; \
	echo "read_side: detected"; grep '^prbx_readside_tb: weight writes' $(FAIL_DIR)/read_side.txt | grep -v ': 0 of '
	@sed 's/core_pointer_clear <= hold & acknowledge_seen;/core_pointer_clear <= hold;/' rtl/prbx_crossing_reset.sv \
	    > $(FAIL_DIR)/prbx_crossing_reset.sv
	@test "$$(diff rtl/prbx_crossing_reset.sv $(FAIL_DIR)/prbx_crossing_reset.sv | grep -c '^>')" = 1 \
	    || { echo "crossing_unit: the change matches no line of rtl/prbx_crossing_reset.sv"; exit 1; }
	@$(call expect_failure,$(CROSSING_UNIT) --replace $(FAIL_DIR)/prbx_crossing_reset.sv --tests core --power-ups short:random \
	    --seeds 1 --work $(FAIL_DIR)/crossing_unit,crossing_unit,write pointer cleared while the bf side is out)
	@$(call expect_failure,$(CROSSING_UNIT) --replace $(FAIL_DIR)/unextended/prbx_crossing_reset.sv --tests core --power-ups short:unknown \
	    --seeds 1 --work $(FAIL_DIR)/crossing_unit_unextended,crossing_unit_unextended,unknown value on the .* side after reset)
	@$(call expect_failure,$(IDLE_READ_X) --replace tests/cases/idle_read_x/prbx_weight_loader.sv --tests workload \
	    --work $(FAIL_DIR)/idle_read_x,idle_read_x,FAIL workload: .*vector ...xxxxxxxx)
	@$(call expect_failure,python3 scripts/check_vt_utilization.py --def tests/cases/vt_util/slvt_heavy.def,vt_util,SLVT share)
	@$(call expect_failure,$(VIEWS_CHECK) --def tests/cases/views/block.def --lef tests/cases/views/moved_pin.lef --sdc func=tests/cases/views/wrong_name.sdc \
	    --sdc changed=tests/cases/views/changed_budget.sdc --project-sdc changed=tests/cases/views/block.sdc \
	    --netlist tests/cases/views/block.v --work $(FAIL_DIR)/views,views,pin fh_tvalid moved)
	@grep -q 'wrong_name.sdc: .*matches nothing' $(FAIL_DIR)/views.txt && echo "views: unmatched name detected"
	@grep -q 'changed_budget.sdc differs from' $(FAIL_DIR)/views.txt && grep -q 'set_false_path has no reason' $(FAIL_DIR)/views.txt \
	    && echo "views: changed budget and missing reason detected"
