# Proof of the reset exceptions of release 2.2

.PHONY: reset-endpoints reset-exceptions reset-exceptions-update reset-exceptions-check reset-exceptions-selftest \
  reset-exceptions-faults reset-xinject reset-xinject-selftest

# Final layout, bench folder and functional constraints that source the exceptions
# Release 2.2's by default; OUTLINE=lp_eco3 proves release 2.3's own exceptions on its final netlist.
RESET_PROOF_RELEASE := $(if $(filter lp_eco3,$(OUTLINE)),lp_eco3,lp_eco2)
RESET_PROOF_LAYOUT ?= $(B)/layout_$(RESET_PROOF_RELEASE)/final
RESET_PROOF_SRC ?= $(B)/$(RESET_PROOF_RELEASE)/src
RESET_PROOF_FUNC_SDC ?= $(RESET_PROOF_SRC)/constraints/acq_func.sdc
RESET_PROOF_DIR ?= $(B)/reset_proof
RESET_PROOF_EXCEPTIONS ?= constraints/acq_$(RESET_PROOF_RELEASE)_reset_exceptions.sdc
RESET_PROOF_UPDATE := make reset-exceptions-update$(if $(filter lp_eco3,$(OUTLINE)), OUTLINE=lp_eco3)
RESET_PROOF := $(RESET_PROOF_DIR)/$(notdir $(patsubst %/,%,$(dir $(RESET_PROOF_LAYOUT))))
RESET_PROOF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RESET_PROOF_NETLIST = $(abspath $(RESET_PROOF_LAYOUT)/final.v)

# The layout tool's timer read these paths from 0.38 ns worse to 0.16 ns better than the sign-off's on release
# 2.1's layout, so endpoints within 0.2 ns of a miss are listed and proved as well.
RESET_PROOF_MARGIN := 0.2

