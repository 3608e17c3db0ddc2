# Release run, included by the Makefile

# make signoff builds every revision from the sources, runs every project check and the hand-off, and judges each
# revision in a whole sign-off run with --release against runs/signoff.csv. It passes only when every step passes.
# scripts/release_run.py starts each step once the steps it needs have passed and its cores and memory fit, the
# longest remaining chain first. Each step leaves STEP.pass when it passes, STEP.log, and a row of steps.tsv.
.PHONY: signoff signoff-serial signoff-plan

SO := $(B)/signoff-steps
SO_TABLE := $(SO)/steps.table

# Steps to run again, whose needs' .pass files from the last run stand: make signoff SIGNOFF_ONLY='handoff release-lp'
SIGNOFF_ONLY ?=

# Limits of the release run
RELEASE_CORES ?= 15
RELEASE_MEMORY_GB ?= 44

# Cores and estimated memory of each whole sign-off run
# RELEASE_JOBS is each run's -j (SIGNOFF_JOBS). Release 2.3's recording runs used 6.7 to 7.4 core-hours each, so
# seven runs need about 3.5 hours of all 15 cores, and three go side by side on five cores each. The machine's
# memory in use peaked at 22 GB with one run on all cores and 17 GB with one on four cores, other work beside both,
# and its largest process at 10 GB. Three runs are taken at 14 GB each. The machine has no swap: once the running
# steps measure more than their estimates, the scheduler holds the next run back, but it cannot shrink one that
# grows. steps.tsv of the release run gives each run's own peak.
RELEASE_JOBS ?= 5
RELEASE_RUN_GB ?= 14

