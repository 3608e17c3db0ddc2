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