# Constraints without the exceptions
# The copy drops the line that sources the exceptions and keeps the files that the constraints source beside
# themselves. Files of other folders are named by their absolute paths, so that no stage of theirs runs from here.
RESET_PROOF_SDC := $(RESET_PROOF)/constraints/$(notdir $(RESET_PROOF_FUNC_SDC))
RESET_PROOF_SDC_INPUTS = $(sort $(wildcard $(abspath $(dir $(RESET_PROOF_FUNC_SDC)))/*.sdc))
RESET_PROOF_SDC_FILES = $(RESET_PROOF_SDC_INPUTS:$(abspath $(dir $(RESET_PROOF_FUNC_SDC)))/%=$(RESET_PROOF)/constraints/%) \
  constraints/acq_common.sdc
RESET_PROOF_SOURCE_LINE := source $(RESET_PROOF_EXCEPTIONS)

$(RESET_PROOF_SDC): $(RESET_PROOF_SDC_INPUTS)
	@test -f $(RESET_PROOF_FUNC_SDC) || { echo "reset_proof: FAILED, no $(RESET_PROOF_FUNC_SDC); run make lp-$(subst _,-,$(RESET_PROOF_RELEASE))-src"; exit 1; }
	@lines=$$(grep -c -x '$(RESET_PROOF_SOURCE_LINE)' $(RESET_PROOF_FUNC_SDC)); test "$$lines" = 1 \
	  || { echo "reset_proof: FAILED, $(RESET_PROOF_FUNC_SDC) holds $$lines lines '$(RESET_PROOF_SOURCE_LINE)', not 1"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	cp $(RESET_PROOF_SDC_INPUTS) $(@D)/
	grep -v -x '$(RESET_PROOF_SOURCE_LINE)' $(RESET_PROOF_FUNC_SDC) > $@
	@echo "reset_proof: $@ is $(RESET_PROOF_FUNC_SDC) without its exceptions"

# Parasitics of a corner: the layout's own, else typical ones extracted from its database
reset_proof_spef = $(if $(wildcard $(RESET_PROOF_LAYOUT)/final.$(1).spef),$(abspath $(RESET_PROOF_LAYOUT)/final.$(1).spef),$(RESET_PROOF)/final.$(1).spef)
RESET_PROOF_SPEFS = $(foreach corner,$(RESET_PROOF_CORNERS),$(call reset_proof_spef,$(corner)))
RESET_PROOF_ENDPOINTS := $(RESET_PROOF_CORNERS:%=$(RESET_PROOF)/endpoints/%.tsv)
RESET_PROOF_VIEWS = --liberty $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS:%=--sram-liberty %)
RESET_PROOF_RUNS = --runs $(RESET_XINJECT)/rtl --runs $(RESET_XINJECT)/netlist
RESET_EXCEPTIONS = python3 scripts/reset_exceptions.py

$(RESET_PROOF)/final.%.spef: $(abspath $(RESET_PROOF_LAYOUT)/final.odb) $(SRAM_LIBS) scripts/typical_spef.tcl
	@mkdir -p $(@D)
	@echo "reset_proof: extracting typical parasitics of $(RESET_PROOF_LAYOUT)"
	ACQ_IN=$< ACQ_SRAM_LIB=$(SRAM_LIB_DIR) ACQ_SPEF=$@ ACQ_THREADS=$(THREADS) \
	  $(RUN_LAYOUT) $(RESET_PROOF)/spef.log scripts/typical_spef.tcl > $(RESET_PROOF)/spef.stdout 2>&1 \
	  || { tail -20 $(RESET_PROOF)/spef.log; exit 1; }

# Reset endpoints at each corner from the layout tool's timer
$(RESET_PROOF)/endpoints/key: $(RESET_PROOF_SPEFS) $(RESET_PROOF_SDC) $(SRAM_LIBS) FORCE
	$(call content_key,$(RESET_PROOF_NETLIST) $(RESET_PROOF_SPEFS) $(RESET_PROOF_SDC_FILES) $(SRAM_LIBS) \
	  scripts/reset_endpoints.tcl tools/tools.mk,$(RESET_PROOF_MARGIN) $(RESET_PROOF_CORNERS))

$(RESET_PROOF)/endpoints/%.tsv: $(RESET_PROOF)/endpoints/key
	@echo "reset_endpoints: timing $(RESET_PROOF_NETLIST) at $*"
	ACQ_CORNER=$* ACQ_MARGIN=$(RESET_PROOF_MARGIN) ACQ_OUT=$@ ACQ_SRAM_LIB=$(SRAM_LIB_DIR) \
	  ACQ_NETLIST=$(RESET_PROOF_NETLIST) ACQ_SPEF=$(call reset_proof_spef,$*) ACQ_SDC=$(RESET_PROOF_SDC) \
	  $(RUN_LAYOUT) $(@D)/$*.tool.log scripts/reset_endpoints.tcl > $(@D)/$*.log 2>&1; status=$$?; \
	  grep -h '^reset_endpoints:' $(@D)/$*.log; test $$status -eq 0 && test -s $@

reset-endpoints: $(RESET_PROOF_ENDPOINTS)

# Endpoints by class, and the registers without a clear for the four-state run
$(RESET_PROOF)/list/registers.txt: $(RESET_PROOF_ENDPOINTS) scripts/reset_exceptions.py
	$(RESET_EXCEPTIONS) list --netlist $(RESET_PROOF_NETLIST) $(RESET_PROOF_VIEWS) $(RESET_PROOF_ENDPOINTS:%=--endpoints %) \
	  --out $(@D)

# Four-state run of the bench with those registers unknown at each reset's capture edge
RESET_XINJECT := $(RESET_PROOF)/xinject
RESET_XINJECT_BAD := tests/cases/reset_xinject_bad/read_after_reset.txt
RESET_PROOF_DESIGN = $(RESET_PROOF_SRC)/design.json
RESET_PROOF_BENCH = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' \
  $(RESET_PROOF_DESIGN) 2>/dev/null)
RESET_PROOF_MODELS = $(sort $(wildcard $(RESET_PROOF_SRC)/tb/models/*.v))
RESET_XINJECT_RUN = python3 scripts/reset_xinject.py --design $(RESET_PROOF_DESIGN) $(RESET_PROOF_MODELS:%=--model %) \
  $(KIT_MODELS:%=--library %) --period $(CLK_PERIOD) --timeout 1200
RESET_XINJECT_GATES = --netlist $(RESET_PROOF_NETLIST) $(RESET_PROOF_VIEWS) --simulator "$(SIMULATE_GATES)"

$(RESET_XINJECT)/key: FORCE
	@test -f $(RESET_PROOF_DESIGN) || { echo "reset_xinject: FAILED, no $(RESET_PROOF_DESIGN); run make lp-$(subst _,-,$(RESET_PROOF_RELEASE))-src"; exit 1; }
	$(call content_key,$(RESET_PROOF_DESIGN) $(RESET_PROOF_BENCH) $(RESET_PROOF_MODELS) $(RESET_PROOF_NETLIST) \
	  scripts/reset_xinject.py scripts/reset_exceptions.py tools/tools.mk,$(RESET_PROOF_SRC))

$(RESET_XINJECT)/rtl/verdict.txt: $(RESET_PROOF)/list/registers.txt $(RESET_XINJECT)/key
	$(RESET_XINJECT_RUN) --registers $< --out $(@D) --simulator "$(SIMULATE_FOUR_STATE)"

$(RESET_XINJECT)/netlist/verdict.txt: $(RESET_PROOF)/list/registers.txt $(RESET_XINJECT)/key
	$(RESET_XINJECT_RUN) --registers $< $(RESET_XINJECT_GATES) --out $(@D)

reset-xinject: $(RESET_XINJECT)/rtl/verdict.txt $(RESET_XINJECT)/netlist/verdict.txt
	@cat $^

# The same runs with one more register, the sample count, which a core reset leaves to be read; each must fail
reset-xinject-selftest: $(RESET_PROOF)/list/registers.txt $(RESET_XINJECT)/key
	$(RESET_XINJECT_RUN) --registers $< --registers $(RESET_XINJECT_BAD) --out $(RESET_XINJECT)_selftest/rtl \
	  --simulator "$(SIMULATE_FOUR_STATE)" --expect-failure
	$(RESET_XINJECT_RUN) --registers $< --registers $(RESET_XINJECT_BAD) $(RESET_XINJECT_GATES) \
	  --out $(RESET_XINJECT)_selftest/netlist --expect-failure

# Exceptions written into the build folder, which must match the committed file
$(RESET_PROOF)/exceptions.sdc: $(RESET_PROOF_ENDPOINTS) $(RESET_XINJECT)/rtl/verdict.txt $(RESET_XINJECT)/netlist/verdict.txt \
  scripts/reset_exceptions.py
	$(RESET_EXCEPTIONS) write --netlist $(RESET_PROOF_NETLIST) $(RESET_PROOF_VIEWS) $(RESET_PROOF_ENDPOINTS:%=--endpoints %) \
	  $(RESET_PROOF_RUNS) --exceptions $@.new --command "$(RESET_PROOF_UPDATE)"
	@mv $@.new $@

reset-exceptions: $(RESET_PROOF)/exceptions.sdc
	@test -f $(RESET_PROOF_EXCEPTIONS) || { echo "reset_exceptions: FAILED, no $(RESET_PROOF_EXCEPTIONS); run make reset-exceptions-update"; exit 1; }
	@if cmp -s $< $(RESET_PROOF_EXCEPTIONS); then echo "reset_exceptions: $(RESET_PROOF_EXCEPTIONS) matches $<"; \
	else diff $(RESET_PROOF_EXCEPTIONS) $< | grep -c '^[<>]' | sed 's/^/reset_exceptions: lines that differ: /'; \
	  echo "reset_exceptions: FAILED, $(RESET_PROOF_EXCEPTIONS) differs from $<; run make reset-exceptions-update"; exit 1; fi

reset-exceptions-update: $(RESET_PROOF)/exceptions.sdc
	cp $< $(RESET_PROOF_EXCEPTIONS)
	@echo "reset_exceptions: wrote $(RESET_PROOF_EXCEPTIONS); run make reset-exceptions-faults to rewrite its fault patches"

# Check of the committed file against the netlist and the four-state runs
# It has no prerequisite, so that a fault planted in the committed file is judged against the runs as they stand.
reset-exceptions-check:
	@for file in $(RESET_PROOF_NETLIST) $(RESET_XINJECT)/rtl/verdict.txt $(RESET_XINJECT)/netlist/verdict.txt; do \
	  test -f $$file || { echo "reset_exceptions: FAILED, no $$file; run make reset-xinject first"; exit 1; }; done
	$(RESET_EXCEPTIONS) check --netlist $(RESET_PROOF_NETLIST) $(RESET_PROOF_VIEWS) $(RESET_PROOF_RUNS) \
	  --exceptions $(RESET_PROOF_EXCEPTIONS)

# Bad cases and the two fault patches of the committed file, each of which must fail with its own message
reset-exceptions-selftest: $(RESET_XINJECT)/rtl/verdict.txt $(RESET_XINJECT)/netlist/verdict.txt
	$(RESET_EXCEPTIONS) selftest --netlist $(RESET_PROOF_NETLIST) $(RESET_PROOF_VIEWS) $(RESET_PROOF_RUNS) \
	  --exceptions $(RESET_PROOF_EXCEPTIONS)

# Fault patches rewritten from the committed file, after each update of it
reset-exceptions-faults:
	$(RESET_EXCEPTIONS) faults --netlist $(RESET_PROOF_NETLIST) $(RESET_PROOF_VIEWS) --exceptions $(RESET_PROOF_EXCEPTIONS) \
	  --out tests/faults
