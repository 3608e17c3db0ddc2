# Release 2.1's reset cases

.PHONY: reset-start reset-start-2.0 reset-cases reset-cases-2.0

RESET_CASES := $(B)/reset_cases
RESET_DESIGN ?= $(LP_ECO_DESIGN)

# Ports from power-up with rst_n low, in four states
# $(1): design description, $(2): name of the run
define reset_start
	@mkdir -p $(RESET_CASES)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(1) > $(RESET_CASES)/$(2).f
	@printf '%s\n' $(SRAM_MODELS) $(KIT_MODELS:%=-v %) tests/reset_start_tb.sv >> $(RESET_CASES)/$(2).f
	@echo "reset_start: simulating $(1)"
	$(SIMULATE_FOUR_STATE) --top reset_start_tb -f $(RESET_CASES)/$(2).f > $(RESET_CASES)/$(2).log 2>&1; \
	  echo "reset_start: exit $$?" >> $(RESET_CASES)/$(2).log
	@grep -h '^reset_start:\|^RESET START' $(RESET_CASES)/$(2).log
endef

reset-start: $(RESET_DESIGN)
	$(call reset_start,$(RESET_DESIGN),start)
	@grep -qx 'reset_start: exit 0' $(RESET_CASES)/start.log && grep -qx 'RESET START PASS' $(RESET_CASES)/start.log

# Release 2.0 clears the ports at the first edge, so they are unknown before it
reset-start-2.0: $(LP_DESIGN)
	$(call reset_start,$(LP_DESIGN),start_2.0)
	@grep -q '^reset_start: just before the first edge of clk: .*expected all known and low' $(RESET_CASES)/start_2.0.log \
	  && grep -q '^RESET START FAIL' $(RESET_CASES)/start_2.0.log \
	  || { echo "reset_start: release 2.0 did not fail before the first edge"; exit 1; }
	@echo "reset_start: release 2.0 failed before the first edge, as recorded"

# The bench's runs on the patched copy, each of which must pass
reset-cases: $(LP_ECO_DESIGN)
	python3 tests/reset_cases.py --design $(LP_ECO_DESIGN) $(MODEL_ARGS) --period $(CLK_PERIOD) \
	  --out $(RESET_CASES)/src --simulator "$(SIMULATE)"

# The same runs on release 2.0's RTL under the released rules, which must end as the erratum's record gives
reset-cases-2.0: $(LP_ECO_BEFORE_DESIGN)
	python3 tests/reset_cases.py --design $(LP_ECO_BEFORE_DESIGN) $(MODEL_ARGS) --period $(CLK_PERIOD) \
	  --plusarg +rules=released --record tests/cases/reset_cases_2.0/first_failures.tsv \
	  --out $(RESET_CASES)/before --simulator "$(SIMULATE)"