# Steps: cores, memory in GB, minutes, group, then the steps it needs
# A step needs the steps whose files it reads, and prepare when it reads none of a layout's. Steps of one group never
# run side by side (see SO_MAKE below). The minutes are those of release 2.2's release run, where each whole sign-off
# run took 46 to 50 minutes alone on all 15 cores; here one is given 75 on five cores beside two others, since
# release 2.3's recording run took 51 minutes on all cores and 99 on four beside other work. A check of a routed
# layout took under 2 GB on the base's (the clock report 1.7 GB, the floorplan check 0.9 GB).
define RELEASE_STEPS
prepare                       1                2                  0.3   -
layout-base                   $(THREADS)       8                  3.7   -     prepare
layout-strip                  $(THREADS)       8                  2.7   -     layout-base
layout-eco                    $(THREADS)       8                  1.7   -     layout-strip
layout-lp                     $(THREADS)       8                  3.7   -     layout-strip
layout-lp-eco                 $(THREADS)       8                  2.5   -     layout-lp
layout-lp-eco2                $(THREADS)       8                  1.9   -     layout-lp-eco
layout-lp-eco3                $(THREADS)       8                  1.5   -     layout-lp-eco2
outline                       1                1                  0.1   -     layout-base
outline-selftest              1                1                  0.1   -     layout-base
sources-base                  1                1                  0.1   -     layout-base
sources-strip                 1                1                  0.1   -     layout-strip
sources-eco                   1                1                  0.1   -     layout-eco
sources-lp                    1                1                  0.1   -     layout-lp
sources-lp-eco                1                1                  0.1   -     layout-lp-eco
sources-lp-eco2               1                1                  0.1   -     layout-lp-eco2
sources-lp-eco3               1                1                  0.1   -     layout-lp-eco3
equiv-base                    $(THREADS)       4                  0.3   keys  layout-base
equiv-strip                   4                4                  0.3   -     layout-strip
equiv-strip-selftest          4                4                  0.3   -     layout-strip
equiv-eco-release-1.0         $(RELEASE_JOBS)  4                  0.6   -     layout-eco
equiv-eco-1.0                 4                4                  0.2   -     layout-eco
equiv-eco-1.0-selftest        4                4                  0.2   -     layout-eco
equiv-lp-open                 $(THREADS)       4                  2.2   -     layout-lp
equiv-lp-open-selftest        $(THREADS)       4                  2.2   -     layout-lp
floorplan-base                1                1                  0.35  -     layout-base
floorplan-strip               1                1                  0.35  -     layout-strip
floorplan-eco                 1                1                  0.35  -     layout-eco
floorplan-lp                  1                1                  0.35  -     layout-lp
floorplan-lp-eco              1                1                  0.35  -     layout-lp-eco
floorplan-lp-eco2             1                1                  0.35  -     layout-lp-eco2
floorplan-lp-eco3             1                1                  0.35  -     layout-lp-eco3
spares-lp-eco3                1                1                  0.3   -     layout-lp-eco3
spares-lp-eco3-selftest       1                1                  2     -     layout-lp-eco3
metal-only-selftest           $(THREADS)       8                  9     -     layout-lp-eco3
eco-metal-test                4                8                  15    keys  layout-lp-eco3
scan-base                     4                1                  0.1   -     layout-base
scan-strip                    4                1                  0.1   -     layout-strip
scan-eco                      4                1                  0.1   -     layout-eco
scan-lp                       4                1                  0.1   -     layout-lp
scan-lp-eco                   4                1                  0.1   -     layout-lp-eco
scan-lp-eco2                  4                1                  0.1   -     layout-lp-eco2
scan-lp-eco3                  4                1                  0.1   -     layout-lp-eco3
xcheck-rtl                    4                1                  0.1   -     prepare
xcheck-base                   4                1                  0.1   -     layout-base
xcheck-strip                  4                1                  0.1   -     layout-strip
xcheck-eco                    4                1                  0.1   -     layout-eco
xcheck-lp                     4                1                  0.1   -     layout-lp
xcheck-lp-eco                 4                1                  0.1   -     layout-lp-eco
xcheck-lp-eco2                4                1                  0.1   -     layout-lp-eco2
xcheck-lp-eco3                4                1                  0.1   -     layout-lp-eco3
clocks-base                   $(THREADS)       2                  0.25  -     layout-base
clocks-strip                  $(THREADS)       2                  0.25  -     layout-strip
clocks-eco                    $(THREADS)       2                  0.25  -     layout-eco
clocks-lp                     $(THREADS)       2                  0.25  -     layout-lp
clocks-lp-eco                 $(THREADS)       2                  0.25  -     layout-lp-eco
clocks-lp-eco2                $(THREADS)       2                  0.25  -     layout-lp-eco2
clocks-lp-eco3                $(THREADS)       2                  0.25  -     layout-lp-eco3
clocks-selftest               $(THREADS)       2                  0.25  -     layout-base
eco-trace-selftest            $(THREADS)       2                  0.3   -     layout-eco
selftest                      4                1                  0.4   -     prepare
expiry                        4                1                  0.1   -     prepare
expiry-base                   4                1                  0.1   -     prepare
expiry-lp                     4                1                  0.1   -     prepare
expiry-lp-eco                 4                1                  0.1   -     prepare
expiry-lp-eco2                4                1                  0.1   -     prepare
range                         4                1                  3     -     prepare
range-base                    4                1                  2.5   -     prepare
range-erratum                 4                1                  1.5   -     prepare
range-selftest                4                1                  1.5   -     prepare
range-lp                      4                1                  2.6   -     prepare
range-lp-eco                  4                1                  2.6   -     prepare
range-lp-eco2                 4                1                  2.3   -     prepare
clock-pins-lp                 1                2                  0.3   -     layout-lp
clock-pins-selftest           1                2                  0.3   -     layout-lp
clock-pins-lp-eco             1                2                  0.3   -     layout-lp-eco
clock-pins-lp-eco-selftest    1                2                  0.3   -     layout-lp-eco
clock-pins-lp-eco2            1                2                  0.3   -     layout-lp-eco2
clock-pins-lp-eco2-selftest   1                2                  0.3   -     layout-lp-eco2
clock-pins-lp-eco3            1                2                  0.3   -     layout-lp-eco3
clock-pins-lp-eco3-selftest   1                2                  0.3   -     layout-lp-eco3
reset-cases                   4                1                  0.7   -     prepare
reset-cases-2.0               4                1                  0.7   -     prepare
reset-start                   4                1                  0.1   -     prepare
reset-start-2.0               4                1                  0.1   -     prepare
reset-cases-lp-eco2           4                1                  0.4   -     prepare
reset-timing                  $(THREADS)       2                  0.25  -     layout-lp-eco
reset-timing-selftest         $(THREADS)       2                  0.25  -     layout-lp-eco
sram-model-x                  4                1                  0.1   -     prepare
sram-model-x-selftest         4                1                  0.1   -     prepare
reset-xinject                 $(THREADS)       3                  2.8   -     layout-lp-eco2
reset-xinject-selftest        4                2                  0.15  -     reset-xinject
reset-exceptions              1                2                  0.2   -     reset-xinject
reset-exceptions-check        1                2                  0.1   -     reset-xinject
reset-exceptions-selftest     1                2                  0.3   -     reset-xinject
reset-xinject-lp-eco3         $(THREADS)       3                  2.8   -     layout-lp-eco3
reset-xinject-lp-eco3-selftest 4               2                  0.15  -     reset-xinject-lp-eco3
reset-exceptions-lp-eco3      1                2                  0.2   -     reset-xinject-lp-eco3
reset-exceptions-lp-eco3-check 1               2                  0.1   -     reset-xinject-lp-eco3
reset-exceptions-lp-eco3-selftest 1            2                  0.3   -     reset-xinject-lp-eco3
wake-energy-eco               4                6                  15    -     layout-eco
wake-energy-lp                4                6                  15    -     layout-lp
handoff                       $(THREADS)       3                  12    keys  layout-base layout-strip layout-eco layout-lp layout-lp-eco layout-lp-eco2 layout-lp-eco3
handoff-selftest              $(THREADS)       3                  5     -     handoff
release-base                  $(RELEASE_JOBS)  $(RELEASE_RUN_GB)  75    -     layout-base
release-strip                 $(RELEASE_JOBS)  $(RELEASE_RUN_GB)  75    -     layout-strip
release-eco                   $(RELEASE_JOBS)  $(RELEASE_RUN_GB)  75    -     layout-eco
release-lp                    $(RELEASE_JOBS)  $(RELEASE_RUN_GB)  75    -     layout-lp
release-lp-eco                $(RELEASE_JOBS)  $(RELEASE_RUN_GB)  75    -     layout-lp-eco
release-lp-eco2               $(RELEASE_JOBS)  $(RELEASE_RUN_GB)  75    -     layout-lp-eco2 reset-xinject
release-lp-eco3               $(RELEASE_JOBS)  $(RELEASE_RUN_GB)  75    -     layout-lp-eco3 reset-xinject-lp-eco3
endef

