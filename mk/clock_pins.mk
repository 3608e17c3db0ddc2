# Clock edges at the SRAM clock pins of a final netlist against the cycles that select each port

.PHONY: clock-pin-check clock-pin-check-selftest

# The netlist has no prerequisite, so that a fault planted in it stays and no layout stage runs again
CLOCK_PIN_NETLIST ?= $(FINAL_V)
CLOCK_PIN_OUT ?= $(B)/clock_pins/$(OUTLINE)
# Release 2.1's bench knows its two-beat FLUSH, and runs on release 2.2's netlist as well
CLOCK_PIN_BENCH ?= $(if $(filter lp_eco lp_eco2 lp_eco3,$(OUTLINE)),$(LP_ECO_SRC)/tb/acq_tb.sv,tb/acq_tb.sv)
CLOCK_PIN_CHECK = python3 scripts/clock_pin_check.py --netlist $(CLOCK_PIN_NETLIST) $(MODEL_ARGS) \
  --period-ns $(CLK_PERIOD) --simulator "$(SIMULATE_GATES)" --bench $(CLOCK_PIN_BENCH)

clock-pin-check:
	@test -f $(CLOCK_PIN_NETLIST) || { echo "clock_pin_check: FAILED, no netlist at $(CLOCK_PIN_NETLIST)"; exit 1; }
	$(CLOCK_PIN_CHECK) --out $(CLOCK_PIN_OUT)

# Each fault is planted in a copy of the netlist and must fail the check as a port mismatch
clock-pin-check-selftest:
	@test -f $(CLOCK_PIN_NETLIST) || { echo "clock_pin_check: FAILED, no netlist at $(CLOCK_PIN_NETLIST)"; exit 1; }
	$(CLOCK_PIN_CHECK) --selftest --out $(CLOCK_PIN_OUT)_selftest
