# Bowfell-ACQ build

B ?= build
SHELL := /bin/bash
COMMA := ,
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all views sim synth outline place eqcheck early check-floorplan ci FORCE

include tools/tools.mk

all: place

# Sources
DESIGN_JSON ?= design.json
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
ifeq ($(RTL),)
RTL := rtl/acq_pkg.sv $(filter-out rtl/acq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
SDC_FUNC := constraints/acq_func.sdc
SDC_ALL := $(sort $(wildcard constraints/*.sdc))
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIB_DIR := $(B)/sram_lib
SRAM_LIBS := $(SRAMS:%=$(SRAM_LIB_DIR)/%.lib)

# Content key of a stage: the hash of its input files and settings, rewritten only when it changes
# $(1): input files, $(2): settings
define content_key
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(@D) changed"; fi
endef

# Run-time SRAM views
# The kit's views ask 0.04 ns of slew at address and mask pins, which stops repair; the copies drop that limit
# and the constraints hold those pins to the design's limit instead.
$(SRAM_LIB_DIR)/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@
	@if grep -q 'max_transition *: *0\.04' $@; then echo "make: $@ still holds the pin slew limit"; exit 1; fi

# Run-time SRAM abstracts
# The kit's abstracts carry no antenna values, so the router could leave a long wire on an SRAM input that
# breaks the antenna rule in the GDS; each input pin gets a gate area so that the router repairs it.
SRAM_LEF_DIR := $(B)/sram_lef
SRAM_LEFS := $(SRAMS:%=$(SRAM_LEF_DIR)/%.lef)

$(SRAM_LEF_DIR)/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@
	@test $$(grep -c 'ANTENNAGATEAREA' $@) -eq $$(grep -c 'DIRECTION INPUT' $@) || { echo "make: $@ lacks antenna values"; exit 1; }

views: $(SRAM_LIBS) $(SRAM_LEFS)

# Synthesis
$(B)/synth/key: $(SRAM_LIBS) FORCE
	$(call content_key,$(RTL) $(SDC_ALL) $(SRAM_LIBS) tools/synth.tcl tools/tools.mk,$(RTL))

$(B)/synth/acq.v: $(B)/synth/key $(SRAM_LIBS)
	@echo "synth: building $@"
	@rm -rf $(@D)/stages
	$(SYNTHESIZE) $(@D) $(SDC_FUNC) $(SRAM_LIB_DIR) $(RTL) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -h -E 'FLOW-040|SDC-00[26]' $(@D)/synth.log | head -20
	@grep -h -E '^(cells|registers|worst slack) ' $(@D)/synth.log | sed 's/^/synth: /'

synth: $(B)/synth/acq.v

include flow/stages.mk

# Constraint and supply check of the placed layout in each mode
$(LAYOUT)/check/key: $(LAYOUT)/detail_place/detail_place.odb $(SRAM_LIBS) FORCE
	$(call content_key,$(LAYOUT)/detail_place/detail_place.odb constraints/check_constraints.tcl $(SDC_ALL) $(SRAM_LIBS),check)

$(LAYOUT)/check/%.pass: $(LAYOUT)/check/key
	@echo "layout: checking constraints/acq_$*.sdc on the placed layout"
	@rm -f $@
	ACQ_IN=$(LAYOUT)/detail_place/detail_place.odb ACQ_SDC=constraints/acq_$*.sdc ACQ_SRAM_LIB=$(SRAM_LIB_DIR) \
	  $(RUN_LAYOUT) $(@D)/$*.log constraints/check_constraints.tcl > $(@D)/$*.stdout 2>&1 \
	  || { tail -30 $(@D)/$*.log; exit 1; }
	@touch $@

place: $(PLACED_DEF) $(LAYOUT)/check/func.pass $(LAYOUT)/check/shift.pass

# Equivalence of the last netlist with the RTL
EQ_NETLIST ?= $(if $(wildcard flow/detail_place.tcl),$(PLACED_V),$(B)/synth/acq.v)

$(B)/eqcheck/key: $(EQ_NETLIST) $(SRAM_LIBS) FORCE
	$(call content_key,$(RTL) $(EQ_NETLIST) $(SRAM_LIBS) tools/eqcheck_job.py tools/tools.mk,$(EQ_NETLIST))

$(B)/eqcheck/pass: $(B)/eqcheck/key $(EQ_NETLIST) $(B)/synth/acq.v
	@echo "eqcheck: proving $(EQ_NETLIST) against the RTL"
	@rm -rf $(@D)/in $(@D)/job.yaml $(@D)/report.json $@
	@mkdir -p $(@D)
	$(REFERENCE) $(@D)/ref.v $(RTL) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	$(EQUIVALENCE_JOB) --folder $(@D) --netlist $(EQ_NETLIST) --reference $(@D)/ref.v --hints $(B)/synth/stages \
	  --lib $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS:%=--lib %)
	cd $$(realpath $(@D)) && $(EQUIVALENCE) job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  echo "eqcheck: exit $$status"; test $$status -eq 0
	@touch $@

eqcheck: $(B)/eqcheck/pass

# Early sign-off on the placed layout, or on the netlist before the layout exists
EARLY_INPUT ?= $(if $(wildcard flow/detail_place.tcl),$(PLACED_DEF),$(B)/synth/acq.v)

early: $(EARLY_INPUT)
	signoff run signoff/acq.toml --early $(EARLY_INPUT) --out $(B)/signoff/early -D build=$(B)

check-floorplan: $(PLACED_DEF) $(SCAN_CHAINS)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --chains $(SCAN_CHAINS)

# Bench in the simulator, one run for each plusargs entry
BENCH_FILES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(DESIGN_JSON))
BENCH_RUNS = $(shell python3 -c 'import json, sys; [print(p.replace(" ", ",")) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(DESIGN_JSON))
CLK_PERIOD := 13.333
KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

sim:
	@mkdir -p $(B)/sim
	@printf '%s\n' $(BENCH_FILES) $(wildcard tb/models/*.v) > $(B)/sim/files.f
	@printf '%s\n' -v $(KIT_CELLS)/primitives.v -v $(KIT_CELLS)/sky130_fd_sc_hd.v >> $(B)/sim/files.f
	@failed=0; for run in $(BENCH_RUNS); do \
	  echo "sim: run $$run"; \
	  if $(SIMULATE) $(B)/sim/files.f $${run//,/ } +period_ns=$(CLK_PERIOD) > $(B)/sim/$$run.log 2>&1 && grep -qx 'BENCH PASS' $(B)/sim/$$run.log && ! grep -q 'BENCH FAIL' $(B)/sim/$$run.log; then \
	    echo "sim: $$run passed"; else echo "sim: $$run FAILED ($(B)/sim/$$run.log)"; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0

# Everything that CI runs
CI_STEPS := function model synth place eqcheck early floorplan
CI := $(B)/ci

ci:
	@rm -rf $(CI); mkdir -p $(CI)
	@$(MAKE) --no-print-directory -k -j 3 $(CI_STEPS:%=ci-%) || true
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  if [ -f $(CI)/$$step.pass ]; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Run one CI step, keep its log, and record the outcome
# $(1): step, $(2): command
define ci_step
	@echo "ci: $(1) started"
	@if $(2) > $(CI)/$(1).log 2>&1; then touch $(CI)/$(1).pass; echo "ci: $(1) passed"; \
	  else echo "ci: $(1) FAILED, last lines of $(CI)/$(1).log:"; tail -25 $(CI)/$(1).log; fi
endef

# Refuse a step whose needed step failed
# $(1): needed step
ci_needs = { test -f $(CI)/$(1).pass || { echo "ci: needs $(1), which failed"; false; }; }

ci-function:
	$(call ci_step,function,signoff run signoff/acq.toml --only lock$(COMMA)design$(COMMA)bench --out $(B)/signoff/ci-function -D build=$(B))

ci-model:
	$(call ci_step,model,python3 -m pytest -q tests/)

ci-synth:
	$(call ci_step,synth,$(MAKE) --no-print-directory synth)

ci-place: ci-synth
	$(call ci_step,place,$(call ci_needs,synth) && $(MAKE) --no-print-directory place)

# The steps after placement run side by side, so none of them may remake the layout
KEEP_LAYOUT := -o $(B)/synth/acq.v -o $(PLACED_V) -o $(PLACED_DEF) -o $(SCAN_CHAINS)

ci-eqcheck: ci-place
	$(call ci_step,eqcheck,$(call ci_needs,place) && $(MAKE) --no-print-directory $(KEEP_LAYOUT) eqcheck)

ci-early: ci-place
	$(call ci_step,early,$(call ci_needs,place) && $(MAKE) --no-print-directory $(KEEP_LAYOUT) early)

ci-floorplan: ci-place
	$(call ci_step,floorplan,$(call ci_needs,place) && $(MAKE) --no-print-directory $(KEEP_LAYOUT) check-floorplan)