RELEASE_RUN = python3 scripts/release_run.py --table $(SO_TABLE) --out $(SO) --cores $(RELEASE_CORES) \
  --memory-gb $(RELEASE_MEMORY_GB) --run 'make --no-print-directory so-{step}' \
  $(if $(SIGNOFF_ONLY),--only '$(SIGNOFF_ONLY)')

$(SO):
	@mkdir -p $@

# Whole run, one step at a time, or the expected schedule alone
signoff: | $(SO)
	$(file >$(SO_TABLE),$(RELEASE_STEPS))
	@$(RELEASE_RUN)

signoff-serial: | $(SO)
	$(file >$(SO_TABLE),$(RELEASE_STEPS))
	@$(RELEASE_RUN) --serial

signoff-plan: | $(SO)
	$(file >$(SO_TABLE),$(RELEASE_STEPS))
	@$(RELEASE_RUN) --plan

# Files that one step builds and the other steps only read
# Every other step's make call takes them as old (-o), so that no two make processes run the same content key's
# rule at once: one could see the other's half-written key as a change and build a stage again under its readers.
# A make call inside a target (equiv-final, handoff) does not inherit -o and checks those keys again, so the steps
# that make such calls share the group keys.
SO_STAGES = $(STAGES) eco_expiry eco_reset eco_clears eco_spares
so_layout = $(foreach stage,$(SO_STAGES),$(addprefix $(1)/$(stage)/$(stage),.odb .def .v) $(1)/$(stage)/scan_chains.txt) \
  $(1)/final/final.png $(1)/gds/acq.gds
