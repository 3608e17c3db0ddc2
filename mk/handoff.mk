# Hand-off read-back, included by the Makefile

HANDOFF_CHECK := $(B)/handoff_check
HANDOFF_TIMER ?= $(RUN_LAYOUT)
HANDOFF_CHECK_ARGS = --handoff $(B)/handoff --build $(B) --sram-lib $(SRAM_LIB_DIR) --sram-lef $(SRAM_LEF_DIR) \
  --timer "$(HANDOFF_TIMER)"
HANDOFF_BAD_CASES := moved_pin moved_pin_lp overlap_rectangle overlap_missing reset_arc reset_arc_missing \
  reset_arc_lp_eco2 reset_budget_lp_eco2 reset_setup_lp_eco2 min_period_lp_eco2 clear_arcs_lp_eco2 moved_pin_lp_eco2 moved_supply_lp_eco2 \
  moved_spare_lp_eco3

.PHONY: check-handoff check-handoff-selftest

# Every revision's views against its final layout and the others', and each model against flat timing
check-handoff:
	python3 scripts/check_handoff.py $(HANDOFF_CHECK_ARGS) --out $(HANDOFF_CHECK)

# The same check on copies of the views with one fault each, every one of which must fail
check-handoff-selftest:
	@for case in $(HANDOFF_BAD_CASES); do \
	  python3 scripts/check_handoff.py $(HANDOFF_CHECK_ARGS) --out $(HANDOFF_CHECK)/selftest/$$case \
	    --selftest tests/cases/handoff_bad/$$case.txt || exit 1; done
