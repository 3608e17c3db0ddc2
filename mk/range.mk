# Long simulation across the propagation range

.PHONY: range-sim range-sim-base range-sim-erratum range-sim-selftest

# The ECO revision's sources come from the patched copy
ifndef ECO_DESIGN
include mk/eco.mk
endif

# Each case is about half a minute of simulation
RANGE_SIM = python3 scripts/range_sim.py $(MODEL_ARGS) --simulator "$(SIMULATE_FOUR_STATE)"

# Every case on the ECO revision
range-sim: $(ECO_DESIGN)
	$(RANGE_SIM) --design $(ECO_DESIGN) --cases all --out $(B)/range/eco

# Strobes up to 2^24 + 2^20 samples after the snapshot's start on the 1.0 RTL
range-sim-base:
	$(RANGE_SIM) --design $(DESIGN_JSON) --cases base --out $(B)/range/base

# The expiry cases on the 1.0 RTL, which pass only when the wrapped window gives OK records
range-sim-erratum:
	$(RANGE_SIM) --design $(DESIGN_JSON) --cases expiry --erratum --out $(B)/range/erratum

# The bench expects RANGE one sample late and must fail, and a RANGE record changed to OK must fail the model check
range-sim-selftest:
	$(RANGE_SIM) --design $(DESIGN_JSON) --out $(B)/range/selftest --selftest
