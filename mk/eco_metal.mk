# Metal-only ECO on the spare cells of a routed layout, and its test

.PHONY: eco-metal eco-metal-test

# Change, its reason, the layout that it starts from and the folder of the result
# The start is a layout folder with final/ and eco_spares/spares.tsv: release 2.3's, or an earlier result.
ECO_METAL_PATCH ?=
ECO_METAL_REASON ?=
ECO_METAL_START ?= $(B)/layout_lp_eco3
ECO_METAL_OUT ?= $(B)/eco_metal/result
ECO_METAL_SRC ?= $(B)/lp_eco2/src
ECO_METAL_SPARES ?= $(ECO_METAL_START)/eco_spares/spares.tsv
ECO_METAL_CHAINS ?= $(firstword $(wildcard $(ECO_METAL_START)/final/scan_chains.txt) $(ECO_METAL_START)/eco_spares/scan_chains.txt)

# Farthest spare from the pins that a new cell connects, in um
ECO_METAL_REACH ?= 300

# Cell families that synthesis may use: the spares' functions, the clear flop whose scan twin is the spare flop,
# and the tie. The mapper refuses to work without a buffer, so buffers are free too; the cone takes them as wires.
ECO_METAL_FAMILIES := inv nand2 nor2 mux2 a21oi o21ai xor2 dfrtp conb buf

ECO_METAL_WORK = $(ECO_METAL_OUT)/eco_metal
ECO_METAL_LIBERTY = --liberty $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS:%=--liberty %)
ECO_METAL_PROOF = $(ECO_METAL_OUT)/reset_proof/$(notdir $(abspath $(ECO_METAL_OUT)))
ECO_METAL_STEPS := src eco_metal final gds eco_spares reset_proof constraints
eco_metal_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)/design.json)

# A copy of a source folder's design file that names the copy's own files
define eco_metal_design
	python3 -c 'import json, sys; old, new = sys.argv[1] + "/", sys.argv[2] + "/"; d = json.load(open(old + "design.json")); \
	  move = lambda files: [new + f[len(old):] if f.startswith(old) else f for f in files]; \
	  d["files"] = move(d["files"]); d["bench"]["files"] = move(d["bench"]["files"]); d["flow"]["sdc"] = move(d["flow"]["sdc"]); \
	  json.dump(d, open(new + "design.json", "w"), indent=2)' $(1) $(2)
endef

