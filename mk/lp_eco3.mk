# Release 2.3: spare cells on release 2.2's routed layout

.PHONY: lp-eco3-src spare-plan

# Sources
# Release 2.2's RTL, bench and constraints, whose functional constraints read release 2.3's own reset exceptions.
LP_ECO3 := $(B)/lp_eco3
LP_ECO3_SRC := $(LP_ECO3)/src
LP_ECO3_DESIGN := $(LP_ECO3_SRC)/design.json
LP_ECO3_SDC := $(LP_ECO3_SRC)/constraints/acq_func.sdc
LP_ECO3_EXCEPTIONS := constraints/acq_lp_eco3_reset_exceptions.sdc

$(LP_ECO3_SRC)/key: $(LP_ECO2_DESIGN) FORCE
	$(call content_key,$(LP_ECO2_DESIGN) $(shell find $(LP_ECO2_SRC)/rtl $(LP_ECO2_SRC)/tb $(LP_ECO2_SRC)/constraints -type f 2>/dev/null | sort),$(LP_ECO3_SRC))

$(LP_ECO3_DESIGN): $(LP_ECO3_SRC)/key
	@echo "lp-eco3: copying release 2.2's sources into $(LP_ECO3_SRC)"
	@rm -rf $(LP_ECO3_SRC)/rtl $(LP_ECO3_SRC)/tb $(LP_ECO3_SRC)/constraints $@
	cp -r $(LP_ECO2_SRC)/rtl $(LP_ECO2_SRC)/tb $(LP_ECO2_SRC)/constraints $(LP_ECO3_SRC)/
	sed -i 's|^source $(LP_ECO2_EXCEPTIONS)$$|source $(LP_ECO3_EXCEPTIONS)|' $(LP_ECO3_SDC)
	@test "$$(grep -c -x 'source $(LP_ECO3_EXCEPTIONS)' $(LP_ECO3_SDC))" = 1 \
	  || { echo "lp-eco3: $(LP_ECO3_SDC) does not read $(LP_ECO3_EXCEPTIONS)"; exit 1; }
	sed 's|$(LP_ECO2_SRC)/|$(LP_ECO3_SRC)/|g' $(LP_ECO2_DESIGN) > $@
	@! grep -q '$(LP_ECO2_SRC)/' $@ || { echo "lp-eco3: $@ still names release 2.2's copy"; exit 1; }

lp-eco3-src: $(LP_ECO3_DESIGN)

# Spare groups
# A group goes near each point of a square grid over the rows that misses the macros, their halos and the
# placement blockages; its cells take fill sites that no routed met1 shape crosses, within the radius of a centre
# that may move up to the reach from the point.
SPARE_PITCH := 240
SPARE_RADIUS := 40
SPARE_REACH := 125
LP_ECO3_LAYOUT := $(B)/layout_lp_eco3
LP_ECO3_START := $(B)/layout_lp_eco2/final
LP_ECO3_CHAINS := $(B)/layout_lp_eco/eco_reset/scan_chains.txt
LP_ECO3_CORNERS := ss_100C_1v60 ff_n40C_1v95
SPARE_PLAN := $(LP_ECO3_LAYOUT)/spare_plan/spare_plan.tsv
SPARE_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(SRAM_LEFS)

$(LP_ECO3_LAYOUT)/spare_plan/key: $(LP_ECO3_START)/final.def $(SRAM_LEFS) FORCE
	$(call content_key,$(LP_ECO3_START)/final.def scripts/spare_sites.py $(SPARE_LEFS),$(SPARE_PITCH) $(SPARE_RADIUS) $(SPARE_REACH))

$(SPARE_PLAN): $(LP_ECO3_LAYOUT)/spare_plan/key
	python3 scripts/spare_sites.py --def $(LP_ECO3_START)/final.def $(SPARE_LEFS:%=--lef %) --pitch $(SPARE_PITCH) \
	  --radius $(SPARE_RADIUS) --reach $(SPARE_REACH) --out $@.new > $(@D)/spare_sites.log 2>&1 || { cat $(@D)/spare_sites.log; exit 1; }
	@cat $(@D)/spare_sites.log
	@mv $@.new $@

spare-plan: $(SPARE_PLAN)

# ECO stage that places the spares and routes their ties
$(LP_ECO3_LAYOUT)/eco_spares/key: $(SPARE_PLAN) $(LP_ECO3_START)/final.odb $(LP_ECO3_CHAINS) FORCE
	$(call content_key,$(FLOW_COMMON) flow/timing.tcl flow/eco_spares.tcl $(SPARE_PLAN) $(LP_ECO3_START)/final.odb \
	  $(LP_ECO3_CHAINS) $(SDC_ALL) $(SRAM_LIBS) $(SRAM_LEFS),eco_spares $(THREADS))

$(LP_ECO3_LAYOUT)/eco_spares/eco_spares.odb: $(LP_ECO3_LAYOUT)/eco_spares/key
	@echo "layout: ECO stage eco_spares"
	@rm -f $(@D)/eco_spares.def
	ACQ_IN=$(LP_ECO3_START)/final.odb ACQ_OUT=$(@D) ACQ_OUTLINE=strip ACQ_SCAN_CHAINS=$(LP_ECO3_CHAINS) \
	  ACQ_SPARE_PLAN=$(SPARE_PLAN) ACQ_SDC=$(SDC_FUNC) ACQ_SDC_SHIFT=$(SDC_SHIFT) \
	  ACQ_SRAM_LIB=$(SRAM_LIB_DIR) ACQ_SRAM_LEF=$(SRAM_LEF_DIR) ACQ_THREADS=$(THREADS) \
	  $(RUN_LAYOUT) $(@D)/eco_spares.log flow/eco_spares.tcl > $(@D)/stdout.log 2>&1 || { tail -30 $(@D)/eco_spares.log; exit 1; }
	@grep -h '^ECO:' $(@D)/eco_spares.log
	@test -s $(@D)/eco_spares.def || { echo "layout: stage eco_spares wrote no DEF"; exit 1; }

$(LP_ECO3_LAYOUT)/eco_spares/spares.tsv: $(LP_ECO3_LAYOUT)/eco_spares/eco_spares.odb
	@test -f $@ || { echo "layout: stage eco_spares did not write $@"; exit 1; }
