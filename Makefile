# Bowfell-ACQ build

B ?= build
SHELL := /bin/bash
COMMA := ,
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all views sim synth outline place equiv early check-floorplan ci FORCE \
  check-outline check-outline-selftest equiv-final equiv-strip equiv-strip-selftest check-floorplan-final scan-sim xcheck xcheck-final \
  clock-report clock-report-selftest clock-report-delayed selftest handoff handoff-views signoff power-sources check-power-sources

include tools/tools.mk

all: place

# Sources
DESIGN_JSON ?= design.json
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
ifeq ($(RTL),)
RTL := rtl/acq_pkg.sv $(filter-out rtl/acq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
SDC_FUNC := constraints/acq_func.sdc
# The generated reset exceptions of releases 2.2 and 2.3 are read by their sign-off timing alone, so they stay out of
# every stage's key
SDC_ALL := $(filter-out constraints/acq_lp_eco2_reset_exceptions.sdc constraints/acq_lp_eco3_reset_exceptions.sdc,$(sort $(wildcard constraints/*.sdc)))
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
include $(wildcard mk/*.mk)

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
EQ_DIR ?= $(B)/equiv

$(EQ_DIR)/key: $(EQ_NETLIST) $(SRAM_LIBS) FORCE
	$(call content_key,$(RTL) $(EQ_NETLIST) $(SRAM_LIBS) $(wildcard tools/*.py) tools/tools.mk,$(EQ_NETLIST))

$(EQ_DIR)/pass: $(EQ_DIR)/key $(EQ_NETLIST) $(B)/synth/acq.v
	@echo "equiv: proving $(EQ_NETLIST) against the RTL"
	@rm -rf $(@D)/in $(@D)/job.yaml $(@D)/report.json $@
	@mkdir -p $(@D)
	$(REFERENCE) $(@D)/ref.v $(RTL) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	$(EQUIVALENCE_JOB) --folder $(@D) --netlist $(EQ_NETLIST) --reference $(@D)/ref.v --hints $(B)/synth/stages \
	  --lib $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS:%=--lib %)
	cd $$(realpath $(@D)) && $(EQUIVALENCE) job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  echo "equiv: exit $$status"; test $$status -eq 0
	@touch $@

equiv: $(EQ_DIR)/pass

# Equivalence of the final netlist with the RTL
equiv-final: $(FINAL_V)
	$(MAKE) --no-print-directory equiv EQ_NETLIST=$(FINAL_V) EQ_DIR=$(LAYOUT)/checks/equiv

# Equivalence of the revised outline's final netlist with the base's scan-stitched netlist, scan included
# The selftest changes one gate of a copy and must be refused.
STRIP_LAYOUT := $(B)/layout_strip
STRIP_REFERENCE := $(B)/layout/scan_stitch/scan_stitch.v
STRIP_EQ := $(STRIP_LAYOUT)/checks/equiv_netlist

equiv-strip: $(STRIP_LAYOUT)/final/final.v $(STRIP_REFERENCE) $(SRAM_LIBS)
	@echo "equiv: proving $< against $(STRIP_REFERENCE)"
	@rm -rf $(STRIP_EQ) && mkdir -p $(STRIP_EQ)
	$(EQUIVALENCE_JOB) --netlist-reference --folder $(STRIP_EQ) --netlist $< --reference $(STRIP_REFERENCE) \
	  --lib $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS:%=--lib %)
	cd $$(realpath $(STRIP_EQ)) && $(EQUIVALENCE) job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; \
	  echo "equiv: exit $$status"; test $$status -eq 0

equiv-strip-selftest: $(STRIP_LAYOUT)/final/final.v $(STRIP_REFERENCE) $(SRAM_LIBS)
	@echo "equiv: selftest, one and2 of the revised outline's netlist turned into an or2"
	@rm -rf $(STRIP_EQ)_bad && mkdir -p $(STRIP_EQ)_bad
	sed '0,/sky130_fd_sc_hd__and2_1 /s//sky130_fd_sc_hd__or2_1 /' $< > $(STRIP_EQ)_bad/changed.v
	@! cmp -s $< $(STRIP_EQ)_bad/changed.v || { echo "equiv: selftest found no gate to change"; exit 1; }
	$(EQUIVALENCE_JOB) --netlist-reference --folder $(STRIP_EQ)_bad --netlist $(STRIP_EQ)_bad/changed.v \
	  --reference $(STRIP_REFERENCE) --lib $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS:%=--lib %)
	cd $$(realpath $(STRIP_EQ)_bad) && $(EQUIVALENCE) job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; \
	  echo "equiv: exit $$status, 1 expected"; test $$status -eq 1

# Early sign-off on the placed layout, or on the netlist before the layout exists
EARLY_INPUT ?= $(if $(wildcard flow/detail_place.tcl),$(PLACED_DEF),$(B)/synth/acq.v)

early: $(EARLY_INPUT)
	signoff run signoff/acq.toml --early $(EARLY_INPUT) --out $(B)/signoff/early -D build=$(B)

# Sized utilization of both outlines against their targets; the selftest holds an outline sized from an earlier netlist
check-outline: $(B)/synth/acq.v
	python3 scripts/check_floorplan.py --sized-only --netlist $(B)/synth/acq.v

check-outline-selftest: $(B)/synth/acq.v
	@echo "outline: selftest, the outline of an earlier netlist must fail"
	@if python3 scripts/check_floorplan.py --sized-only --netlist $(B)/synth/acq.v --outline tests/cases/outline_wrong/outline.tcl; then \
	  echo "outline: selftest FAILED, the wrong outline passed"; exit 1; else echo "outline: selftest passed, the wrong outline failed"; fi

check-floorplan: $(PLACED_DEF) $(SCAN_CHAINS) $(B)/synth/acq.v
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --chains $(SCAN_CHAINS) --netlist $(B)/synth/acq.v

# Project checks of a final layout: make OUTLINE=strip ... checks the revised outline
CHECKS := $(LAYOUT)/checks
BASE_FINAL_DEF := $(B)/layout/final/final.def
KIT_MODELS = $(KIT_CELLS)/primitives.v $(KIT_CELLS)/sky130_fd_sc_hd.v
SRAM_MODELS = $(sort $(wildcard tb/models/*.v))
MODEL_ARGS = $(SRAM_MODELS:%=--model %) $(KIT_MODELS:%=--library %)

# Floorplan and utilization of the final layout; the revised outline's kept pins against the base's
# Release 2.0 keeps the revised outline, which was sized for release 1.0's netlist: its own netlist may fill that
# outline by one point more before the outline would need sizing again. Releases 2.1 and 2.2 are measured as release 2.0.
SIZED_NETLIST := $(if $(filter lp lp_eco lp_eco2 lp_eco3,$(OUTLINE)),$(B)/lp/synth/acq.v,$(B)/synth/acq.v)
check-floorplan-final: $(FINAL_DEF) $(SCAN_CHAINS) $(SIZED_NETLIST) $(if $(filter strip eco lp lp_eco lp_eco2 lp_eco3,$(OUTLINE)),$(BASE_FINAL_DEF))
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --chains $(SCAN_CHAINS) --netlist $(SIZED_NETLIST) \
	  $(if $(filter strip eco lp lp_eco lp_eco2 lp_eco3,$(OUTLINE)),--base-def $(BASE_FINAL_DEF)) $(if $(filter lp lp_eco lp_eco2 lp_eco3,$(OUTLINE)),--kept-outline 1)

# Shift through every scan chain of the final netlist
scan-sim: $(FINAL_V) $(SCAN_CHAINS)
	python3 scripts/scan_shift_sim.py --netlist $(FINAL_V) --chains $(SCAN_CHAINS) $(MODEL_ARGS) \
	  --out $(CHECKS)/scan --simulator "$(SIMULATE_FOUR_STATE)"

# No unknown control output after reset, on the RTL and on the final netlist
xcheck:
	python3 scripts/xcheck_sim.py --design $(DESIGN_JSON) $(MODEL_ARGS) --out $(B)/xcheck --simulator "$(SIMULATE_FOUR_STATE)"

xcheck-final: $(FINAL_V)
	python3 scripts/xcheck_sim.py --netlist $(FINAL_V) $(MODEL_ARGS) --out $(CHECKS)/xcheck --simulator "$(SIMULATE_FOUR_STATE)"

# Clock insertion delay, skew and port register arrivals of the final layout
# $(1): report folder, $(2): extra environment
define clock_report
	@mkdir -p $(1)
	$(2) ACQ_IN=$(LAYOUT)/final/final.odb ACQ_SPEF_DIR=$(LAYOUT)/final ACQ_SPEF_NAME=final ACQ_OUT=$(1) \
	  ACQ_SRAM_LIB=$(SRAM_LIB_DIR) ACQ_SRAM_LEF=$(SRAM_LEF_DIR) ACQ_THREADS=$(THREADS) \
	  $(RUN_LAYOUT) $(1)/clock_report.log scripts/clock_report.tcl > $(1)/stdout.log 2>&1; status=$$?; \
	  grep -h '^clock_report:.*\(sinks\|port registers\|outside\|selftest\)' $(1)/clock_report.txt; \
	  grep -h '^Error' $(1)/stdout.log; exit $$status
endef

clock-report: $(LAYOUT)/final/final.odb
	$(call clock_report,$(CHECKS)/clocks,)

clock-report-selftest: $(LAYOUT)/final/final.odb
	@echo "clock_report: selftest, one port register's clock delayed by 1 ns"
	@if $(MAKE) --no-print-directory -o $(LAYOUT)/final/final.odb clock-report-delayed; then \
	  echo "clock_report: selftest FAILED, the delayed register passed"; exit 1; \
	else echo "clock_report: selftest passed, the delayed register failed"; fi

clock-report-delayed:
	$(call clock_report,$(CHECKS)/clocks_selftest,ACQ_SELFTEST=1)

# Supply feed points from the final DEF, written into the sign-off configuration; run by hand when the straps move
POWER_SOURCES := signoff/$(if $(filter strip eco lp lp_eco lp_eco2 lp_eco3,$(OUTLINE)),acq_strip_power.toml,acq_power.toml)

power-sources: $(FINAL_DEF)
	python3 scripts/power_sources.py --def $(FINAL_DEF) --out $(POWER_SOURCES)

# Fail when the committed feed points no longer match the final DEF
check-power-sources: $(FINAL_DEF)
	@mkdir -p $(CHECKS)
	python3 scripts/power_sources.py --def $(FINAL_DEF) --out $(CHECKS)/power_sources.toml
	@cmp -s $(CHECKS)/power_sources.toml $(POWER_SOURCES) \
	  || { echo "power_sources: $(POWER_SOURCES) differs from the final DEF's straps; run make power-sources"; exit 1; }
	@echo "power_sources: $(POWER_SOURCES) matches the final DEF"

# Bad inputs of the project's own scripts, each of which must fail
selftest:
	python3 scripts/scan_shift_sim.py --selftest $(MODEL_ARGS) --out $(B)/selftest/scan --simulator "$(SIMULATE_FOUR_STATE)"
	python3 scripts/xcheck_sim.py --selftest $(MODEL_ARGS) --out $(B)/selftest/xcheck --simulator "$(SIMULATE_FOUR_STATE)"

# Hand-off views of the final layout, for each revision: make handoff builds them all
# The ECO revision keeps the revised outline's pins and their order, and releases 2.1 and 2.2 keep release 2.0's.
PIN_ORDER := $(if $(filter eco,$(OUTLINE)),$(B)/layout_strip,$(if $(filter lp_eco lp_eco2 lp_eco3,$(OUTLINE)),$(B)/layout_lp,$(LAYOUT)))/floorplan/pin_order.csv
HANDOFF := $(B)/handoff/$(OUTLINE)
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

handoff:
	$(MAKE) --no-print-directory handoff-views OUTLINE=base
	$(MAKE) --no-print-directory handoff-views OUTLINE=strip
	$(MAKE) --no-print-directory handoff-views OUTLINE=eco
	$(MAKE) --no-print-directory handoff-views OUTLINE=lp
	$(MAKE) --no-print-directory handoff-views OUTLINE=lp_eco
	$(MAKE) --no-print-directory handoff-views OUTLINE=lp_eco2
	$(MAKE) --no-print-directory handoff-views OUTLINE=lp_eco3
	$(MAKE) --no-print-directory check-handoff

# Release 2.1 also gets models of the core reset's assertion to the handshake ports, written with its constraints
HANDOFF_RESET_VIEWS = $(if $(filter lp_eco,$(OUTLINE)),$(HANDOFF_CORNERS:%=reset_%))

# Release 2.2's views are written with its own copy of the functional constraints
# That copy follows the clear arcs, so release 2.2's corner models carry the core reset's assertion themselves.
# Release 2.3's are written with its own copy, which reads its own exceptions.
HANDOFF_FUNC_SDC = $(if $(filter lp_eco2,$(OUTLINE)),$(LP_ECO2_SRC)/constraints/acq_func.sdc,$(if $(filter lp_eco3,$(OUTLINE)),$(LP_ECO3_SDC),$(SDC_FUNC)))
HANDOFF_SOURCES = $(if $(filter lp_eco2,$(OUTLINE)),$(LP_ECO2_DESIGN),$(if $(filter lp_eco3,$(OUTLINE)),$(LP_ECO3_DESIGN)))

# Release 2.2's models leave out the checks of the core reset's release at its synchronizer
# Its constraints bound that release with exceptions that the model writer drops (see scripts/handoff.tcl).
HANDOFF_RELEASE_SYNC = $(if $(filter lp_eco2 lp_eco3,$(OUTLINE)),u_core_reset.u_sync)

# Release 2.2's models leave out the clear arcs whose paths from the sample reset port its reset exceptions cut
# entirely, since the model writer drops those exceptions as well (see scripts/handoff.tcl).
HANDOFF_EXCEPTED_RESET = $(if $(filter lp_eco2 lp_eco3,$(OUTLINE)),smp_rst_n)

# $(1): view, abstract, a corner or a reset model's corner
define handoff_view
	ACQ_VIEW=$(1) ACQ_FUNC_SDC=$(HANDOFF_FUNC_SDC) ACQ_RESET_SDC=$(LP_ECO_RESET_SDC) ACQ_IN=$(LAYOUT)/final/final.odb ACQ_OUT=$(HANDOFF) \
	  ACQ_SRAM_LIB=$(SRAM_LIB_DIR) ACQ_SRAM_LEF=$(SRAM_LEF_DIR) ACQ_RELEASE_SYNC=$(HANDOFF_RELEASE_SYNC) \
	  ACQ_EXCEPTED_RESET=$(HANDOFF_EXCEPTED_RESET) ACQ_THREADS=$(THREADS) $(RUN_LAYOUT) $(HANDOFF)/$(1).log scripts/handoff.tcl > $(HANDOFF)/$(1).stdout 2>&1 \
	  || { tail -20 $(HANDOFF)/$(1).log; exit 1; }

endef

handoff-views: $(GDS) $(FINAL_V) $(LAYOUT)/final/final.odb $(HANDOFF_SOURCES)
	@echo "handoff: writing the $(OUTLINE) views into $(HANDOFF) with $(HANDOFF_FUNC_SDC)"
	@test -s "$(HANDOFF_FUNC_SDC)" || { echo "handoff: the functional constraints $(HANDOFF_FUNC_SDC) are missing"; exit 1; }
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(GDS) $(HANDOFF)/acq.gds
	cp $(FINAL_V) $(HANDOFF)/acq.v
	cp $(PIN_ORDER) $(HANDOFF)/pin_order.csv
	$(if $(filter lp_eco3,$(OUTLINE)),python3 scripts/spare_list.py --def $(FINAL_DEF) --out $(HANDOFF)/spares.tsv)
	$(foreach view,abstract $(HANDOFF_CORNERS) $(HANDOFF_RESET_VIEWS),$(call handoff_view,$(view)))
	python3 scripts/lef_outline.py --lef $(HANDOFF)/acq.lef --outline flow/outline.tcl
	@for view in acq.gds acq.v pin_order.csv acq.lef acq_func.sdc acq_shift.sdc \
	  $(HANDOFF_CORNERS:%=acq_%.lib) $(HANDOFF_CORNERS:%=acq_%.spef) $(HANDOFF_RESET_VIEWS:%=acq_%.lib); do \
	  test -s $(HANDOFF)/$$view || { echo "handoff: $(HANDOFF)/$$view is missing"; exit 1; }; done
	@ls -l $(HANDOFF) | grep -v '\.log$$\|\.stdout$$'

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
CI_STEPS := function eco lp lp-eco lp-eco2 model checks synth place equiv early floorplan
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
	@if { $(2); } > $(CI)/$(1).log 2>&1; then touch $(CI)/$(1).pass; echo "ci: $(1) passed"; \
	  else echo "ci: $(1) FAILED, last lines of $(CI)/$(1).log:"; tail -25 $(CI)/$(1).log; fi
endef

# Refuse a step whose needed step failed
# $(1): needed step
ci_needs = { test -f $(CI)/$(1).pass || { echo "ci: needs $(1), which failed"; false; }; }

ci-function:
	$(call ci_step,function,signoff run signoff/acq.toml --only lock$(COMMA)design$(COMMA)bench$(COMMA)coverage$(COMMA)mutants --out $(B)/signoff/ci-function -D build=$(B))

# The ECO revision's bench of the expiry and its sign-off bench, on the patched copy of the sources
ci-eco:
	$(call ci_step,eco,$(MAKE) --no-print-directory expiry-bench && signoff run signoff/acq_strip_eco.toml --only lock$(COMMA)design$(COMMA)bench --out $(B)/signoff/ci-eco -D build=$(B))

# Release 2.0: the locked bench on its sources, and its synthesized netlist with the SRAM clock gates held open
# Its copy of the sources starts from the ECO revision's, so it waits for the ECO step, which makes that copy.
ci-lp: ci-eco
	$(call ci_step,lp,$(MAKE) --no-print-directory lp-src && signoff run signoff/acq_lp.toml --only lock$(COMMA)design$(COMMA)bench --out $(B)/signoff/ci-lp -D build=$(B) && $(MAKE) --no-print-directory equiv-lp-open)

# Release 2.1: its bench on its sources, its reset cases on release 2.0's RTL, and the ports from power-up in four states
# Its copy of the sources starts from release 2.0's, so it waits for that step.
ci-lp-eco: ci-lp
	$(call ci_step,lp-eco,$(MAKE) --no-print-directory lp-eco-src && signoff run signoff/acq_lp_eco.toml --only lock$(COMMA)design$(COMMA)bench --out $(B)/signoff/ci-lp-eco -D build=$(B) && $(MAKE) --no-print-directory reset-cases-2.0 reset-start reset-start-2.0)

# Release 2.2: its bench on its sources, and its SRAM models' four-state test with its selftest
# Its copy of the sources starts from release 2.1's, so it waits for that step.
ci-lp-eco2: ci-lp-eco
	$(call ci_step,lp-eco2,$(MAKE) --no-print-directory lp-eco2-src && signoff run signoff/acq_lp_eco2.toml --only lock$(COMMA)design$(COMMA)bench --out $(B)/signoff/ci-lp-eco2 -D build=$(B) && $(MAKE) --no-print-directory sram-model-x sram-model-x-selftest)

ci-model:
	$(call ci_step,model,python3 -m pytest -q tests/)

ci-checks:
	$(call ci_step,checks,$(MAKE) --no-print-directory selftest xcheck)

ci-synth:
	$(call ci_step,synth,$(MAKE) --no-print-directory synth)

ci-place: ci-synth
	$(call ci_step,place,$(call ci_needs,synth) && $(MAKE) --no-print-directory place)

# The steps after placement run side by side, so none of them may remake the layout
KEEP_LAYOUT := -o $(B)/synth/acq.v -o $(PLACED_V) -o $(PLACED_DEF) -o $(SCAN_CHAINS)

ci-equiv: ci-place
	$(call ci_step,equiv,$(call ci_needs,place) && $(MAKE) --no-print-directory $(KEEP_LAYOUT) equiv)

ci-early: ci-place
	$(call ci_step,early,$(call ci_needs,place) && $(MAKE) --no-print-directory $(KEEP_LAYOUT) early)

ci-floorplan: ci-place
	$(call ci_step,floorplan,$(call ci_needs,place) && $(MAKE) --no-print-directory $(KEEP_LAYOUT) check-outline check-outline-selftest check-floorplan)

# Whole sign-off runs
# make signoff (mk/release.mk) judges every revision in one with --release, which compares its figures with
# runs/signoff.csv. make record-base, record-strip, record-eco, record-lp, record-lp-eco, record-lp-eco2 and
# record-lp-eco3 write those figures in runs of their own.
SIGNOFF_JOBS ?=
SIGNOFF_RUN = signoff run $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

# Whole recording runs, one for each revision, whose rows of runs/signoff.csv are committed before a release
.PHONY: record-base record-strip record-eco record-lp record-lp-eco record-lp-eco2 record-lp-eco3
record-base:
	$(SIGNOFF_RUN) --record signoff/acq.toml --out $(B)/signoff/acq_record -D build=$(B)
	python3 scripts/verdict.py $(B)/signoff/acq_record/report.json

record-strip:
	$(SIGNOFF_RUN) --record signoff/acq_strip.toml --out $(B)/signoff/acq_strip_record -D build=$(B)
	python3 scripts/verdict.py $(B)/signoff/acq_strip_record/report.json

record-eco:
	$(SIGNOFF_RUN) --record signoff/acq_strip_eco.toml --out $(B)/signoff/acq_strip_eco_record -D build=$(B)
	python3 scripts/verdict.py $(B)/signoff/acq_strip_eco_record/report.json

record-lp:
	$(SIGNOFF_RUN) --record signoff/acq_lp.toml --out $(B)/signoff/acq_lp_record -D build=$(B)
	python3 scripts/verdict.py $(B)/signoff/acq_lp_record/report.json

record-lp-eco:
	$(SIGNOFF_RUN) --record signoff/acq_lp_eco.toml --out $(B)/signoff/acq_lp_eco_record -D build=$(B)
	python3 scripts/verdict.py $(B)/signoff/acq_lp_eco_record/report.json

record-lp-eco2: lp-eco2-src
	$(SIGNOFF_RUN) --record signoff/acq_lp_eco2.toml --out $(B)/signoff/acq_lp_eco2_record -D build=$(B)
	python3 scripts/verdict.py $(B)/signoff/acq_lp_eco2_record/report.json

record-lp-eco3: lp-eco3-src
	$(SIGNOFF_RUN) --record signoff/acq_lp_eco3.toml --out $(B)/signoff/acq_lp_eco3_record -D build=$(B)
	python3 scripts/verdict.py $(B)/signoff/acq_lp_eco3_record/report.json

# The ECO revision against the revised outline of release 1.0, with the new registers held at 0
# The equivalence check also proves it on a copy of the ECO's netlist with the three new registers taken out and
# their outputs tied low. The selftest ties the flag of the peaks high, which must be refused.
.PHONY: equiv-eco-release-1.0 equiv-eco-1.0 equiv-eco-1.0-selftest
ECO_NEW_REGISTERS := u_prop.expired$$_DFFE_PP0P_ u_prop.staged_expired$$_DFFE_PP0P_ u_seq.u_wake.snapshot_expired$$_DFFE_PP0P_
ECO_EQ := $(B)/layout_eco/checks/equiv_1.0

equiv-eco-release-1.0:
	$(SIGNOFF_RUN) signoff/acq_strip_eco_equiv.toml --only equiv --out $(B)/signoff/acq_strip_eco_equiv -D build=$(B)
	python3 scripts/verdict.py --accept PARTIAL $(B)/signoff/acq_strip_eco_equiv/report.json

# $(1): folder, $(2): registers tied low, $(3): registers tied high
define equiv_eco_1_0
	@rm -rf $(1) && mkdir -p $(1)
	$(EQUIVALENCE_JOB) --netlist-reference --functional --folder $(1) --netlist $(B)/layout_eco/final/final.v \
	  --reference $(B)/layout_strip/final/final.v $(foreach register,$(2),--tie-low '$(register)') $(foreach register,$(3),--tie-high '$(register)') \
	  --lib $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS:%=--lib %)
	cd $$(realpath $(1)) && $(EQUIVALENCE) job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; \
	  echo "equiv: exit $$status" > status.txt; cat status.txt
endef

equiv-eco-1.0: $(B)/layout_eco/final/final.v $(B)/layout_strip/final/final.v $(SRAM_LIBS)
	@echo "equiv: proving the ECO netlist, its new registers tied low, against the 1.0 revised outline's"
	$(call equiv_eco_1_0,$(ECO_EQ),$(ECO_NEW_REGISTERS))
	@grep -qx 'equiv: exit 0' $(ECO_EQ)/status.txt

equiv-eco-1.0-selftest: $(B)/layout_eco/final/final.v $(B)/layout_strip/final/final.v $(SRAM_LIBS)
	@echo "equiv: selftest, the flag of the peaks tied high, which must be refused"
	$(call equiv_eco_1_0,$(ECO_EQ)_selftest,$(filter-out u_prop.expired%,$(ECO_NEW_REGISTERS)),$(filter u_prop.expired%,$(ECO_NEW_REGISTERS)))
	@grep -qx 'equiv: exit 1' $(ECO_EQ)_selftest/status.txt
