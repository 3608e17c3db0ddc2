# Release 2.1: the core reset fix, an ECO on release 2.0's routed layout

.PHONY: lp-eco-src lp-eco-synth

# Patched copy of the sources
# Release 2.0's copy takes the RTL patch and the bench's patch; the released sources and copies stay as they are.
LP_ECO := $(B)/lp_eco
LP_ECO_SRC := $(LP_ECO)/src
LP_ECO_PATCHES := lp_eco/core_reset.patch lp_eco/reset_cases.patch lp_eco/range_bench.patch
LP_ECO_DESIGN := $(LP_ECO_SRC)/design.json

# $(1): folder, $(2): patches
define lp_eco_copy
	@echo "lp-eco: applying $(2) to a copy of release 2.0's sources in $(1)"
	@rm -rf $(1)/rtl $(1)/tb $(1)/design.json
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(1)/
	for patch in $(2); do patch -p1 --no-backup-if-mismatch -d $(1) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); old, new = sys.argv[2] + "/", sys.argv[3] + "/"; \
	  d["files"] = [new + f[len(old):] if f.startswith(old) else f for f in d["files"]]; \
	  d["bench"]["files"] = [new + f[len(old):] if f.startswith(old) else f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[4], "w"), indent=2)' $(LP_DESIGN) $(LP_SRC) $(1) $(1)/design.json
endef

$(LP_ECO_SRC)/key: $(LP_DESIGN) FORCE
	$(call content_key,$(LP_ECO_PATCHES) $(LP_DESIGN) $(shell find $(LP_SRC)/rtl $(LP_SRC)/tb -type f 2>/dev/null | sort),$(LP_ECO_SRC))

$(LP_ECO_DESIGN): $(LP_ECO_SRC)/key
	$(call lp_eco_copy,$(LP_ECO_SRC),$(LP_ECO_PATCHES))

lp-eco-src: $(LP_ECO_DESIGN)

# Release 2.0's RTL with release 2.1's bench, for the record of the erratum
LP_ECO_BEFORE := $(LP_ECO)/before
LP_ECO_BEFORE_DESIGN := $(LP_ECO_BEFORE)/design.json

$(LP_ECO_BEFORE)/key: $(LP_DESIGN) FORCE
	$(call content_key,lp_eco/reset_cases.patch $(LP_DESIGN) $(shell find $(LP_SRC)/rtl $(LP_SRC)/tb -type f 2>/dev/null | sort),$(LP_ECO_BEFORE))

$(LP_ECO_BEFORE_DESIGN): $(LP_ECO_BEFORE)/key
	$(call lp_eco_copy,$(LP_ECO_BEFORE),lp_eco/reset_cases.patch)

# Synthesis of the patched copy, the equivalence reference of the ECO
LP_ECO_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LP_ECO_DESIGN) 2>/dev/null)
LP_ECO_SYNTH := $(LP_ECO)/synth/acq.v

$(LP_ECO)/synth/key: $(LP_ECO_DESIGN) $(SRAM_LIBS) FORCE
	$(call content_key,$(LP_ECO_DESIGN) $(LP_ECO_RTL) $(SDC_ALL) $(SRAM_LIBS) tools/synth.tcl tools/tools.mk,lp-eco-synth)

$(LP_ECO_SYNTH): $(LP_ECO)/synth/key
	@echo "lp-eco: synthesizing the patched copy"
	@rm -rf $(@D)/stages
	$(SYNTHESIZE) $(@D) $(SDC_FUNC) $(SRAM_LIB_DIR) $(LP_ECO_RTL) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -h -E '^(cells|registers|worst slack) ' $(@D)/synth.log | sed 's/^/lp-eco: /'

lp-eco-synth: $(LP_ECO_SYNTH)

# The ECO on release 2.0's routed layout
# Its cones come from the resynthesized copy, and it keeps every cell, pin and wire that it does not touch but the
# three port flops that it replaces.
LP_ECO_LAYOUT := $(B)/layout_lp_eco
LP_ECO_START := $(B)/layout_lp/final
LP_ECO_NEW := u_core_reset.staged u_capture.warmup[0] u_capture.warmup[1] u_capture.warmup[2]
LP_ECO_CHANGED := u_rsd_out.second_beat u_rsd_out.rsd_last u_rsd_out.skid_last
LP_ECO_CONES := $(LP_ECO)/cones.tcl
LP_ECO_RESET_SDC := constraints/acq_lp_eco_reset.sdc

$(LP_ECO_CONES): $(LP_ECO_SYNTH) $(LP_ECO_START)/final.v scripts/eco_cones.py mk/lp_eco.mk
	python3 scripts/eco_cones.py --netlist $(LP_ECO_SYNTH) --reference $(LP_ECO_START)/final.v \
	  $(LP_ECO_NEW:%=--register %) $(LP_ECO_CHANGED:%=--changed %) --reset-of u_rsd_out.second_beat \
	  --reset-source u_core_reset.staged --prefix eco_reset --out $@

$(LP_ECO_LAYOUT)/eco_reset/key: $(LP_ECO_CONES) $(LP_ECO_START)/final.odb FORCE
	$(call content_key,$(FLOW_COMMON) flow/timing.tcl flow/eco_reset.tcl $(LP_ECO_CONES) $(LP_ECO_START)/final.odb \
	  $(B)/layout_lp/scan_stitch/scan_chains.txt $(SDC_ALL) $(LP_ECO_RESET_SDC) $(SRAM_LIBS) $(SRAM_LEFS),eco_reset $(THREADS))

