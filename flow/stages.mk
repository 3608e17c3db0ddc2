# Layout stages, included by the Makefile

# Outline and the netlist it starts from
# The revised outline takes the base's scan-stitched netlist unchanged, so build the base first.
OUTLINE ?= base
ifeq ($(OUTLINE),base)
LAYOUT := $(B)/layout
LAYOUT_NETLIST := $(B)/synth/acq.v
else ifeq ($(OUTLINE),strip)
LAYOUT := $(B)/layout_strip
LAYOUT_NETLIST := $(B)/layout/scan_stitch/scan_stitch.v
else ifeq ($(OUTLINE),eco)
LAYOUT := $(B)/layout_eco
LAYOUT_NETLIST := $(B)/layout/scan_stitch/scan_stitch.v
else ifeq ($(OUTLINE),lp)
LAYOUT := $(B)/layout_lp
LAYOUT_NETLIST := $(B)/lp/synth/acq.v
else ifeq ($(OUTLINE),lp_eco)
LAYOUT := $(B)/layout_lp_eco
LAYOUT_NETLIST := $(B)/lp_eco/synth/acq.v
else ifeq ($(OUTLINE),lp_eco2)
LAYOUT := $(B)/layout_lp_eco2
LAYOUT_NETLIST := $(B)/lp_eco/synth/acq.v
else ifeq ($(OUTLINE),lp_eco3)
LAYOUT := $(B)/layout_lp_eco3
LAYOUT_NETLIST := $(B)/lp_eco/synth/acq.v
else
$(error OUTLINE must be base, strip, eco, lp, lp_eco, lp_eco2 or lp_eco3, not $(OUTLINE))
endif

# The ECO revision keeps the revised outline, and its layout starts from that outline's final database.
# Release 2.0 is laid out afresh in the revised outline, with a clock tree of its own for the SRAM clock gates.
# Release 2.1 is an ECO on release 2.0's final database, its clear-path ECO one on release 2.1's, and the spare cells
# of release 2.3 one on release 2.2's.
FLOW_OUTLINE := $(if $(filter eco lp lp_eco lp_eco2 lp_eco3,$(OUTLINE)),strip,$(OUTLINE))
STAGE_SCRIPT_cts := $(if $(filter lp,$(OUTLINE)),flow/cts_lp.tcl,flow/cts.tcl)
STAGE_SCRIPT_place := $(if $(filter lp,$(OUTLINE)),flow/place_lp.tcl,flow/place.tcl)
FINAL_FROM := $(if $(filter eco,$(OUTLINE)),eco_expiry,$(if $(filter lp_eco,$(OUTLINE)),eco_reset,$(if $(filter lp_eco2,$(OUTLINE)),eco_clears,$(if $(filter lp_eco3,$(OUTLINE)),eco_spares,eco))))

STAGES := floorplan scan_swap pdn place scan_stitch detail_place cts route eco final
FLOW_COMMON := flow/settings.tcl flow/outline.tcl
PLACED_DEF := $(LAYOUT)/detail_place/detail_place.def
PLACED_V := $(LAYOUT)/detail_place/detail_place.v
ECO_STAGE := $(if $(filter eco,$(OUTLINE)),eco_expiry,$(if $(filter lp_eco,$(OUTLINE)),eco_reset,$(if $(filter lp_eco2,$(OUTLINE)),eco_clears,$(if $(filter lp_eco3,$(OUTLINE)),eco_spares))))
SCAN_CHAINS := $(LAYOUT)/$(or $(ECO_STAGE),scan_stitch)/scan_chains.txt
FINAL_DEF := $(LAYOUT)/final/final.def
FINAL_V := $(LAYOUT)/final/final.v
FINAL_IMAGE := $(LAYOUT)/final/final.png
GDS := $(LAYOUT)/gds/acq.gds
SDC_SHIFT := constraints/acq_shift.sdc

# Outline from the measured netlist, run by hand when the netlist settles; it rewrites flow/outline.tcl
outline: $(B)/synth/acq.v $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(B)/layout/outline
	ACQ_NETLIST=$(B)/synth/acq.v ACQ_SRAM_LIB=$(SRAM_LIB_DIR) ACQ_SRAM_LEF=$(SRAM_LEF_DIR) ACQ_OUT=$(B)/layout/outline ACQ_THREADS=$(THREADS) \
	  $(RUN_LAYOUT) $(B)/layout/outline/outline.log flow/size_outline.tcl

ifneq ($(filter strip eco,$(OUTLINE)),)
$(LAYOUT_NETLIST):
	@echo "layout: the revised outline needs the base's $@; run make place first"
	@exit 1
endif

# $(1): stage, $(2): stage before it, $(3): further scripts it reads
define stage_rules
$(LAYOUT)/$(1)/key: $(if $(2),$(LAYOUT)/$(2)/$(2).odb,$(LAYOUT_NETLIST)) $(SRAM_LIBS) $(SRAM_LEFS) FORCE
	$$(call content_key,$(FLOW_COMMON) $(or $(STAGE_SCRIPT_$(1)),flow/$(1).tcl) $(3) $(SDC_ALL) $(SRAM_LIBS) $(SRAM_LEFS) $(LAYOUT_NETLIST) $(if $(2),$(LAYOUT)/$(2)/$(2).odb),$(1) $(OUTLINE) $(THREADS))