SO_PROOF = $(B)/reset_proof/layout_lp_eco2
SO_PROOF3 = $(B)/reset_proof/layout_lp_eco3

SO_BUILT_prepare = $(SRAM_LIBS) $(SRAM_LEFS) $(ECO_DESIGN) $(LP_DESIGN) $(LP_ECO_DESIGN) $(LP_ECO_BEFORE_DESIGN) \
  $(LP_ECO2_DESIGN) $(LP_ECO3_DESIGN)
SO_BUILT_layout-base = $(B)/synth/acq.v $(call so_layout,$(B)/layout)
SO_BUILT_layout-strip = $(call so_layout,$(B)/layout_strip)
SO_BUILT_layout-eco = $(ECO_SYNTH) $(ECO_CONES) $(call so_layout,$(B)/layout_eco)
SO_BUILT_layout-lp = $(LP_SYNTH) $(call so_layout,$(B)/layout_lp)
SO_BUILT_layout-lp-eco = $(LP_ECO_SYNTH) $(LP_ECO_CONES) $(call so_layout,$(B)/layout_lp_eco)
SO_BUILT_layout-lp-eco2 = $(LP_ECO2_SDC_BARE) $(call so_layout,$(B)/layout_lp_eco2)
SO_BUILT_reset-xinject = $(SO_PROOF)/constraints/acq_func.sdc $(SO_PROOF)/final.tt_025C_1v80.spef \
  $(SO_PROOF)/endpoints/key $(RESET_PROOF_CORNERS:%=$(SO_PROOF)/endpoints/%.tsv) $(SO_PROOF)/list/registers.txt \
  $(SO_PROOF)/xinject/key $(SO_PROOF)/xinject/rtl/verdict.txt $(SO_PROOF)/xinject/netlist/verdict.txt
SO_BUILT_layout-lp-eco3 = $(SPARE_PLAN) $(LP_ECO3_LAYOUT)/eco_spares/spares.tsv $(call so_layout,$(B)/layout_lp_eco3)
SO_BUILT_reset-xinject-lp-eco3 = $(SO_PROOF3)/constraints/acq_func.sdc $(SO_PROOF3)/final.tt_025C_1v80.spef \
  $(SO_PROOF3)/endpoints/key $(RESET_PROOF_CORNERS:%=$(SO_PROOF3)/endpoints/%.tsv) $(SO_PROOF3)/list/registers.txt \
  $(SO_PROOF3)/xinject/key $(SO_PROOF3)/xinject/rtl/verdict.txt $(SO_PROOF3)/xinject/netlist/verdict.txt
SO_BUILDERS := prepare layout-base layout-strip layout-eco layout-lp layout-lp-eco layout-lp-eco2 reset-xinject \
  layout-lp-eco3 reset-xinject-lp-eco3

SO_BUILT = $(foreach step,$(SO_BUILDERS),$(SO_BUILT_$(step)))
SO_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(filter-out $(SO_BUILT_$(@:so-%=%)),$(SO_BUILT)))

# Views and copies of the sources, which many steps read
so-prepare:
	@$(SO_MAKE) views eco-src lp-src lp-eco-src $(LP_ECO_BEFORE_DESIGN) lp-eco2-src lp-eco3-src

