# ==============================================================================
# route.mk  Stitching, clock tree, routing and finishing of the partition
# ==============================================================================

ROUTE_LAYPNR    := laypnr
ROUTE_THREADS   := 6
ROUTE_STAGES    := stitch cts route

ROUTE_FAST_LIBS := $(call layout-cell-lib,fast_1p32V_m40C) $(call layout-memory-lib,fast_1p32V_m55C)
ROUTE_TYP_LIBS  := $(call layout-cell-lib,typ_1p20V_25C) $(call layout-memory-lib,typ_1p20V_25C)
ROUTE_GDS_CELLS := $(LAYOUT_PLATFORM)/gds/sg13g2_stdcell.gds \
                   $(foreach memory,$(LAYOUT_MEMORIES),$(LAYOUT_KIT)/sg13g2_sram/gds/$(memory).gds)

LINK_FINISH     := $(BUILD)/rp3a_link/finish
LINK_FINAL      := $(LINK_FINISH)/rp3a_link.def $(LINK_FINISH)/rp3a_link.gds $(LINK_FINISH)/rp3a_link.lef \
                   $(foreach corner,$(LAYOUT_CORNERS),$(LINK_FINISH)/rp3a_link_$(corner).lib)

# The netlist handed over, after stitching, the clock tree and routing repair
EQ_NETLIST_rp3a_link := $(LINK_FINISH)/rp3a_link.v

.PHONY: route-link gds-link

route-link: $(BUILD)/rp3a_link/route/route.odb
gds-link:   $(LINK_FINAL)

route-env = LAYOUT_PLAN=$(BUILD)/rp3a_link/plan/plan.tcl LAYOUT_LIBS="$(LINK_LIBS)" \
            LAYOUT_FAST_LIBS="$(ROUTE_FAST_LIBS)" LAYOUT_SDC=$(LINK_SDC) PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_HOOKS=tools/route_hooks.tcl

route-run = cd $(CURDIR) && env $(1) $(ROUTE_LAYPNR) -threads $(ROUTE_THREADS) -no_splash -exit \
            -log $(@D)/$(2).log $(3) > /dev/null

# ==============================================================================
# Stages
# ==============================================================================

# $(1) stage, $(2) previous stage. Each stage reads the database of the one
# before and reruns when the content of its inputs changes.
define route-stage
$(BUILD)/rp3a_link/$(1)/inputs.sha: FORCE $(BUILD)/rp3a_link/$(2)/$(2).odb $(LINK_SDC) $(BUILD)/rp3a_link/plan/plan.json
	@$$(call content-stamp,flow/rp3a_link/$(1).tcl tools/route.mk tools/route_hooks.tcl $(BUILD)/rp3a_link/$(2)/$(2).odb \
	  $(LINK_SDC) $(BUILD)/rp3a_link/plan/plan.json,threads=$(ROUTE_THREADS))

$(BUILD)/rp3a_link/$(1)/$(1).odb: $(BUILD)/rp3a_link/$(1)/inputs.sha
	@echo "==== rp3a_link $(1)"
	@started=$$$$(date +%s); \
	$$(call route-run,$(route-env) LAYOUT_IN=$(BUILD)/rp3a_link/$(2)/$(2).odb LAYOUT_OUT=$$(@D),$(1),flow/rp3a_link/$(1).tcl) \
	  || { tail -20 $$(@D)/$(1).log; exit 1; }; \
	echo "==== rp3a_link $(1) done in $$$$(( $$$$(date +%s) - started )) s"
endef

$(eval $(call route-stage,stitch,place))
$(eval $(call route-stage,cts,stitch))
$(eval $(call route-stage,route,cts))

# ==============================================================================
# Final files and views
# ==============================================================================

# A copy of the platform's technology file that names every LEF by its full
# path; KLayout otherwise looks for them beside the DEF.
$(LINK_FINISH)/sg13g2.lyt: $(LAYOUT_PLATFORM)/sg13g2.lyt tools/route.mk
	mkdir -p $(@D)
	sed -e 's|<lef-files></lef-files>|$(foreach lef,$(LINK_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	    -e 's|<map-file>sg13g2.map</map-file>|<map-file>$(LAYOUT_PLATFORM)/sg13g2.map</map-file>|' $< > $@

$(LINK_FINISH)/views.sdc: $(LINK_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(LINK_FINISH)/inputs.sha: FORCE $(BUILD)/rp3a_link/route/route.odb $(LINK_FINISH)/sg13g2.lyt
	@$(call content-stamp,flow/rp3a_link/finish.tcl tools/route.mk $(BUILD)/rp3a_link/route/route.odb \
	  $(LINK_FINISH)/sg13g2.lyt $(ROUTE_GDS_CELLS),threads=$(ROUTE_THREADS))

finish-env = LAYOUT_IN=$(BUILD)/rp3a_link/route/route.odb LAYOUT_OUT=$(LINK_FINISH) PLATFORM_DIR=$(LAYOUT_PLATFORM) \
             LAYOUT_VIEWS_SDC=$(LINK_FINISH)/views.sdc FLOW_HOME=$(FLOW_HOME) LAYOUT_LYT=$(LINK_FINISH)/sg13g2.lyt \
             LAYOUT_GDS_CELLS="$(ROUTE_GDS_CELLS)" GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY_IHP)'

GDS_ALLOW_EMPTY_IHP := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(LINK_FINISH)/rp3a_link.def: $(LINK_FINISH)/inputs.sha
	@echo "==== rp3a_link finish"
	$(call route-run,$(finish-env) LAYOUT_LIBS="$(LINK_LIBS)",finish,flow/rp3a_link/finish.tcl) \
	  || { tail -20 $(@D)/finish.log; exit 1; }

$(LINK_FINISH)/rp3a_link.gds $(LINK_FINISH)/rp3a_link.lef $(LINK_FINISH)/rp3a_link.spef $(LINK_FINISH)/rp3a_link.v: $(LINK_FINISH)/rp3a_link.def

# One session a corner, so that no view takes another corner's delays
$(LINK_FINISH)/views.sha: FORCE $(BUILD)/rp3a_link/route/route.odb $(LINK_FINISH)/views.sdc
	@$(call content-stamp,flow/rp3a_link/views.tcl tools/route.mk $(BUILD)/rp3a_link/route/route.odb \
	  $(LINK_FINISH)/views.sdc,threads=$(ROUTE_THREADS))

view-libs-slow = $(LINK_LIBS)
view-libs-typ  = $(ROUTE_TYP_LIBS)
view-libs-fast = $(ROUTE_FAST_LIBS)

$(LINK_FINISH)/rp3a_link_%.lib: $(LINK_FINISH)/views.sha
	$(call route-run,$(finish-env) LAYOUT_CORNER=$* LAYOUT_LIBS="$(view-libs-$*)",views_$*,flow/rp3a_link/views.tcl) \
	  || { tail -20 $(@D)/views_$*.log; exit 1; }

# ==============================================================================
# Picture
# ==============================================================================

# The routed partition, cut to 32 colours like the top's picture.
runs/rp3a_link_route.png: $(LINK_FINISH)/rp3a_link.def
	cd $(CURDIR) && QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LINK_LEFS)" \
	  LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
	  $(LAYOUT_OPENROAD) -no_splash -exit flow/rp3a_link/route_image.tcl > $(LINK_FINISH)/image.log
	convert $@ -colors 32 $@
