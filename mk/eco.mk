# Release 1.1: the peak expiry as an ECO on the revised outline

.PHONY: eco-src eco-synth

# Patched copy of the sources
# The frozen sources stay as they are; the copy takes every patch in eco/ and a design.json whose paths point into it.
ECO := $(B)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_SRC)/design.json

$(ECO_SRC)/key: FORCE
	$(call content_key,$(ECO_PATCHES) design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v)),$(ECO_SRC))

$(ECO_DESIGN): $(ECO_SRC)/key
	@echo "eco: applying $(ECO_PATCHES) to a copy in $(ECO_SRC)"
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $@
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys, pathlib; d = json.load(open("design.json")); p = sys.argv[1] + "/"; \
	  added = sorted(f"rtl/{f.name}" for f in pathlib.Path(p, "rtl").glob("*.sv") if f"rtl/{f.name}" not in d["files"]); \
	  d["files"] = [p + f for f in d["files"] + added]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(ECO_SRC)

eco-src: $(ECO_DESIGN)

# Resynthesis of the patched copy, the equivalence reference of the ECO
ECO_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN) 2>/dev/null)
ECO_SYNTH := $(ECO)/synth/acq.v

$(ECO)/synth/key: $(ECO_DESIGN) $(SRAM_LIBS) FORCE
	$(call content_key,$(ECO_DESIGN) $(ECO_RTL) $(SDC_ALL) $(SRAM_LIBS) tools/synth.tcl tools/tools.mk,eco-synth)

$(ECO_SYNTH): $(ECO)/synth/key
	@echo "eco: synthesizing the patched copy"
	@rm -rf $(@D)/stages
	$(SYNTHESIZE) $(@D) $(SDC_FUNC) $(SRAM_LIB_DIR) $(ECO_RTL) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -h -E '^(cells|registers|worst slack) ' $(@D)/synth.log | sed 's/^/eco: /'

eco-synth: $(ECO_SYNTH)

# The ECO on the revised outline's routed layout
# Its cones come from the resynthesized copy, and it keeps every cell, pin and wire that it does not touch.
ECO_LAYOUT := $(B)/layout_eco
ECO_START := $(B)/layout_strip/final
ECO_REGISTERS := u_prop.expired u_prop.staged_expired u_seq.u_wake.snapshot_expired
ECO_CONES := $(ECO)/cones.tcl

$(ECO_CONES): $(ECO_SYNTH) $(ECO_START)/final.v scripts/eco_cones.py
	python3 scripts/eco_cones.py --netlist $(ECO_SYNTH) --reference $(ECO_START)/final.v \
	  $(ECO_REGISTERS:%=--register %) --prefix eco_expiry --out $@

$(ECO_LAYOUT)/eco_expiry/key: $(ECO_CONES) $(ECO_START)/final.odb FORCE
	$(call content_key,$(FLOW_COMMON) flow/timing.tcl flow/eco_expiry.tcl $(ECO_CONES) $(ECO_START)/final.odb \
	  $(B)/layout_strip/scan_stitch/scan_chains.txt $(SDC_ALL) $(SRAM_LIBS) $(SRAM_LEFS),eco_expiry $(THREADS))

# $(1): stage folder, $(2): extra environment
define eco_stage
	ACQ_IN=$(ECO_START)/final.odb ACQ_OUT=$(1) ACQ_OUTLINE=strip ACQ_ECO_CONES=$(ECO_CONES) \
	  ACQ_SCAN_CHAINS=$(B)/layout_strip/scan_stitch/scan_chains.txt ACQ_SDC=$(SDC_FUNC) ACQ_SDC_SHIFT=$(SDC_SHIFT) \
	  ACQ_SRAM_LIB=$(SRAM_LIB_DIR) ACQ_SRAM_LEF=$(SRAM_LEF_DIR) ACQ_THREADS=$(THREADS) $(2) \
	  $(RUN_LAYOUT) $(1)/eco_expiry.log flow/eco_expiry.tcl > $(1)/stdout.log 2>&1
endef

$(ECO_LAYOUT)/eco_expiry/eco_expiry.odb: $(ECO_LAYOUT)/eco_expiry/key
	@echo "layout: ECO stage eco_expiry"
	@rm -f $(@D)/eco_expiry.def
	$(call eco_stage,$(@D),) || { tail -30 $(@D)/eco_expiry.log; exit 1; }
	@grep -h '^ECO:' $(@D)/eco_expiry.log
	@test -s $(@D)/eco_expiry.def || { echo "layout: stage eco_expiry wrote no DEF"; exit 1; }

# The clock trace must refuse a leaf behind a clock gate
.PHONY: eco-trace-selftest
eco-trace-selftest: $(ECO_CONES) $(ECO_START)/final.odb
	@mkdir -p $(ECO)/trace_selftest
	$(call eco_stage,$(ECO)/trace_selftest,ACQ_ECO_TRACE_SELFTEST=1) || { tail -5 $(ECO)/trace_selftest/eco_expiry.log; exit 1; }
	@grep -h '^ECO:' $(ECO)/trace_selftest/eco_expiry.log
