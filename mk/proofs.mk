# MUTANT PROOFS
# A survivor of the mutants check whose argument holds at its unit's ports is proved there: a miter compares
# the unit with a copy that carries the mutation, from a start of zeros as in the mutants check. The
# assumptions of each miter are the unit's interface rules from the plan. mutant-proofs-fail runs the same
# miters against mutations that do change a port, and each must fail.
PROOF_DIR ?= build/proofs
PROOF_RTL = rtl/prbx_pkg.sv

.PHONY: mutant-proofs mutant-proofs-fail

# prove NAME UNIT MUTATION RESULT: stage the sources, apply the sed MUTATION to a copy of rtl/UNIT.sv, run
# tests/proofs/NAME.sby and require DONE (RESULT)
define prove
	@rm -rf $(PROOF_DIR)/$(1) && mkdir -p $(PROOF_DIR)/$(1)
	@cp $(PROOF_RTL) rtl/$(2).sv tests/proofs/$(2)_miter.sv tests/proofs/$(1).sby $(PROOF_DIR)/$(1)/
	@sed -e 's/^module $(2)$$/module $(2)_mutant/' -e '$(3)' rtl/$(2).sv > $(PROOF_DIR)/$(1)/$(2)_mutant.sv
	@test "$$(diff rtl/$(2).sv $(PROOF_DIR)/$(1)/$(2)_mutant.sv | grep -c '^>')" = 2 \
	    || { echo "$(1): the mutation matches no line of rtl/$(2).sv"; exit 1; }
	@(cd $(PROOF_DIR)/$(1) && $(PIN) sby -f $(1).sby > sby.log 2>&1); \
	    grep 'summary: engine\|failed assertion\|DONE' $(PROOF_DIR)/$(1)/sby.log | sed 's/^SBY [0-9:]* //'; \
	    grep -q 'DONE ($(4)' $(PROOF_DIR)/$(1)/sby.log || { echo "$(1): expected $(4)"; exit 1; }
endef

# previous_entry resets to 95 instead of NO_ENTRY (127)
ENTRY_RESET = s/previous_entry\[layer\] <= NO_ENTRY;/previous_entry[layer] <= {NO_ENTRY[6], !NO_ENTRY[5], NO_ENTRY[4:0]};/
# previous_entry also takes the words of a PRB read a second time
REPEAT_READ = s/arrive \&\& !next_valid \&\& read_present\[layer\]/arrive \&\& read_present[layer]/

mutant-proofs:
	$(call prove,reader_entry_reset,prbx_reader,$(ENTRY_RESET),PASS)
	$(call prove,reader_repeat_read,prbx_reader,$(REPEAT_READ),PASS)

# previous_entry resets to entry 0, and previous_entry takes only the words of a second read
mutant-proofs-fail:
	$(call prove,reader_entry_reset,prbx_reader,s/previous_entry\[layer\] <= NO_ENTRY;/previous_entry[layer] <= NO_ENTRY ^ NO_ENTRY;/,FAIL)
	$(call prove,reader_repeat_read,prbx_reader,s/arrive \&\& !next_valid \&\& read_present\[layer\]/arrive \&\& next_valid \&\& read_present[layer]/,FAIL)