eco-metal: $(SRAM_LIBS) $(SRAM_LEFS)
	@test -n "$(ECO_METAL_PATCH)" && test -f "$(ECO_METAL_PATCH)" || { echo "eco_metal: FAILED, ECO_METAL_PATCH must name the RTL change"; exit 1; }
	@test -n "$(ECO_METAL_REASON)" || { echo "eco_metal: FAILED, ECO_METAL_REASON must give the reason of the change"; exit 1; }
	@for file in $(ECO_METAL_START)/final/final.odb $(ECO_METAL_START)/final/final.def $(ECO_METAL_START)/final/final.v $(ECO_METAL_SPARES) \
	  $(ECO_METAL_CHAINS) $(ECO_METAL_SRC)/design.json; do test -f $$file || { echo "eco_metal: FAILED, no $$file"; exit 1; }; done
	@case "$(abspath $(ECO_METAL_OUT))/" in "$(abspath $(ECO_METAL_START))/"*|"$(abspath $(B))/"|"$(abspath $(B))/layout"*) \
	  echo "eco_metal: FAILED, ECO_METAL_OUT $(ECO_METAL_OUT) may not hold a layout of the project"; exit 1;; esac
	@echo "eco_metal: $(ECO_METAL_PATCH) on $(ECO_METAL_START) into $(ECO_METAL_OUT), for: $(ECO_METAL_REASON)"
	rm -rf $(ECO_METAL_STEPS:%=$(ECO_METAL_OUT)/%)
	mkdir -p $(ECO_METAL_OUT)/src $(ECO_METAL_WORK) $(ECO_METAL_OUT)/final $(ECO_METAL_OUT)/gds $(ECO_METAL_OUT)/eco_spares

	@echo "eco_metal: applying the change to a copy of $(ECO_METAL_SRC)"
	cp -r $(ECO_METAL_SRC)/rtl $(ECO_METAL_SRC)/tb $(ECO_METAL_SRC)/constraints $(ECO_METAL_OUT)/src/
	patch -p1 --no-backup-if-mismatch -d $(ECO_METAL_OUT)/src < $(ECO_METAL_PATCH)
	$(call eco_metal_design,$(ECO_METAL_SRC),$(ECO_METAL_OUT)/src)

	@echo "eco_metal: synthesizing the sources before and after the change onto $(ECO_METAL_FAMILIES)"
	$(SYNTHESIZE_SPARES) $(ECO_METAL_WORK)/unchanged $(SRAM_LIB_DIR) "$(ECO_METAL_FAMILIES)" $(call eco_metal_files,$(ECO_METAL_SRC)) \
	  > $(ECO_METAL_WORK)/unchanged.log 2>&1 || { tail -20 $(ECO_METAL_WORK)/unchanged.log; exit 1; }
	$(SYNTHESIZE_SPARES) $(ECO_METAL_WORK)/changed $(SRAM_LIB_DIR) "$(ECO_METAL_FAMILIES)" $(call eco_metal_files,$(ECO_METAL_OUT)/src) \
	  > $(ECO_METAL_WORK)/changed.log 2>&1 || { tail -20 $(ECO_METAL_WORK)/changed.log; exit 1; }

	@echo "eco_metal: finding the changed cone against $(ECO_METAL_START)/final/final.v"
	python3 scripts/eco_metal_cone.py --layout $(ECO_METAL_START)/final/final.v --changed $(ECO_METAL_WORK)/changed/acq.v \
	  --unchanged $(ECO_METAL_WORK)/unchanged/acq.v $(ECO_METAL_LIBERTY) --out $(ECO_METAL_WORK)/cone.json

	@echo "eco_metal: mapping the cone onto free spares within $(ECO_METAL_REACH) um"
	python3 scripts/eco_metal_plan.py --cone $(ECO_METAL_WORK)/cone.json --netlist $(ECO_METAL_START)/final/final.v \
	  --def $(ECO_METAL_START)/final/final.def $(LAYOUT_LEFS:%=--lef %) $(SRAM_LEFS:%=--lef %) $(ECO_METAL_LIBERTY) \
	  --spares $(ECO_METAL_SPARES) --chains $(ECO_METAL_CHAINS) --reach $(ECO_METAL_REACH) --plan $(ECO_METAL_WORK)/plan.tcl \
	  --used $(ECO_METAL_OUT)/final/used_spares.tsv --chains-out $(ECO_METAL_OUT)/final/scan_chains.txt

	@echo "eco_metal: connecting the spares and routing the changed nets"
	ACQ_IN=$(ECO_METAL_START)/final/final.odb ACQ_OUT=$(ECO_METAL_OUT)/final ACQ_OUTLINE=strip ACQ_ECO_PLAN=$(ECO_METAL_WORK)/plan.tcl \
	  ACQ_SCAN_CHAINS=$(ECO_METAL_OUT)/final/scan_chains.txt ACQ_SDC=$(SDC_FUNC) ACQ_SDC_SHIFT=$(SDC_SHIFT) \
	  ACQ_SRAM_LIB=$(SRAM_LIB_DIR) ACQ_SRAM_LEF=$(SRAM_LEF_DIR) ACQ_THREADS=$(THREADS) \
	  $(RUN_LAYOUT) $(ECO_METAL_OUT)/final/eco_metal.log flow/eco_metal.tcl > $(ECO_METAL_OUT)/final/stdout.log 2>&1 \
	  || { grep -h '^ECO:' $(ECO_METAL_OUT)/final/eco_metal.log; tail -20 $(ECO_METAL_OUT)/final/eco_metal.log; exit 1; }
	@grep -h '^ECO:\|^eco_metal ' $(ECO_METAL_OUT)/final/eco_metal.log
	cp $(ECO_METAL_SPARES) $(ECO_METAL_OUT)/eco_spares/spares.tsv

	@echo "eco_metal: streaming $(ECO_METAL_OUT)/gds/acq.gds"
	klayout -zz -r scripts/gds_merge.py -rd def_file=$(ECO_METAL_OUT)/final/final.def -rd out_file=$(ECO_METAL_OUT)/gds/acq.gds \
	  -rd layer_file=$(LAYER_FILE) -rd lef_files="$(LAYOUT_LEFS) $(SRAM_LEFS)" -rd gds_files="$(KIT_GDS) $(SRAM_GDS)" \
	  > $(ECO_METAL_OUT)/gds/gds.log 2>&1 || { tail -20 $(ECO_METAL_OUT)/gds/gds.log; exit 1; }
	@grep '^gds:' $(ECO_METAL_OUT)/gds/gds.log

	@echo "eco_metal: proving the reset exceptions of the new netlist"
	$(MAKE) --no-print-directory RESET_PROOF_LAYOUT=$(ECO_METAL_OUT)/final RESET_PROOF_SRC=$(ECO_METAL_OUT)/src \
	  RESET_PROOF_DIR=$(ECO_METAL_OUT)/reset_proof $(ECO_METAL_PROOF)/exceptions.sdc

	@echo "eco_metal: functional constraints of the result, with its own reset exceptions"
	mkdir -p $(ECO_METAL_OUT)/constraints
	cp $(ECO_METAL_OUT)/src/constraints/*.sdc $(ECO_METAL_OUT)/constraints/
	sed 's|^source constraints/acq_[a-z0-9_]*_reset_exceptions\.sdc$$|source $(ECO_METAL_PROOF)/exceptions.sdc|' \
	  $(ECO_METAL_OUT)/src/constraints/acq_func.sdc > $(ECO_METAL_OUT)/constraints/acq_func.sdc
	@grep -qx 'source $(ECO_METAL_PROOF)/exceptions.sdc' $(ECO_METAL_OUT)/constraints/acq_func.sdc \
	  || { echo "eco_metal: FAILED, $(ECO_METAL_OUT)/constraints/acq_func.sdc does not source the new exceptions"; exit 1; }
	@{ echo "Reason: $(ECO_METAL_REASON)"; echo "Change: $(ECO_METAL_PATCH)"; echo "Start: $(ECO_METAL_START)"; echo "Reach: $(ECO_METAL_REACH) um"; \
	  grep -h '^ECO:' $(ECO_METAL_OUT)/final/eco_metal.log; } > $(ECO_METAL_OUT)/final/eco_metal.txt
	@echo "eco_metal: $(ECO_METAL_OUT) holds the result; used spares:"
	@sed 's/^/eco_metal:   /' $(ECO_METAL_OUT)/final/used_spares.tsv

# Test of the stage on a scratch copy of release 2.3
# A planted change in propagation, two new registers and four gates, must pass every check of a metal-only ECO, and a
# change that needs fifteen xor2 where four lie within reach must be refused with its reason. Release 2.3's own
# files are compared before and after, so that it never carries the planted change.
ECO_METAL_TEST := $(B)/eco_metal_test
ECO_METAL_RELEASE := $(B)/layout_lp_eco3
ECO_METAL_COPY := $(ECO_METAL_TEST)/start
ECO_METAL_PLANTED := $(ECO_METAL_TEST)/planted
ECO_METAL_CASES := tests/cases/eco_metal
ECO_METAL_RELEASED := final/final.odb final/final.def final/final.v final/final.ss_100C_1v60.spef \
  final/final.ff_n40C_1v95.spef eco_spares/spares.tsv eco_spares/scan_chains.txt gds/acq.gds
ECO_METAL_CHECKS := start planted router equiv equiv-selftest metal-only spares scan timing refusal release
ECO_METAL_TEST_STEPS := $(ECO_METAL_CHECKS:%=eco-metal-test-%)
.PHONY: $(ECO_METAL_TEST_STEPS)

eco-metal-test:
	@mkdir -p $(ECO_METAL_TEST)/logs && rm -f $(ECO_METAL_TEST)/logs/*
	@for step in $(ECO_METAL_CHECKS); do \
	  echo "eco_metal_test: $$step started at $$(date +%H:%M:%S)"; \
	  if $(MAKE) --no-print-directory eco-metal-test-$$step > $(ECO_METAL_TEST)/logs/$$step.log 2>&1; then \
	    touch $(ECO_METAL_TEST)/logs/$$step.pass; echo "eco_metal_test: $$step passed"; \
	  else echo "eco_metal_test: $$step FAILED, last lines of $(ECO_METAL_TEST)/logs/$$step.log:"; \
	    tail -15 $(ECO_METAL_TEST)/logs/$$step.log; fi; \
	done
	@passed=0; failed=0; for step in $(ECO_METAL_CHECKS); do \
	  if [ -f $(ECO_METAL_TEST)/logs/$$step.pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); \
	  echo "eco_metal_test: $$step FAILED"; fi; done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Refuse a step whose result it needs is missing
eco_metal_needs = test -f $(ECO_METAL_TEST)/logs/$(1).pass || { echo "eco_metal_test: needs step $(1), which failed"; exit 1; }

# Copy release 2.3's layout, and note its files' hashes
eco-metal-test-start:
	@for file in $(ECO_METAL_RELEASED); do test -f $(ECO_METAL_RELEASE)/$$file \
	  || { echo "eco_metal_test: FAILED, no $(ECO_METAL_RELEASE)/$$file"; exit 1; }; done
	cd $(ECO_METAL_RELEASE) && sha256sum $(ECO_METAL_RELEASED) > $(abspath $(ECO_METAL_TEST))/released.sha256
	rm -rf $(ECO_METAL_COPY) && mkdir -p $(ECO_METAL_COPY)/final $(ECO_METAL_COPY)/eco_spares $(ECO_METAL_COPY)/gds
	for file in $(ECO_METAL_RELEASED); do cp $(ECO_METAL_RELEASE)/$$file $(ECO_METAL_COPY)/$$file || exit 1; done
	@echo "eco_metal_test: copied release 2.3's layout into $(ECO_METAL_COPY)"

eco-metal-test-planted:
	@$(call eco_metal_needs,start)
	$(MAKE) --no-print-directory eco-metal ECO_METAL_PATCH=$(ECO_METAL_CASES)/planted.patch \
	  ECO_METAL_REASON="test of the metal-only ECO stage: a strobe pulse of one cycle at an odd count pair holds off the next strobe" \
	  ECO_METAL_START=$(ECO_METAL_COPY) ECO_METAL_OUT=$(ECO_METAL_PLANTED)

# No router violation, no antenna violation and no cell added, removed or moved, from the router's own report
eco-metal-test-router:
	@$(call eco_metal_needs,planted)
	@test -f $(ECO_METAL_PLANTED)/final/eco_drc.rpt || { echo "eco_metal_test: FAILED, no router report"; exit 1; }
	@count=$$(grep -c '^\s*violation type' $(ECO_METAL_PLANTED)/final/eco_drc.rpt); echo "eco_metal_test: $$count router violations in eco_drc.rpt"; \
	  test "$$count" -eq 0
	grep -x 'ECO: router violations 0, antenna violations 0' $(ECO_METAL_PLANTED)/final/eco_metal.log
	grep -x 'ECO: 0 cells added, moved or changed, 0 removed' $(ECO_METAL_PLANTED)/final/eco_metal.log

# Equivalence of the result's netlist with RTL, scan held off
# $(1): folder, $(2): sources folder, $(3): exit status that the check must give
define eco_metal_equiv
	rm -rf $(1) && mkdir -p $(1)
	$(REFERENCE) $(1)/ref.v $(call eco_metal_files,$(2)) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	$(EQUIVALENCE_JOB) --folder $(1) --netlist $(ECO_METAL_PLANTED)/final/final.v --reference $(1)/ref.v \
	  --hints $(ECO_METAL_PLANTED)/eco_metal/changed/stages --lib $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS:%=--lib %)
	cd $$(realpath $(1)) && $(EQUIVALENCE) job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; \
	  echo "equiv: exit $$status, $(3) expected"; test $$status -eq $(3)
endef

eco-metal-test-equiv: $(SRAM_LIBS)
	@$(call eco_metal_needs,planted)
	@echo "equiv: proving the result's netlist against the patched RTL"
	$(call eco_metal_equiv,$(ECO_METAL_TEST)/equiv,$(ECO_METAL_PLANTED)/src,0)

# The same netlist against release 2.2's RTL, which the planted change must make unequal
eco-metal-test-equiv-selftest: $(SRAM_LIBS)
	@$(call eco_metal_needs,planted)
	@echo "equiv: selftest, the result's netlist against release 2.2's RTL without the change"
	$(call eco_metal_equiv,$(ECO_METAL_TEST)/equiv_selftest,$(ECO_METAL_SRC),1)

eco-metal-test-metal-only:
	@$(call eco_metal_needs,planted)
	$(MAKE) --no-print-directory metal-only-check METAL_START_DEF=$(ECO_METAL_COPY)/final/final.def \
	  METAL_START_GDS=$(ECO_METAL_COPY)/gds/acq.gds METAL_DEF=$(ECO_METAL_PLANTED)/final/final.def \
	  METAL_GDS=$(ECO_METAL_PLANTED)/gds/acq.gds METAL_ONLY_OUT=$(ECO_METAL_TEST)/metal_only

eco-metal-test-spares:
	@$(call eco_metal_needs,planted)
	$(MAKE) --no-print-directory spares-check SPARES_NETLIST=$(ECO_METAL_PLANTED)/final/final.v \
	  SPARES_DEF=$(ECO_METAL_PLANTED)/final/final.def SPARES_LIST=$(ECO_METAL_PLANTED)/eco_spares/spares.tsv \
	  SPARES_USED=$(ECO_METAL_PLANTED)/final/used_spares.tsv SPARES_OUT=$(ECO_METAL_TEST)/spares

# Shift through every chain of the new netlist, the new flops among them
eco-metal-test-scan:
	@$(call eco_metal_needs,planted)
	@flops=$$(grep -c 'spare_g[0-9]*_sdfrtp' $(ECO_METAL_PLANTED)/final/scan_chains.txt); \
	  echo "eco_metal_test: $$flops spare flops in the new chain list"; test "$$flops" -gt 0
	python3 scripts/scan_shift_sim.py --netlist $(ECO_METAL_PLANTED)/final/final.v --chains $(ECO_METAL_PLANTED)/final/scan_chains.txt \
	  $(patsubst %,--model %,$(wildcard $(ECO_METAL_PLANTED)/src/tb/models/*.v)) $(KIT_MODELS:%=--library %) \
	  --out $(ECO_METAL_TEST)/scan --simulator "$(SIMULATE_FOUR_STATE)"

# Setup, hold, recovery and removal at every corner in both modes, with the result's own reset exceptions
eco-metal-test-timing:
	@$(call eco_metal_needs,planted)
	signoff run $(ECO_METAL_CASES)/signoff.toml --only slack --out $(ECO_METAL_TEST)/signoff_slack -D build=$(B) \
	  -D result=$(ECO_METAL_PLANTED)
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); s = r["checks"]["slack"]; \
	  [print("timing:", i["name"], i["status"], i.get("text", "")[:100]) for i in s["items"] if i["name"].startswith(("setup/", "hold/", "recovery/", "removal/"))]; \
	  sys.exit(0 if s["status"] == "pass" and r["verdict"] == "PARTIAL" else 1)' $(ECO_METAL_TEST)/signoff_slack/report.json

# A change beyond the spares within reach must stop before the layout, with the function and the counts
eco-metal-test-refusal:
	@$(call eco_metal_needs,start)
	@if $(MAKE) --no-print-directory eco-metal ECO_METAL_PATCH=$(ECO_METAL_CASES)/too_large.patch \
	  ECO_METAL_REASON="test of the stage's refusal" ECO_METAL_START=$(ECO_METAL_COPY) \
	  ECO_METAL_OUT=$(ECO_METAL_TEST)/too_large > $(ECO_METAL_TEST)/too_large.log 2>&1; then \
	  echo "eco_metal_test: FAILED, the stage took the change of too_large.patch"; exit 1; fi
	grep -E 'REFUSED: the change needs [0-9]+ [a-z0-9]+ within $(ECO_METAL_REACH) um .* and [0-9]+ free [a-z0-9]+ spares lie within reach' \
	  $(ECO_METAL_TEST)/too_large.log
	@! test -e $(ECO_METAL_TEST)/too_large/final/final.odb || { echo "eco_metal_test: FAILED, the refused change wrote a layout"; exit 1; }

# Release 2.3's files as they were before the test
eco-metal-test-release:
	@$(call eco_metal_needs,start)
	cd $(ECO_METAL_RELEASE) && sha256sum -c $(abspath $(ECO_METAL_TEST))/released.sha256
