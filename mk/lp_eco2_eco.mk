# Clear paths to the clock gates and ports, an ECO on release 2.1's routed layout

# The stage moves the clears that launch late paths to the clock gates' enables and to the output ports onto a
# short branch of the core reset tree, and feeds the synchronizer's clear from earlier in rst_n's buffer chain. It
# finds them with the constraints that follow the clear arcs, and touches no scan net, so the chain list is
# release 2.1's.
LP_ECO2_LAYOUT := $(B)/layout_lp_eco2
LP_ECO2_START := $(B)/layout_lp_eco/final
LP_ECO2_CHAINS := $(B)/layout_lp_eco/eco_reset/scan_chains.txt
LP_ECO2_CORNERS := ss_100C_1v60 ff_n40C_1v95

$(LP_ECO2_LAYOUT)/eco_clears/key: $(LP_ECO2_START)/final.odb $(LP_ECO2_CHAINS) $(LP_ECO2_SDC_BARE) FORCE
	$(call content_key,$(FLOW_COMMON) flow/timing.tcl flow/eco_clears.tcl $(LP_ECO2_START)/final.odb \
	  $(LP_ECO2_CORNERS:%=$(LP_ECO2_START)/final.%.spef) $(LP_ECO2_CHAINS) $(SDC_ALL) $(LP_ECO2_SDC_BARE) $(LP_ECO2_SRC)/constraints/acq_crossings.sdc $(SRAM_LIBS) \
	  $(SRAM_LEFS),eco_clears $(THREADS))

$(LP_ECO2_LAYOUT)/eco_clears/eco_clears.odb: $(LP_ECO2_LAYOUT)/eco_clears/key
	@echo "layout: ECO stage eco_clears"
	@rm -f $(@D)/eco_clears.def
	ACQ_IN=$(LP_ECO2_START)/final.odb ACQ_OUT=$(@D) ACQ_OUTLINE=strip ACQ_SCAN_CHAINS=$(LP_ECO2_CHAINS) \
	  ACQ_SDC=$(SDC_FUNC) ACQ_SDC_SHIFT=$(SDC_SHIFT) ACQ_CLEAR_SDC=$(LP_ECO2_SDC_BARE) \
	  ACQ_SRAM_LIB=$(SRAM_LIB_DIR) ACQ_SRAM_LEF=$(SRAM_LEF_DIR) ACQ_THREADS=$(THREADS) \
	  $(RUN_LAYOUT) $(@D)/eco_clears.log flow/eco_clears.tcl > $(@D)/stdout.log 2>&1 || { tail -30 $(@D)/eco_clears.log; exit 1; }
	@grep -h '^ECO:' $(@D)/eco_clears.log
	@test -s $(@D)/eco_clears.def || { echo "layout: stage eco_clears wrote no DEF"; exit 1; }