# Layouts
so-layout-base:
	@$(SO_MAKE) layout

so-layout-strip:
	@$(SO_MAKE) layout OUTLINE=strip

so-layout-eco:
	@$(SO_MAKE) layout OUTLINE=eco

so-layout-lp:
	@$(SO_MAKE) layout OUTLINE=lp

so-layout-lp-eco:
	@$(SO_MAKE) layout OUTLINE=lp_eco

so-layout-lp-eco2:
	@$(SO_MAKE) layout OUTLINE=lp_eco2

so-layout-lp-eco3:
	@$(SO_MAKE) layout OUTLINE=lp_eco3

# Outline
so-outline:
	@$(SO_MAKE) check-outline

so-outline-selftest:
	@$(SO_MAKE) check-outline-selftest

# Supply feed points
so-sources-base:
	@$(SO_MAKE) check-power-sources

so-sources-strip:
	@$(SO_MAKE) check-power-sources OUTLINE=strip

so-sources-eco:
	@$(SO_MAKE) check-power-sources OUTLINE=eco

so-sources-lp:
	@$(SO_MAKE) check-power-sources OUTLINE=lp

so-sources-lp-eco:
	@$(SO_MAKE) check-power-sources OUTLINE=lp_eco

so-sources-lp-eco2:
	@$(SO_MAKE) check-power-sources OUTLINE=lp_eco2

so-sources-lp-eco3:
	@$(SO_MAKE) check-power-sources OUTLINE=lp_eco3

# Equivalence
so-equiv-base:
	@$(SO_MAKE) equiv-final

so-equiv-strip:
	@$(SO_MAKE) equiv-strip

so-equiv-strip-selftest:
	@$(SO_MAKE) equiv-strip-selftest

so-equiv-eco-release-1.0:
	@$(SO_MAKE) equiv-eco-release-1.0 SIGNOFF_JOBS=$(RELEASE_JOBS)

so-equiv-eco-1.0:
	@$(SO_MAKE) equiv-eco-1.0

so-equiv-eco-1.0-selftest:
	@$(SO_MAKE) equiv-eco-1.0-selftest

so-equiv-lp-open:
	@$(SO_MAKE) equiv-lp-open

so-equiv-lp-open-selftest:
	@$(SO_MAKE) equiv-lp-open-selftest

# Floorplans
so-floorplan-base:
	@$(SO_MAKE) check-floorplan-final

so-floorplan-strip:
	@$(SO_MAKE) check-floorplan-final OUTLINE=strip

so-floorplan-eco:
	@$(SO_MAKE) check-floorplan-final OUTLINE=eco

so-floorplan-lp:
	@$(SO_MAKE) check-floorplan-final OUTLINE=lp

so-floorplan-lp-eco:
	@$(SO_MAKE) check-floorplan-final OUTLINE=lp_eco

so-floorplan-lp-eco2:
	@$(SO_MAKE) check-floorplan-final OUTLINE=lp_eco2

so-floorplan-lp-eco3:
	@$(SO_MAKE) check-floorplan-final OUTLINE=lp_eco3

# Scan shift
so-scan-base:
	@$(SO_MAKE) scan-sim

so-scan-strip:
	@$(SO_MAKE) scan-sim OUTLINE=strip

so-scan-eco:
	@$(SO_MAKE) scan-sim OUTLINE=eco

so-scan-lp:
	@$(SO_MAKE) scan-sim OUTLINE=lp

so-scan-lp-eco:
	@$(SO_MAKE) scan-sim OUTLINE=lp_eco

so-scan-lp-eco2:
	@$(SO_MAKE) scan-sim OUTLINE=lp_eco2

so-scan-lp-eco3:
	@$(SO_MAKE) scan-sim OUTLINE=lp_eco3

# Unknown outputs after reset
so-xcheck-rtl:
	@$(SO_MAKE) xcheck

