# Power: the workload by group, and the energy of one wake on the final netlist

.PHONY: power-groups wake-energy power-workload

POWER := $(B)/power/$(OUTLINE)
POWER_LIMITS ?= signoff/$(if $(filter lp,$(OUTLINE)),acq-lp,$(if $(filter lp_eco,$(OUTLINE)),acq-lp-eco,$(if $(filter lp_eco2,$(OUTLINE)),acq-lp-eco2,$(if $(filter lp_eco3,$(OUTLINE)),acq-lp-eco3,acq)))).limits.toml

# Groups of a sign-off report folder: make power-groups REPORT=FOLDER
power-groups: $(SRAM_LIBS)
	@test -n "$(REPORT)" || { echo "power: give REPORT, a sign-off report folder"; exit 1; }
	@mkdir -p $(B)/power/groups
	python3 scripts/power_groups.py --report $(REPORT) --sram-lib $(SRAM_LIBS) --limits $(POWER_LIMITS) \
	  --out $(B)/power/groups/$(notdir $(abspath $(REPORT))).csv

# Gate-level bench of the final netlist, which marks the windows and traces them as SAIF
# The netlist is named by its absolute path, so that this bench never starts the layout stages; make layout builds it.
POWER_DESIGN := $(if $(filter eco,$(OUTLINE)),$(B)/eco/src/,$(if $(filter lp,$(OUTLINE)),$(B)/lp/src/,$(if $(filter lp_eco,$(OUTLINE)),$(B)/lp_eco/src/,$(if $(filter lp_eco2,$(OUTLINE)),$(B)/lp_eco2/src/,$(if $(filter lp_eco3,$(OUTLINE)),$(B)/lp_eco3/src/)))))design.json
POWER_NETLIST := $(abspath $(FINAL_V))
POWER_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
# Releases 2.1 and 2.2 run their own copies of the bench, whose rules are those of the core reset; release 2.2's
# bench also takes its own SRAM models, which report each select to its monitor
POWER_OWN_BENCH := $(filter lp_eco lp_eco2 lp_eco3,$(OUTLINE))
POWER_TB := $(if $(POWER_OWN_BENCH),$(dir $(POWER_DESIGN))tb/acq_tb.sv,tb/acq_tb.sv)
POWER_MODELS := $(if $(filter lp_eco2 lp_eco3,$(OUTLINE)),$(addprefix $(dir $(POWER_DESIGN))tb/models/,$(notdir $(sort $(wildcard tb/models/*.v)))),$(sort $(wildcard tb/models/*.v)))
POWER_FILES = $(POWER_KIT)/primitives.v $(POWER_KIT)/sky130_fd_sc_hd.v $(POWER_MODELS) \
  $(POWER_NETLIST) $(dir $(POWER_DESIGN))rtl/acq_pkg.sv $(POWER_TB) tb/lp/acq_power_tb.sv
POWER_SIM := $(POWER)/sim
POWER_BENCH := $(POWER_SIM)/obj/Vacq_power_tb

ifneq ($(POWER_OWN_BENCH),)
# An own bench copy and its models are written with the revision's sources
$(POWER_TB) $(filter $(dir $(POWER_DESIGN))%,$(POWER_MODELS)): $(POWER_DESIGN) ;
endif

$(POWER_BENCH): $(POWER_NETLIST) $(POWER_DESIGN) $(POWER_TB) $(POWER_MODELS) tb/lp/acq_power_tb.sv tb/lp/power_main.cpp tools/tools.mk
	@echo "power: building the bench of $(POWER_NETLIST)"
	@rm -rf $(POWER_SIM)/obj && mkdir -p $(POWER_SIM)
	$(VERILATE_POWER) $(POWER_SIM)/obj --top-module acq_power_tb $(POWER_FILES) $(abspath tb/lp/power_main.cpp) \
	  > $(POWER_SIM)/build.log 2>&1 || { tail -20 $(POWER_SIM)/build.log; exit 1; }

# Windows: the capture of the workload run in parallel parts, the 128-hypothesis search of the full-table run
# The capture lasts the 16,368 samples of a snapshot and a few more from the wake request, and its last part
# runs to the capture record.
CAPTURE_PARTS := 3
CAPTURE_PART_PS := $(shell echo $$((16368 * 244379 / $(CAPTURE_PARTS))))
POWER_SCOPE := TOP.acq_power_tb.tb.dut
POWER_JOBS ?= 4
POWER_THREADS ?= 2

# $(1): run folder, $(2): test, $(3): windows
define power_run
	@rm -rf $(1) && mkdir -p $(1)
	@echo "power: run $(2), tracing $(3)"
	@start=$$(date +%s); $(POWER_BENCH) +test=$(2) +period_ns=$(CLK_PERIOD) $(POWER_RUN_ARGS) +power_scope=$(POWER_SCOPE) \
	  +power_out=$(1) +power_windows=$(3) > $(1)/run.log 2>&1; status=$$?; \
	  echo "power: run $(2) for $(3) ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(1)/run.log || { tail -20 $(1)/run.log; exit 1; }
endef

$(POWER_SIM)/capture_%/windows.tsv: $(POWER_BENCH)
	$(call power_run,$(@D),workload,capture_1:$*:$(CAPTURE_PARTS):$(CAPTURE_PART_PS))

$(POWER_SIM)/full_table/windows.tsv: $(POWER_BENCH)
	$(call power_run,$(@D),full_table,search_1)

CAPTURE_RUNS := $(foreach part,$(shell seq 0 $$(($(CAPTURE_PARTS) - 1))),$(POWER_SIM)/capture_$(part))

$(POWER)/capture.saif: $(CAPTURE_RUNS:%=%/windows.tsv) scripts/window_saif.py
	python3 scripts/window_saif.py --window capture_1 --out $@ $(CAPTURE_RUNS)

$(POWER)/search.saif: $(POWER_SIM)/full_table/windows.tsv scripts/window_saif.py
	python3 scripts/window_saif.py --window search_1 --out $@ $(POWER_SIM)/full_table

# Typical parasitics of the routed layout, which the final stage does not write
POWER_SPEF := $(POWER)/final.tt_025C_1v80.spef

$(POWER_SPEF): $(abspath $(LAYOUT)/final/final.odb) $(SRAM_LIBS) scripts/typical_spef.tcl
	@mkdir -p $(@D)
	ACQ_IN=$(LAYOUT)/final/final.odb ACQ_SRAM_LIB=$(SRAM_LIB_DIR) ACQ_SPEF=$@ ACQ_THREADS=$(POWER_THREADS) \
	  $(RUN_LAYOUT) $(POWER)/spef.log scripts/typical_spef.tcl > $(POWER)/spef.stdout 2>&1 \
	  || { tail -20 $(POWER)/spef.log; exit 1; }

# Power of a window at the typical corner
$(POWER)/%.json: $(POWER)/%.saif $(POWER_SPEF) scripts/window_power.tcl
	ACQ_IN=$(LAYOUT)/final/final.odb ACQ_SRAM_LIB=$(SRAM_LIB_DIR) ACQ_SDC=$(SDC_FUNC) ACQ_SPEF=$(POWER_SPEF) \
	  ACQ_SAIF=$< ACQ_SAIF_SCOPE=$(subst .,/,$(POWER_SCOPE)) ACQ_OUT=$(POWER)/$* ACQ_THREADS=$(POWER_THREADS) \
	  $(RUN_LAYOUT) $(POWER)/$*.log scripts/window_power.tcl > $(POWER)/$*.stdout 2>&1 \
	  || { tail -20 $(POWER)/$*.log; exit 1; }
	@grep -h '^\(saif\|unannotated\) ' $(POWER)/$*.stdout | sed 's/^/power: $* pins /'

$(POWER)/wake_energy.json: $(POWER)/capture.json $(POWER)/search.json scripts/wake_energy.py $(POWER_LIMITS)
	python3 scripts/wake_energy.py --capture $(POWER)/capture --search $(POWER)/search --limits $(POWER_LIMITS) \
	  --period-ns $(CLK_PERIOD) --out $@

# Energy of one wake: make wake-energy OUTLINE=eco (or lp, lp_eco, lp_eco2, lp_eco3)
wake-energy:
	@$(MAKE) --no-print-directory -j $(POWER_JOBS) $(POWER)/wake_energy.json
	@cat $(POWER)/wake_energy.txt

# The whole workload run in parallel parts, against the sign-off's power_mw of the same run, and its last
# search of 40 hypotheses at the real sample rate beside the full-table search: make power-workload OUTLINE=eco
WORKLOAD_PARTS := 4
WORKLOAD_PART_PS := $(shell echo $$((4386000000 / $(WORKLOAD_PARTS))))
WORKLOAD_RUNS := $(foreach part,$(shell seq 0 $$(($(WORKLOAD_PARTS) - 1))),$(POWER_SIM)/workload_$(part))
WORKLOAD_LAST := $(POWER_SIM)/workload_$(shell echo $$(($(WORKLOAD_PARTS) - 1)))

$(POWER_SIM)/workload_%/windows.tsv: $(POWER_BENCH)
	$(call power_run,$(@D),workload,run:$*:$(WORKLOAD_PARTS):$(WORKLOAD_PART_PS)$(if $(filter $(@D),$(WORKLOAD_LAST)),$(COMMA)search_4))

$(POWER)/workload.saif: $(WORKLOAD_RUNS:%=%/windows.tsv) scripts/window_saif.py
	python3 scripts/window_saif.py --window run --out $@ $(WORKLOAD_RUNS)

$(POWER)/workload_search.saif: $(WORKLOAD_LAST)/windows.tsv scripts/window_saif.py
	python3 scripts/window_saif.py --window search_4 --out $@ $(WORKLOAD_LAST)

power-workload:
	@$(MAKE) --no-print-directory -j $(POWER_JOBS) $(POWER)/workload.json $(POWER)/workload_search.json
	python3 scripts/wake_energy.py --window $(POWER)/workload --limits $(POWER_LIMITS)
	python3 scripts/wake_energy.py --window $(POWER)/workload_search --limits $(POWER_LIMITS)
