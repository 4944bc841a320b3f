# MUTANT SURVIVOR TESTS
# Unit tests at the reader's and the section table's own ports, for rules
# that the block's bench does not reach. mutant-tests-fail applies each
# survivor by sed to a copy of its unit, and each test must then fail on
# the rule that it checks.
.PHONY: reader-unit section-queue mutant-tests-fail

# unit_bench NAME TOP: run tests/unit/TOP.sv from tests/unit/TOP.f and require BENCH PASS
define unit_bench
	@mkdir -p $(CHECKS_DIR)/$(1)
	@$(PIN) $(subst {files},tests/unit/$(2).f,$(subst {top},$(2),$(RTL_SIMULATE))) > $(CHECKS_DIR)/$(1)/run.log 2>&1; status=$$?; \
	    grep '^$(2):' $(CHECKS_DIR)/$(1)/run.log; \
	    test $$status -eq 0 && grep -q '^BENCH PASS' $(CHECKS_DIR)/$(1)/run.log \
	        || { grep -m5 ERROR $(CHECKS_DIR)/$(1)/run.log; echo "FAIL: $(1)"; exit 1; }
endef

# READER PORTS
# The reader alone behind models of the gather's read port and the weight
# loader, with the IQ FIFO full in patterns from never to mostly. Every read
# of a PRB made before any item of the PRB ahead of it has left must be the
# early read for flags, while an opener there still waits for its vector.
reader-unit:
	$(call unit_bench,reader_unit,prbx_reader_tb)

# SECTION TABLE WITH A FULL INSERT QUEUE
# Lookups every second cycle hold every second pop while records arrive at
# two a cycle, and one entry is freed at each cycle of that, for every
# entry. A record refused while the queue is full must leave no entry taken.
section-queue:
	$(call unit_bench,section_queue,prbx_section_queue_tb)

# FAILING INPUTS
# mutant_fails NAME TOP UNIT MUTATION MESSAGE: apply the sed MUTATION to a copy of rtl/UNIT.sv, run TOP on
# it and require a failure whose log holds MESSAGE
define mutant_fails
	@mkdir -p $(FAIL_DIR)/$(1)
	@sed -e "$(4)" rtl/$(3).sv > $(FAIL_DIR)/$(1)/$(3).sv
	@test "$$(diff rtl/$(3).sv $(FAIL_DIR)/$(1)/$(3).sv | grep -c '^>')" = 1 \
	    || { echo "$(1): the mutation matches no line of rtl/$(3).sv"; exit 1; }
	@sed 's#^rtl/$(3).sv$$#$(FAIL_DIR)/$(1)/$(3).sv#' tests/unit/$(2).f > $(FAIL_DIR)/$(1)/$(2).f
	@grep -q '^$(FAIL_DIR)/$(1)/$(3).sv$$' $(FAIL_DIR)/$(1)/$(2).f \
	    || { echo "$(1): tests/unit/$(2).f does not list rtl/$(3).sv"; exit 1; }
	@if $(PIN) $(subst {files},$(FAIL_DIR)/$(1)/$(2).f,$(subst {top},$(2),$(RTL_SIMULATE))) > $(FAIL_DIR)/$(1).txt 2>&1 \
	    && grep -q '^BENCH PASS' $(FAIL_DIR)/$(1).txt; then grep '^$(2):' $(FAIL_DIR)/$(1).txt; echo "$(1): not detected"; exit 1; fi; \
	grep -q '$(5)' $(FAIL_DIR)/$(1).txt \
	    || { grep -m10 -E '^(ERROR|$(2))' $(FAIL_DIR)/$(1).txt; echo "$(1): failed for another reason"; exit 1; }; \
	echo "$(1): detected"; grep -m2 '$(5)' $(FAIL_DIR)/$(1).txt
endef

# The survivors as the mutants check drew them: the read_ahead comparison
# stuck at 1, and queue_room_one stuck at 1 in the second record's take of
# entry 6 alone. The reader test must also fail on the earlier read_in_time
# survivor, bit 2 of the vector balance stuck at 1.
READ_AHEAD_ALWAYS = s/read_ahead = !next_valid \&\& (4'(openers_left) > vectors_left);/read_ahead = !next_valid \&\& 1'b1;/
READ_IN_TIME_BIT_2 = s/<= vectors_left + 4'(vector_done))/<= ((vectors_left + 4'(vector_done)) | 4'b0100))/
QUEUE_ROOM_ENTRY_6 = s/: (first_free\[e\] \&\& queue_room_one));/: (first_free[e] \&\& (queue_room_one || e == 6)));/

mutant-tests-fail:
	$(call mutant_fails,reader_unit,prbx_reader_tb,prbx_reader,$(READ_AHEAD_ALWAYS),read before any item of PRB)
	$(call mutant_fails,reader_unit_in_time,prbx_reader_tb,prbx_reader,$(READ_IN_TIME_BIT_2),read again for its words while an opener)
	$(call mutant_fails,section_queue,prbx_section_queue_tb,prbx_section_table,$(QUEUE_ROOM_ENTRY_6),the table refuses records with)