so-xcheck-base:
	@$(SO_MAKE) xcheck-final

so-xcheck-strip:
	@$(SO_MAKE) xcheck-final OUTLINE=strip

so-xcheck-eco:
	@$(SO_MAKE) xcheck-final OUTLINE=eco

so-xcheck-lp:
	@$(SO_MAKE) xcheck-final OUTLINE=lp

so-xcheck-lp-eco:
	@$(SO_MAKE) xcheck-final OUTLINE=lp_eco

so-xcheck-lp-eco2:
	@$(SO_MAKE) xcheck-final OUTLINE=lp_eco2

so-xcheck-lp-eco3:
	@$(SO_MAKE) xcheck-final OUTLINE=lp_eco3

# Clock window
so-clocks-base:
	@$(SO_MAKE) clock-report

so-clocks-strip:
	@$(SO_MAKE) clock-report OUTLINE=strip

so-clocks-eco:
	@$(SO_MAKE) clock-report OUTLINE=eco

so-clocks-lp:
	@$(SO_MAKE) clock-report OUTLINE=lp

so-clocks-lp-eco:
	@$(SO_MAKE) clock-report OUTLINE=lp_eco

so-clocks-lp-eco2:
	@$(SO_MAKE) clock-report OUTLINE=lp_eco2

so-clocks-lp-eco3:
	@$(SO_MAKE) clock-report OUTLINE=lp_eco3

so-clocks-selftest:
	@$(SO_MAKE) clock-report-selftest

so-eco-trace-selftest:
	@$(SO_MAKE) eco-trace-selftest

so-selftest:
	@$(SO_MAKE) selftest

# Benches of the expiry and the range
so-expiry:
	@$(SO_MAKE) expiry-bench

so-expiry-base:
	@$(SO_MAKE) expiry-bench-base

so-expiry-lp:
	@$(SO_MAKE) expiry-bench-lp

so-expiry-lp-eco:
	@$(SO_MAKE) expiry-bench-lp-eco

so-expiry-lp-eco2:
	@$(SO_MAKE) expiry-bench-lp-eco2

so-range:
	@$(SO_MAKE) range-sim

so-range-base:
	@$(SO_MAKE) range-sim-base

so-range-erratum:
	@$(SO_MAKE) range-sim-erratum

so-range-selftest:
	@$(SO_MAKE) range-sim-selftest

so-range-lp:
	@$(SO_MAKE) range-sim-lp

so-range-lp-eco:
	@$(SO_MAKE) range-sim-lp-eco

so-range-lp-eco2:
	@$(SO_MAKE) range-sim-lp-eco2

# SRAM clock pins
so-clock-pins-lp:
	@$(SO_MAKE) clock-pin-check OUTLINE=lp

so-clock-pins-selftest:
	@$(SO_MAKE) clock-pin-check-selftest OUTLINE=lp

so-clock-pins-lp-eco:
	@$(SO_MAKE) clock-pin-check OUTLINE=lp_eco

so-clock-pins-lp-eco-selftest:
	@$(SO_MAKE) clock-pin-check-selftest OUTLINE=lp_eco

so-clock-pins-lp-eco2:
	@$(SO_MAKE) clock-pin-check OUTLINE=lp_eco2

so-clock-pins-lp-eco3:
	@$(SO_MAKE) clock-pin-check OUTLINE=lp_eco3

so-clock-pins-lp-eco2-selftest:
	@$(SO_MAKE) clock-pin-check-selftest OUTLINE=lp_eco2

so-clock-pins-lp-eco3-selftest:
	@$(SO_MAKE) clock-pin-check-selftest OUTLINE=lp_eco3

# Reset cases, timing and SRAM models
so-reset-cases:
	@$(SO_MAKE) reset-cases

so-reset-cases-2.0:
	@$(SO_MAKE) reset-cases-2.0

so-reset-start:
	@$(SO_MAKE) reset-start

