# Long simulation across the propagation range

.PHONY: range-sim range-sim-selftest

# Strobes up to 2^24 + 2^20 samples after the snapshot's start, about a minute of simulation
RANGE_SIM = python3 scripts/range_sim.py --design $(DESIGN_JSON) $(MODEL_ARGS) --simulator "$(SIMULATE_FOUR_STATE)"

range-sim:
	$(RANGE_SIM) --out $(B)/range

# The bench expects RANGE one sample late and must fail, and a RANGE record changed to OK must fail the model check
range-sim-selftest:
	$(RANGE_SIM) --out $(B)/range/selftest --selftest