$(LP_ECO_LAYOUT)/eco_reset/eco_reset.odb: $(LP_ECO_LAYOUT)/eco_reset/key
	@echo "layout: ECO stage eco_reset"
	@rm -f $(@D)/eco_reset.def
	ACQ_IN=$(LP_ECO_START)/final.odb ACQ_OUT=$(@D) ACQ_OUTLINE=strip ACQ_ECO_CONES=$(LP_ECO_CONES) \
	  ACQ_SCAN_CHAINS=$(B)/layout_lp/scan_stitch/scan_chains.txt ACQ_SDC=$(SDC_FUNC) ACQ_SDC_SHIFT=$(SDC_SHIFT) \
	  ACQ_RESET_SDC=$(LP_ECO_RESET_SDC) \
	  ACQ_SRAM_LIB=$(SRAM_LIB_DIR) ACQ_SRAM_LEF=$(SRAM_LEF_DIR) ACQ_THREADS=$(THREADS) \
	  $(RUN_LAYOUT) $(@D)/eco_reset.log flow/eco_reset.tcl > $(@D)/stdout.log 2>&1 || { tail -30 $(@D)/eco_reset.log; exit 1; }
	@grep -h '^ECO:' $(@D)/eco_reset.log
	@test -s $(@D)/eco_reset.def || { echo "layout: stage eco_reset wrote no DEF"; exit 1; }

# Assertion of the core reset through the clears, to the handshake ports and from the reset stage to the SRAMs
# The analysis follows the clear arcs only here, with the budgets of constraints/acq_lp_eco_reset.sdc, at both
# corners on the extracted layout. The selftest gives rst_n a budget of 4 ns, which the ports cannot take.
.PHONY: reset-timing reset-timing-selftest
LP_ECO_FINAL := $(LP_ECO_LAYOUT)/final
RESET_TIMING := $(LP_ECO_LAYOUT)/checks/reset_timing
RESET_CORNERS := ss_100C_1v60 ff_n40C_1v95

# $(1): folder, $(2): constraints
define reset_timing
	@mkdir -p $(1)
	@failed=0; for corner in $(RESET_CORNERS); do \
	  ACQ_CORNER=$$corner ACQ_SRAM_LIB=$(SRAM_LIB_DIR) ACQ_NETLIST=$(LP_ECO_FINAL)/final.v \
	  ACQ_SPEF=$(LP_ECO_FINAL)/final.$$corner.spef ACQ_RESET_SDC=$(2) \
	  $(RUN_LAYOUT) $(1)/$$corner.tool.log scripts/reset_timing.tcl > $(1)/$$corner.log 2>&1; status=$$?; \
	  grep -h '^reset_timing:' $(1)/$$corner.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^reset_timing: passed at $$corner" $(1)/$$corner.log; then failed=1; fi; \
	done; test $$failed -eq 0
endef

reset-timing: $(LP_ECO_FINAL)/final.v
	$(call reset_timing,$(RESET_TIMING),$(LP_ECO_RESET_SDC))

reset-timing-selftest: $(LP_ECO_FINAL)/final.v
	@if $(MAKE) --no-print-directory -o $(LP_ECO_FINAL)/final.v reset-timing-late; then \
	  echo "reset_timing: selftest FAILED, a reset 4 ns late passed"; exit 1; \
	else echo "reset_timing: selftest passed, a reset 4 ns late failed"; fi

.PHONY: reset-timing-late
reset-timing-late:
	$(call reset_timing,$(RESET_TIMING)_selftest,tests/cases/reset_timing_bad/late_reset.sdc)

# The expiry's unit bench and the range simulation on the 2.1 sources, the range bench with its two-beat FLUSH
.PHONY: expiry-bench-lp-eco range-sim-lp-eco
expiry-bench-lp-eco: $(LP_ECO_DESIGN)
	$(call expiry_run,lp_eco,$(LP_ECO_DESIGN),$(LP_ECO_SRC)/tb/acq_expiry_harness.sv)
	@test "$$(cat $(EXPIRY)/lp_eco.exit)" = 0 && grep -qx 'BENCH PASS' $(EXPIRY)/lp_eco.log && ! grep -q 'BENCH FAIL' $(EXPIRY)/lp_eco.log \
	  || { echo "expiry: bench FAILED on the 2.1 sources"; exit 1; }
	@echo "expiry: bench passed on the 2.1 sources"

range-sim-lp-eco: $(LP_ECO_DESIGN)
	$(RANGE_SIM) --design $(LP_ECO_DESIGN) --bench $(LP_ECO_SRC)/tb/acq_range_tb.sv --cases all --out $(B)/range/lp_eco

# Picture of the ECO's cells over the whole die for the floorplan guide, the new cells in red
.PHONY: doc-eco-picture-lp-eco
doc-eco-picture-lp-eco: $(LP_ECO_FINAL)/final.def $(LP_ECO_START)/final.def
	python3 scripts/eco_picture.py --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  $(SRAM_LEFS:%=--lef %) --area "0 0 2705 2497" --width 1000 --marks --def $(LP_ECO_FINAL)/final.def \
	  --before $(LP_ECO_START)/final.def --out $(LP_ECO)/eco_cells.png
	magick $(LP_ECO)/eco_cells.png -colors 32 -set comment "Generated by make doc-eco-picture-lp-eco" PNG8:doc/eco_lp_eco.png
	@ls -l doc/eco_lp_eco.png
