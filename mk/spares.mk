# Spare cells of release 2.3 and metal-only ECO results

.PHONY: spares-check spares-check-selftest metal-only-check metal-only-check-selftest

# Final netlist, DEF and spare list of release 2.3
# None of them is a prerequisite, so that a fault planted in a copy stays and no layout stage runs again. An ECO
# result gives its own netlist and DEF, and its used spares in SPARES_USED.
SPARES_LAYOUT ?= $(B)/layout_lp_eco3
SPARES_NETLIST ?= $(SPARES_LAYOUT)/final/final.v
SPARES_DEF ?= $(SPARES_LAYOUT)/final/final.def
SPARES_LIST ?= $(SPARES_LAYOUT)/eco_spares/spares.tsv
SPARES_USED ?=
SPARES_LEFS ?= $(LAYOUT_LEFS) $(SRAMS:%=$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef)
SPARES_OUT ?= $(B)/spares_work/spares_check
SPARES_CHECK = python3 scripts/check_spares.py --netlist $(SPARES_NETLIST) --def $(SPARES_DEF) --spares $(SPARES_LIST) \
  --groups $(SPARE_GROUPS) $(SPARES_LEFS:%=--lef %) $(if $(SPARES_USED),--used $(SPARES_USED))

spares-check:
	@test -n "$(SPARE_GROUPS)" || { echo "spares: FAILED, SPARE_GROUPS is not set"; exit 1; }
	$(SPARES_CHECK)

# Bad copies of the netlist and DEF, each of which must fail with its own message
spares-check-selftest:
	@test -n "$(SPARE_GROUPS)" || { echo "spares: FAILED, SPARE_GROUPS is not set"; exit 1; }
	$(SPARES_CHECK) --selftest --out $(SPARES_OUT)/selftest

# Start of a metal-only ECO: release 2.3's final DEF and GDS
METAL_START_DEF ?= $(B)/layout_lp_eco3/final/final.def
METAL_START_GDS ?= $(B)/layout_lp_eco3/gds/acq.gds
METAL_DEF ?=
METAL_GDS ?=
METAL_ONLY_OUT ?= $(B)/spares_work/metal_only_check
METAL_ONLY_CHECK = python3 scripts/metal_only_check.py --start-def $(METAL_START_DEF) --start-gds $(METAL_START_GDS) \
  --jobs $(THREADS)

metal-only-check:
	@test -n "$(METAL_DEF)" && test -n "$(METAL_GDS)" \
	  || { echo "metal_only: FAILED, METAL_DEF and METAL_GDS of the ECO result are not set"; exit 1; }
	$(METAL_ONLY_CHECK) --def $(METAL_DEF) --gds $(METAL_GDS)

# Results made from the start: two good ones must pass, a moved cell, an added cell, an li1 shape outside the
# cells and a changed met5 shape must each fail
metal-only-check-selftest:
	$(METAL_ONLY_CHECK) --selftest --out $(METAL_ONLY_OUT)/selftest
