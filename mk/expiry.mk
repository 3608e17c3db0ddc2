# Peak expiry bench of the wake controller and propagation

.PHONY: expiry-bench expiry-bench-base

EXPIRY := $(B)/expiry
EXPIRY_BENCH := tb/acq_expiry_tb.sv
EXPIRY_SECONDS := 120

# Write the file list and run the bench
# $(1): run name, $(2): design description, $(3): harness
define expiry_run
	@mkdir -p $(EXPIRY)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(2) > $(EXPIRY)/$(1).f
	@printf '%s\n' $(3) $(EXPIRY_BENCH) $(sort $(wildcard tb/models/*.v)) >> $(EXPIRY)/$(1).f
	@printf '%s\n' -v $(KIT_CELLS)/primitives.v -v $(KIT_CELLS)/sky130_fd_sc_hd.v >> $(EXPIRY)/$(1).f
	@echo "expiry: running the bench on $(2) with $(3)"
	@start=$$(date +%s); timeout $(EXPIRY_SECONDS) $(SIMULATE_FOUR_STATE) --top acq_expiry_tb -f $(EXPIRY)/$(1).f \
	  > $(EXPIRY)/$(1).log 2>&1; status=$$?; \
	  grep -E '^expiry: (case [a-z_]+ (PASS|FAIL)|FAIL |summary)|^BENCH ' $(EXPIRY)/$(1).log; \
	  echo "expiry: simulator exit $$status after $$(( $$(date +%s) - start )) s, log $(EXPIRY)/$(1).log"; \
	  echo $$status > $(EXPIRY)/$(1).exit
endef

# Patched sources: every case must pass
expiry-bench: $(ECO_DESIGN)
	$(call expiry_run,patched,$(ECO_DESIGN),$(ECO_SRC)/tb/acq_expiry_harness.sv)
	@test "$$(cat $(EXPIRY)/patched.exit)" = 0 && grep -qx 'BENCH PASS' $(EXPIRY)/patched.log \
	  && ! grep -q 'BENCH FAIL' $(EXPIRY)/patched.log \
	  || { echo "expiry: bench FAILED on the patched sources"; exit 1; }
	@echo "expiry: bench passed on the patched sources"

# Release 1.0 sources: the bench must fail, with wrong records in the wrapped window and for the
# old snapshot only. The flag probes read 0 there, so flag checks may fail in any case.
expiry-bench-base:
	$(call expiry_run,base,$(DESIGN_JSON),tb/acq_expiry_harness.sv)
	@log=$(EXPIRY)/base.log; \
	  grep -qx 'BENCH FAIL' $$log && ! grep -q 'BENCH PASS' $$log && grep -q '^expiry: summary' $$log \
	    || { echo "expiry: the bench did not run to a BENCH FAIL on the 1.0 sources"; exit 1; }; \
	  echo "expiry: cases failed on the 1.0 sources: $$(sed -n 's/^expiry: case \([a-z_]*\) FAIL.*/\1/p' $$log | xargs)"; \
	  for name in wrapped old_snapshot; do \
	    grep -q "^expiry: FAIL $$name: port: " $$log || { echo "expiry: $$name shows no wrong record on 1.0"; exit 1; }; \
	  done; \
	  other=$$(grep -E '^expiry: FAIL [a-z_]+: (port|bench): ' $$log | grep -v -E '^expiry: FAIL (wrapped|old_snapshot): '); \
	  if [ -n "$$other" ]; then echo "expiry: unexpected failures on 1.0:"; echo "$$other"; exit 1; fi
	@echo "expiry: bench failed on the 1.0 sources as expected, wrong records in wrapped and old_snapshot only"
