# Release 2.2: release 2.1 judged with a stronger bench and the core reset timed in sign-off

.PHONY: lp-eco2-src

# Patched copy of the sources
# Release 2.1's copy takes the bench's patch, and copies of the functional constraints take theirs; release 2.1's
# sources, bench and constraints stay as they are.
LP_ECO2 := $(B)/lp_eco2
LP_ECO2_SRC := $(LP_ECO2)/src
LP_ECO2_PATCHES := $(sort $(wildcard lp_eco2/bench*.patch))
LP_ECO2_SDC_PATCH := lp_eco2/constraints.patch
LP_ECO2_DESIGN := $(LP_ECO2_SRC)/design.json
LP_ECO2_SDC := $(LP_ECO2_SRC)/constraints/acq_func.sdc
LP_ECO2_EXCEPTIONS := constraints/acq_lp_eco2_reset_exceptions.sdc
LP_ECO2_SRAM_MODELS = $(sort $(wildcard $(LP_ECO2_SRC)/tb/models/*.v))
LP_ECO2_MODEL_ARGS = $(LP_ECO2_SRAM_MODELS:%=--model %) $(KIT_MODELS:%=--library %)

$(LP_ECO2_SRC)/key: $(LP_ECO_DESIGN) FORCE
	$(call content_key,$(LP_ECO2_PATCHES) $(LP_ECO2_SDC_PATCH) $(LP_ECO_DESIGN) constraints/acq_func.sdc constraints/acq_crossings.sdc \
	  $(shell find $(LP_ECO_SRC)/rtl $(LP_ECO_SRC)/tb -type f 2>/dev/null | sort),$(LP_ECO2_SRC))

$(LP_ECO2_DESIGN): $(LP_ECO2_SRC)/key
	@echo "lp-eco2: applying $(LP_ECO2_PATCHES) $(LP_ECO2_SDC_PATCH) to a copy of release 2.1's sources in $(LP_ECO2_SRC)"
	@rm -rf $(LP_ECO2_SRC)/rtl $(LP_ECO2_SRC)/tb $(LP_ECO2_SRC)/constraints $@
	mkdir -p $(LP_ECO2_SRC)/constraints
	cp -r $(LP_ECO_SRC)/rtl $(LP_ECO_SRC)/tb $(LP_ECO2_SRC)/
	cp constraints/acq_func.sdc constraints/acq_crossings.sdc $(LP_ECO2_SRC)/constraints/
	for patch in $(LP_ECO2_PATCHES) $(LP_ECO2_SDC_PATCH); do patch -p1 --no-backup-if-mismatch -d $(LP_ECO2_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); old, new = sys.argv[2] + "/", sys.argv[3] + "/"; \
	  move = lambda files: [new + f[len(old):] if f.startswith(old) else f for f in files]; \
	  d["files"] = move(d["files"]); d["bench"]["files"] = move(d["bench"]["files"]); d["flow"]["sdc"] = [sys.argv[4]]; \
	  json.dump(d, open(sys.argv[5], "w"), indent=2)' $(LP_ECO_DESIGN) $(LP_ECO_SRC) $(LP_ECO2_SRC) $(LP_ECO2_SDC) $@

lp-eco2-src: $(LP_ECO2_DESIGN)

# The bench's twelve runs on the patched copy, each of which must pass
.PHONY: reset-cases-lp-eco2 expiry-bench-lp-eco2 range-sim-lp-eco2
reset-cases-lp-eco2: $(LP_ECO2_DESIGN)
	python3 tests/reset_cases.py --design $(LP_ECO2_DESIGN) $(LP_ECO2_MODEL_ARGS) --period $(CLK_PERIOD) \
	  --out $(B)/reset_cases/lp_eco2 --simulator "$(SIMULATE)"

# The expiry's unit bench and the range simulation on the 2.2 sources
expiry-bench-lp-eco2: $(LP_ECO2_DESIGN)
	$(call expiry_run,lp_eco2,$(LP_ECO2_DESIGN),$(LP_ECO2_SRC)/tb/acq_expiry_harness.sv)
	@test "$$(cat $(EXPIRY)/lp_eco2.exit)" = 0 && grep -qx 'BENCH PASS' $(EXPIRY)/lp_eco2.log && ! grep -q 'BENCH FAIL' $(EXPIRY)/lp_eco2.log \
	  || { echo "expiry: bench FAILED on the 2.2 sources"; exit 1; }
	@echo "expiry: bench passed on the 2.2 sources"

range-sim-lp-eco2: $(LP_ECO2_DESIGN)
	$(RANGE_SIM) --design $(LP_ECO2_DESIGN) --bench $(LP_ECO2_SRC)/tb/acq_range_tb.sv --cases all --out $(B)/range/lp_eco2

# The functional constraints without the reset exceptions, for the ECO and the timing that finds the paths to prove
LP_ECO2_SDC_BARE := $(LP_ECO2)/bare/constraints/acq_func.sdc

$(LP_ECO2_SDC_BARE): $(LP_ECO2_DESIGN)
	@mkdir -p $(@D)
	cp $(LP_ECO2_SRC)/constraints/acq_crossings.sdc $(@D)/
	grep -v '^source $(LP_ECO2_EXCEPTIONS)$$' $(LP_ECO2_SDC) > $@
	@! grep -q 'reset_exceptions' $@ || { echo "lp-eco2: $@ still reads the reset exceptions"; exit 1; }
