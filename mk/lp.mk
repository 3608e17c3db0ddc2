# Release 2.0: the low-power product revision, with a clock gate on every SRAM port

.PHONY: lp-src lp-synth

# Patched copy of the sources
# The ECO revision's copy takes every patch in lp/ on top; the released sources and copies stay as they are.
LP := $(B)/lp
LP_SRC := $(LP)/src
LP_PATCHES := $(sort $(wildcard lp/*.patch))
LP_DESIGN := $(LP_SRC)/design.json

$(LP_SRC)/key: $(ECO_DESIGN) FORCE
	$(call content_key,$(LP_PATCHES) $(ECO_DESIGN) $(shell find $(ECO_SRC)/rtl $(ECO_SRC)/tb -type f 2>/dev/null | sort),$(LP_SRC))

$(LP_DESIGN): $(LP_SRC)/key
	@echo "lp: applying $(LP_PATCHES) to a copy of the ECO revision's sources in $(LP_SRC)"
	@rm -rf $(LP_SRC)/rtl $(LP_SRC)/tb $@
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); old, new = sys.argv[2] + "/", sys.argv[3] + "/"; \
	  d["files"] = [new + f[len(old):] if f.startswith(old) else f for f in d["files"]]; \
	  d["bench"]["files"] = [new + f[len(old):] if f.startswith(old) else f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[4], "w"), indent=2)' $(ECO_DESIGN) $(ECO_SRC) $(LP_SRC) $@

lp-src: $(LP_DESIGN)

# Synthesis of the patched copy
LP_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LP_DESIGN) 2>/dev/null)
LP_SYNTH := $(LP)/synth/acq.v

$(LP)/synth/key: $(LP_DESIGN) $(SRAM_LIBS) FORCE
	$(call content_key,$(LP_DESIGN) $(LP_RTL) $(SDC_ALL) $(SRAM_LIBS) tools/synth.tcl tools/tools.mk,lp-synth)

$(LP_SYNTH): $(LP)/synth/key
	@echo "lp: synthesizing the patched copy"
	@rm -rf $(@D)/stages
	$(SYNTHESIZE) $(@D) $(SDC_FUNC) $(SRAM_LIB_DIR) $(LP_RTL) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -h -E '^(cells|registers|worst slack) ' $(@D)/synth.log | sed 's/^/lp: /'

lp-synth: $(LP_SYNTH)

# The synthesized netlist against the ECO revision's RTL, with every SRAM clock gate held open
# A gate held open passes every edge, as the ungated clock pins of release 1.1 did. The selftest leaves the gate
# of the results bank's port 0 working, which must be refused.
.PHONY: equiv-lp-open equiv-lp-open-selftest
LP_SRAM_GATES := $(foreach bank,u_snap0 u_snap1 u_snap2 u_snap3 u_res u_hyp u_state,$(bank).u_gate0.u_cell $(bank).u_gate1.u_cell)
LP_EQ := $(LP)/equiv_open

# $(1): folder, $(2): gates held open
define equiv_lp_open
	@rm -rf $(1) && mkdir -p $(1)
	$(REFERENCE) $(1)/ref.v $(ECO_RTL) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	$(EQUIVALENCE_JOB) --folder $(1) --netlist $(LP_SYNTH) --reference $(1)/ref.v --hints $(LP)/synth/stages --reset-cycles 1 \
	  $(foreach gate,$(2),--hold-open '$(gate)') --lib $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS:%=--lib %)
	cd $$(realpath $(1)) && $(EQUIVALENCE) job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; \
	  echo "equiv: exit $$status" > status.txt; cat status.txt
endef

equiv-lp-open: $(LP_SYNTH) $(ECO_DESIGN) $(SRAM_LIBS)
	@echo "equiv: proving the 2.0 netlist, its $(words $(LP_SRAM_GATES)) SRAM clock gates held open, against the ECO revision's RTL"
	$(call equiv_lp_open,$(LP_EQ),$(LP_SRAM_GATES))
	@grep -qx 'equiv: exit 0' $(LP_EQ)/status.txt

equiv-lp-open-selftest: $(LP_SYNTH) $(ECO_DESIGN) $(SRAM_LIBS)
	@echo "equiv: selftest, the gate of u_res port 0 left working, which must be refused"
	$(call equiv_lp_open,$(LP_EQ)_selftest,$(filter-out u_res.u_gate0.u_cell,$(LP_SRAM_GATES)))
	@grep -qx 'equiv: exit 1' $(LP_EQ)_selftest/status.txt

# The expiry's unit bench and the range simulation on the 2.0 sources
.PHONY: expiry-bench-lp range-sim-lp
expiry-bench-lp: $(LP_DESIGN)
	$(call expiry_run,lp,$(LP_DESIGN),$(LP_SRC)/tb/acq_expiry_harness.sv)
	@test "$$(cat $(EXPIRY)/lp.exit)" = 0 && grep -qx 'BENCH PASS' $(EXPIRY)/lp.log && ! grep -q 'BENCH FAIL' $(EXPIRY)/lp.log \
	  || { echo "expiry: bench FAILED on the 2.0 sources"; exit 1; }
	@echo "expiry: bench passed on the 2.0 sources"

range-sim-lp: $(LP_DESIGN)
	$(RANGE_SIM) --design $(LP_DESIGN) --cases all --out $(B)/range/lp