so-reset-start-2.0:
	@$(SO_MAKE) reset-start-2.0

so-reset-cases-lp-eco2:
	@$(SO_MAKE) reset-cases-lp-eco2

so-reset-timing:
	@$(SO_MAKE) reset-timing OUTLINE=lp_eco

so-reset-timing-selftest:
	@$(SO_MAKE) reset-timing-selftest OUTLINE=lp_eco

so-sram-model-x:
	@$(SO_MAKE) sram-model-x

so-sram-model-x-selftest:
	@$(SO_MAKE) sram-model-x-selftest

# Reset exceptions
# reset-xinject builds the endpoints, the register list and the four-state runs that the other four steps read.
so-reset-xinject:
	@$(SO_MAKE) reset-xinject OUTLINE=lp_eco2

so-reset-xinject-selftest:
	@$(SO_MAKE) reset-xinject-selftest OUTLINE=lp_eco2

so-reset-exceptions:
	@$(SO_MAKE) reset-exceptions OUTLINE=lp_eco2

so-reset-exceptions-check:
	@$(SO_MAKE) reset-exceptions-check OUTLINE=lp_eco2

so-reset-exceptions-selftest:
	@$(SO_MAKE) reset-exceptions-selftest

# Release 2.3's own reset exceptions, proved on its final netlist
so-reset-xinject-lp-eco3:
	@$(SO_MAKE) reset-xinject OUTLINE=lp_eco3

so-reset-xinject-lp-eco3-selftest:
	@$(SO_MAKE) reset-xinject-selftest OUTLINE=lp_eco3

so-reset-exceptions-lp-eco3:
	@$(SO_MAKE) reset-exceptions OUTLINE=lp_eco3

so-reset-exceptions-lp-eco3-check:
	@$(SO_MAKE) reset-exceptions-check OUTLINE=lp_eco3

so-reset-exceptions-lp-eco3-selftest:
	@$(SO_MAKE) reset-exceptions-selftest OUTLINE=lp_eco3

# Release 2.3's spares and the metal-only check
so-spares-lp-eco3:
	@$(SO_MAKE) spares-check OUTLINE=lp_eco3

so-spares-lp-eco3-selftest:
	@$(SO_MAKE) spares-check-selftest OUTLINE=lp_eco3

so-metal-only-selftest:
	@$(SO_MAKE) metal-only-check-selftest OUTLINE=lp_eco3

so-eco-metal-test:
	@$(SO_MAKE) eco-metal-test THREADS=4

# Wake energy and hand-off
# The bench's sources are named by their absolute path, so that its own make call checks no key of the copies.
so-wake-energy-eco:
	@$(SO_MAKE) wake-energy OUTLINE=eco POWER_DESIGN=$(abspath $(ECO_DESIGN))

so-wake-energy-lp:
	@$(SO_MAKE) wake-energy OUTLINE=lp POWER_DESIGN=$(abspath $(LP_DESIGN))

so-handoff:
	@$(SO_MAKE) handoff

so-handoff-selftest:
	@$(SO_MAKE) check-handoff-selftest

# Whole sign-off runs
# $(1): configuration
so_release = $(SIGNOFF_RUN) --release signoff/$(1).toml --out $(B)/signoff/$(1)_release -D build=$(B) \
  && python3 scripts/verdict.py $(B)/signoff/$(1)_release/report.json

so-release-%: SIGNOFF_JOBS = $(RELEASE_JOBS)

so-release-base:
	@$(call so_release,acq)

so-release-strip:
	@$(call so_release,acq_strip)

so-release-eco:
	@$(call so_release,acq_strip_eco)

so-release-lp:
	@$(call so_release,acq_lp)

so-release-lp-eco:
	@$(call so_release,acq_lp_eco)

so-release-lp-eco2:
	@$(call so_release,acq_lp_eco2)

so-release-lp-eco3:
	@$(call so_release,acq_lp_eco3)