$(LAYOUT)/$(1)/$(1).odb: $(LAYOUT)/$(1)/key
	@echo "layout: stage $(1)"
	@rm -f $(LAYOUT)/$(1)/$(1).def
	ACQ_NETLIST=$(LAYOUT_NETLIST) ACQ_SDC=$(SDC_FUNC) ACQ_SDC_SHIFT=$(SDC_SHIFT) ACQ_SRAM_LIB=$(SRAM_LIB_DIR) ACQ_SRAM_LEF=$(SRAM_LEF_DIR) ACQ_OUTLINE=$(FLOW_OUTLINE) \
	  ACQ_IN=$(if $(2),$(LAYOUT)/$(2)/$(2).odb) ACQ_OUT=$(LAYOUT)/$(1) ACQ_THREADS=$(THREADS) \
	  $(RUN_LAYOUT) $(LAYOUT)/$(1)/$(1).log $(or $(STAGE_SCRIPT_$(1)),flow/$(1).tcl) > $(LAYOUT)/$(1)/stdout.log 2>&1 \
	  || { tail -30 $(LAYOUT)/$(1)/$(1).log; exit 1; }
	@test -s $(LAYOUT)/$(1)/$(1).def || { echo "layout: stage $(1) wrote no DEF"; exit 1; }
	@echo "layout: stage $(1) done"

$(LAYOUT)/$(1)/$(1).def $(LAYOUT)/$(1)/$(1).v: $(LAYOUT)/$(1)/$(1).odb
	@test -f $$@ || { echo "layout: stage $(1) did not write $$@"; exit 1; }
endef

$(eval $(call stage_rules,floorplan,))
$(eval $(call stage_rules,scan_swap,floorplan))
$(eval $(call stage_rules,pdn,scan_swap))
$(eval $(call stage_rules,place,pdn))
$(eval $(call stage_rules,scan_stitch,place))
$(eval $(call stage_rules,detail_place,scan_stitch))

$(eval $(call stage_rules,cts,detail_place,flow/timing.tcl))
$(eval $(call stage_rules,route,cts,flow/timing.tcl))
$(eval $(call stage_rules,eco,route,flow/timing.tcl))
$(eval $(call stage_rules,final,$(FINAL_FROM),flow/timing.tcl))

$(SCAN_CHAINS): $(LAYOUT)/$(if $(ECO_STAGE),$(ECO_STAGE)/$(ECO_STAGE),scan_stitch/scan_stitch).odb

# Picture of the final layout, drawn by OpenROAD's viewer from the DEF
$(FINAL_IMAGE): $(FINAL_DEF) flow/picture.tcl
	@echo "layout: drawing $@"
	QT_QPA_PLATFORM=offscreen ACQ_DEF=$(FINAL_DEF) ACQ_IMAGE=$@ ACQ_SRAM_LEF=$(SRAM_LEF_DIR) ACQ_SRAM_LIB=$(SRAM_LIB_DIR) \
	  ACQ_OUT=$(LAYOUT)/final openroad -exit -no_splash -no_init flow/picture.tcl > $(LAYOUT)/final/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT)/final/picture.log; exit 1; }

# GDS: the final DEF streamed by KLayout with the kit's cell layouts and the SRAMs' own
KIT_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAMS:%=$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/%.gds)
LAYOUT_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
LAYER_FILE := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt

$(LAYOUT)/gds/key: $(FINAL_DEF) $(SRAM_LEFS) FORCE
	$(call content_key,$(FINAL_DEF) scripts/gds_merge.py $(SRAM_LEFS) $(LAYOUT_LEFS) $(KIT_GDS) $(SRAM_GDS) $(LAYER_FILE),gds)

$(GDS): $(LAYOUT)/gds/key
	@echo "layout: streaming $@"
	@rm -f $@
	klayout -zz -r scripts/gds_merge.py -rd def_file=$(FINAL_DEF) -rd out_file=$@ -rd layer_file=$(LAYER_FILE) \
	  -rd lef_files="$(LAYOUT_LEFS) $(SRAM_LEFS)" -rd gds_files="$(KIT_GDS) $(SRAM_GDS)" > $(LAYOUT)/gds/gds.log 2>&1 \
	  || { tail -20 $(LAYOUT)/gds/gds.log; exit 1; }
	@grep '^gds:' $(LAYOUT)/gds/gds.log

.PHONY: layout
layout: $(GDS) $(FINAL_V) $(FINAL_IMAGE)

# Small picture of the final layout for the floorplan guide
.PHONY: doc-picture
doc-picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen ACQ_DEF=$(FINAL_DEF) ACQ_IMAGE=$(LAYOUT)/final/guide.png ACQ_IMAGE_WIDTH=700 \
	  ACQ_SRAM_LEF=$(SRAM_LEF_DIR) ACQ_SRAM_LIB=$(SRAM_LIB_DIR) ACQ_OUT=$(LAYOUT)/final \
	  openroad -exit -no_splash -no_init flow/picture.tcl > $(LAYOUT)/final/guide.log 2>&1 \
	  || { tail -20 $(LAYOUT)/final/guide.log; exit 1; }
	magick $(LAYOUT)/final/guide.png -colors 64 -set comment "Generated by make doc-picture from $(notdir $(FINAL_DEF))" \
	  PNG8:doc/layout$(if $(filter strip lp lp_eco lp_eco2 lp_eco3,$(OUTLINE)),_$(OUTLINE)).png
	@ls -l doc/layout$(if $(filter strip lp lp_eco lp_eco2 lp_eco3,$(OUTLINE)),_$(OUTLINE)).png
