#==============================================================================
# flow.mk : layout stages from floorplan to hand-off views
#==============================================================================

PD_DIR     ?= $(or $(BUILD),build)/pd
PD_NETLIST ?= $(or $(NETLIST),build/synth/hydraulic_engine.v)
PD_SDC     ?= $(or $(SDC_FUNC),constraints/func.sdc)
PD_ENV      = PD_DIR=$(PD_DIR) PD_NETLIST=$(PD_NETLIST) PD_SDC=$(PD_SDC) PD_THREADS=$(THREADS) PD_HOOKS=$(PNR_HOOKS)
PD_RUN      = $(PD_ENV) $(PNR) $(PNR_FLAGS)
OPENROAD   ?= openroad
KLAYOUT    ?= klayout
PYTHON     ?= python3
CONGESTION_TITLE ?= global route

PD_STAGES      := floorplan pdn scan_swap global_place scan_stitch detail_place \
                  cts global_route detail_route eco
PD_CONSTRAINTS := $(PD_SDC) $(filter-out $(PD_SDC),$(wildcard constraints/*.tcl /opt/signoff/sdc.tcl))

# Results that the Makefile's equivalence, early sign-off and CI steps take
PLACED_DEF     := $(PD_DIR)/6_detail_place.def
PLACED_NETLIST := $(PD_DIR)/6_detail_place.v

.PHONY: $(PD_STAGES) place route gds picture congestion-map floorplan_check FORCE
FORCE:
place: detail_place
route: eco

#------------------------------------------------------------------------------
# Run-time SRAM views
#------------------------------------------------------------------------------
# The Liberty copy drops the 0.04 ns transition limit on address and mask
# pins, which no cell meets and which stops repair at the slow corner; the SDC
# holds those pins to its own limit. The LEF copy gives every input pin a gate
# area, so that antenna repair protects the nets into the macros.
SRAM_DIR   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS      := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
PD_VIEWS   := $(foreach sram,$(SRAMS),$(PD_DIR)/views/$(sram).lib $(PD_DIR)/views/$(sram).lef)

$(PD_DIR)/views/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(PD_DIR)/views/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

#------------------------------------------------------------------------------
# Content stamps
#------------------------------------------------------------------------------
# A stage reruns when the checksum of its inputs changes, not their dates.
define stamp_rule
$(PD_DIR)/stamps/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D) $(PD_DIR)/logs
	@{ $(if $(PNR_VERSION),$(PNR_VERSION) 2>&1;) sha256sum $(2); } > $$@.new
	@if cmp -s $$@ $$@.new; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOORPLAN_IN    := flow/floorplan.tcl flow/pin_order.tcl flow/settings.tcl $(PD_NETLIST) $(PD_VIEWS)
PDN_IN          := flow/pdn.tcl flow/settings.tcl $(PD_DIR)/1_floorplan.odb
SCAN_SWAP_IN    := flow/scan_swap.tcl flow/settings.tcl $(PD_DIR)/2_pdn.odb
GLOBAL_PLACE_IN := flow/global_place.tcl flow/settings.tcl $(PD_CONSTRAINTS) $(PD_DIR)/3_scan_swap.odb
SCAN_STITCH_IN  := flow/scan_stitch.tcl flow/settings.tcl $(PD_DIR)/4_global_place.odb
DETAIL_PLACE_IN := flow/detail_place.tcl flow/settings.tcl $(PD_CONSTRAINTS) $(PD_DIR)/5_scan_stitch.odb
CLOSING_IN      := flow/closing_settings.tcl flow/settings.tcl flow/stage_tools.tcl flow/open_design.tcl $(PNR_HOOKS) \
                   $(PD_CONSTRAINTS) $(PD_VIEWS)
CTS_IN          := flow/cts.tcl flow/clock_tree.tcl $(CLOSING_IN) $(PD_DIR)/6_detail_place.odb
GLOBAL_ROUTE_IN := flow/global_route.tcl $(CLOSING_IN) $(PD_DIR)/7_cts.odb
DETAIL_ROUTE_IN := flow/detail_route.tcl flow/trunk_width.tcl $(CLOSING_IN) $(PD_DIR)/8_global_route.odb
ECO_IN          := flow/eco.tcl flow/clock_tree.tcl flow/trunk_width.tcl $(CLOSING_IN) $(PD_DIR)/9_detail_route.odb
GDS_IN          := flow/merge_gds.py $(PD_VIEWS) $(PD_DIR)/final.def
VIEWS_IN        := flow/views.tcl flow/view_settings.tcl $(CLOSING_IN) $(PD_DIR)/final.odb
PICTURE_IN      := flow/picture.tcl $(PD_VIEWS) $(PD_DIR)/6_detail_place.def
ROUTED_PICTURE_IN := flow/picture.tcl $(PD_VIEWS) $(PD_DIR)/final.def

$(eval $(call stamp_rule,floorplan,$(FLOORPLAN_IN)))
$(eval $(call stamp_rule,pdn,$(PDN_IN)))
$(eval $(call stamp_rule,scan_swap,$(SCAN_SWAP_IN)))
$(eval $(call stamp_rule,global_place,$(GLOBAL_PLACE_IN)))
$(eval $(call stamp_rule,scan_stitch,$(SCAN_STITCH_IN)))
$(eval $(call stamp_rule,detail_place,$(DETAIL_PLACE_IN)))
$(eval $(call stamp_rule,cts,$(CTS_IN)))
$(eval $(call stamp_rule,global_route,$(GLOBAL_ROUTE_IN)))
$(eval $(call stamp_rule,detail_route,$(DETAIL_ROUTE_IN)))
$(eval $(call stamp_rule,eco,$(ECO_IN)))
$(eval $(call stamp_rule,gds,$(GDS_IN)))
$(eval $(call stamp_rule,views,$(VIEWS_IN)))
$(eval $(call stamp_rule,picture,$(PICTURE_IN)))
$(eval $(call stamp_rule,routed_picture,$(ROUTED_PICTURE_IN)))

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------
# Each stage reads the database of the one before and writes its own, with a
# DEF beside it; the log stays in logs/ and its tail is shown on a failure.
define stage_rule
$(1): $(PD_DIR)/$(2).odb
$(PD_DIR)/$(2).odb $(PD_DIR)/$(2).def $(3) &: $(PD_DIR)/stamps/$(1).sum
	@echo "layout stage $(1)"
	@$(PD_RUN) flow/$(1).tcl < /dev/null > $(PD_DIR)/logs/$(2).log 2>&1 || { tail -n 40 $(PD_DIR)/logs/$(2).log; exit 1; }
endef

$(eval $(call stage_rule,floorplan,1_floorplan))
$(eval $(call stage_rule,pdn,2_pdn))
$(eval $(call stage_rule,scan_swap,3_scan_swap))
$(eval $(call stage_rule,global_place,4_global_place))
$(eval $(call stage_rule,scan_stitch,5_scan_stitch,$(PD_DIR)/scan_chains.txt))
$(eval $(call stage_rule,detail_place,6_detail_place,$(PD_DIR)/6_detail_place.v))
$(eval $(call stage_rule,cts,7_cts))
$(eval $(call stage_rule,global_route,8_global_route))
$(eval $(call stage_rule,detail_route,9_detail_route))
$(eval $(call stage_rule,eco,10_eco,$(PD_DIR)/final.odb $(PD_DIR)/final.def $(PD_DIR)/final.v))

#------------------------------------------------------------------------------
# GDS
#------------------------------------------------------------------------------
# The routed DEF with the kit's cell and SRAM layouts, in the tree of the
# design's own top cell
KIT_GDS     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
               $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
KIT_LYT     := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
KIT_LEFS    := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
               $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

gds: $(PD_DIR)/final.gds
$(PD_DIR)/final.gds: $(PD_DIR)/stamps/gds.sum
	@echo "layout stage gds"
	@$(KLAYOUT) -zz -rd def_file=$(PD_DIR)/final.def -rd out_file=$@ -rd tech_file=$(KIT_LYT) \
	    -rd lef_files="$(abspath $(KIT_LEFS) $(filter %.lef,$(PD_VIEWS)))" -rd gds_files="$(KIT_GDS)" \
	    -rd top_name=$(or $(TOP),hydraulic_engine) -r flow/merge_gds.py > $(PD_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 40 $(PD_DIR)/logs/gds.log; exit 1; }

#------------------------------------------------------------------------------
# Hand-off views
#------------------------------------------------------------------------------
include flow/views.mk

#------------------------------------------------------------------------------
# Pictures
#------------------------------------------------------------------------------
# The placed and the routed design, drawn off screen
picture: $(PD_DIR)/placed.png $(PD_DIR)/routed.png
$(PD_DIR)/placed.png: $(PD_DIR)/stamps/picture.sum
	@echo "layout picture, placed"
	@QT_QPA_PLATFORM=offscreen PD_PICTURE=placed $(PD_ENV) $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(PD_DIR)/logs/picture.log 2>&1 \
	    || { tail -n 40 $(PD_DIR)/logs/picture.log; exit 1; }

$(PD_DIR)/routed.png: $(PD_DIR)/stamps/routed_picture.sum
	@echo "layout picture, routed"
	@QT_QPA_PLATFORM=offscreen PD_PICTURE=routed $(PD_ENV) $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(PD_DIR)/logs/routed_picture.log 2>&1 \
	    || { tail -n 40 $(PD_DIR)/logs/routed_picture.log; exit 1; }

# Gcell edges over capacity in the last global route, over the SRAMs, as
# SVG and PNG
congestion-map: $(PD_DIR)/congestion.png
$(PD_DIR)/congestion.png: $(PD_DIR)/8_global_route.def $(PD_DIR)/reports/global_route_congestion.rpt scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py --def $(PD_DIR)/8_global_route.def \
	    --lef $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
	    --report $(PD_DIR)/reports/global_route_congestion.rpt --title "$(CONGESTION_TITLE)" --output $(PD_DIR)/congestion.svg
	convert $(PD_DIR)/congestion.svg $@

# Floorplan and scan targets on the placed design
floorplan_check: $(PLACED_DEF) $(PD_DIR)/scan_chains.txt
	$(PYTHON) scripts/floorplan_check.py --def $(PLACED_DEF) \
	    --chains $(PD_DIR)/scan_chains.txt --settings flow/settings.tcl
