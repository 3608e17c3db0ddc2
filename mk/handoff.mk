# Hand-off read-back, included by the Makefile

HANDOFF_CHECK := $(B)/handoff_check
HANDOFF_TIMER ?= $(RUN_LAYOUT)
HANDOFF_CHECK_ARGS = --handoff $(B)/handoff --build $(B) --sram-lib $(SRAM_LIB_DIR) --sram-lef $(SRAM_LEF_DIR) \
  --timer "$(HANDOFF_TIMER)"

.PHONY: check-handoff check-handoff-selftest

# Both revisions' views against their final layouts and each other, and each model against flat timing
check-handoff:
	python3 scripts/check_handoff.py $(HANDOFF_CHECK_ARGS) --out $(HANDOFF_CHECK)

# The same check on a copy of the base abstract with one pin moved, which must fail
check-handoff-selftest:
	python3 scripts/check_handoff.py $(HANDOFF_CHECK_ARGS) --out $(HANDOFF_CHECK)/selftest \
	  --selftest tests/cases/handoff_bad/moved_pin.txt
