# ==============================================================================
# route_top.mk  Stitching, clock tree, routing and finishing of the top
# ==============================================================================

TOP_PLACED      := $(BUILD)/rp3a_top/place/place.odb
TOP_FINISH      := $(BUILD)/rp3a_top/finish

# The netlist handed over, after stitching, the clock tree, routing repair and the ECO
EQ_NETLIST_rp3a_top := $(TOP_FINISH)/rp3a_top.v

# The partition's routed views, which replace its placement abstract from the
# clock tree on. They are read, never made, here: another include builds them.
TOP_LINK_VIEWS  := $(LINK_FINISH)/rp3a_link.lef $(LINK_FINISH)/rp3a_link.gds \
                   $(foreach corner,$(LAYOUT_CORNERS),$(LINK_FINISH)/rp3a_link_$(corner).lib)
TOP_ROUTE_LEFS  := $(LINK_LEFS) $(LINK_FINISH)/rp3a_link.lef $(PHY_LEF)
TOP_ROUTE_LIBS  := $(LINK_LIBS) $(LINK_FINISH)/rp3a_link_slow.lib $(PHY_SLOW_LIB)
TOP_FAST_LIBS   := $(ROUTE_FAST_LIBS) $(LINK_FINISH)/rp3a_link_fast.lib views/serdes_phy_fast.lib
TOP_GDS_CELLS   := $(ROUTE_GDS_CELLS) $(LINK_FINISH)/rp3a_link.gds

# The PHY is a black box with no layout of its own.
TOP_ALLOW_EMPTY := $(GDS_ALLOW_EMPTY_IHP)|serdes_phy

.PHONY: route-top gds-top

route-top: $(BUILD)/rp3a_top/eco/eco.odb
gds-top:   $(TOP_FINISH)/rp3a_top.gds

# ==============================================================================
# Stages
# ==============================================================================

# Stitching reads the placed database with the placement abstract; the clock
# tree reads the stitched DEF again with the routed partition's LEF.
top-route-env = LAYOUT_PLAN=$(BUILD)/rp3a_top/plan/plan.tcl LAYOUT_SDC=$(TOP_SDC) \
                PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_HOOKS=tools/route_hooks.tcl \
                LAYOUT_FAST_LIBS="$(TOP_FAST_LIBS)"
top-stitch-env = $(top-route-env) LAYOUT_LIBS="$(TOP_LIBS)" LAYOUT_IN=$(TOP_PLACED)
top-cts-env    = $(top-route-env) LAYOUT_LIBS="$(TOP_ROUTE_LIBS)" LAYOUT_LEFS="$(TOP_ROUTE_LEFS)" \
                 LAYOUT_IN=$(BUILD)/rp3a_top/stitch/stitch.def
top-route-env2 = $(top-route-env) LAYOUT_LIBS="$(TOP_ROUTE_LIBS)" LAYOUT_IN=$(BUILD)/rp3a_top/cts/cts.odb
top-eco-env    = $(top-route-env) LAYOUT_LIBS="$(TOP_ROUTE_LIBS)" LAYOUT_IN=$(BUILD)/rp3a_top/route/route.odb \
                 LAYOUT_SHIFT_SDC=constraints/rp3a_top.shift.sdc

top-inputs-stitch = $(TOP_PLACED) $(TOP_LIBS)
top-inputs-cts    = $(BUILD)/rp3a_top/stitch/stitch.def $(TOP_ROUTE_LEFS) $(TOP_ROUTE_LIBS) $(TOP_FAST_LIBS)
top-inputs-route  = $(BUILD)/rp3a_top/cts/cts.odb $(TOP_ROUTE_LIBS) $(TOP_FAST_LIBS)
top-inputs-eco    = $(BUILD)/rp3a_top/route/route.odb $(TOP_ROUTE_LIBS) $(TOP_FAST_LIBS) constraints/rp3a_top.shift.sdc

# $(1) stage, $(2) file of the stage before, $(3) environment
define top-route-stage
$(BUILD)/rp3a_top/$(1)/inputs.sha: FORCE $(2) $(TOP_SDC)
	@$$(call content-stamp,flow/rp3a_top/$(1).tcl tools/route_top.mk tools/route_hooks.tcl $(TOP_SDC) \
	  $(BUILD)/rp3a_top/plan/plan.tcl $(top-inputs-$(1)),threads=$(ROUTE_THREADS))

$(BUILD)/rp3a_top/$(1)/$(1).odb: $(BUILD)/rp3a_top/$(1)/inputs.sha
	@echo "==== rp3a_top $(1)"
	@rm -f $$(@D)/congestion.rpt
	@started=$$$$(date +%s); \
	$$(call route-run,$(3) LAYOUT_OUT=$$(@D),$(1),flow/rp3a_top/$(1).tcl) \
	  || { tail -20 $$(@D)/$(1).log; exit 1; }; \
	echo "==== rp3a_top $(1) done in $$$$(( $$$$(date +%s) - started )) s"
endef

$(eval $(call top-route-stage,stitch,$(TOP_PLACED),$(top-stitch-env)))
$(eval $(call top-route-stage,cts,$(BUILD)/rp3a_top/stitch/stitch.odb,$(top-cts-env)))
$(eval $(call top-route-stage,route,$(BUILD)/rp3a_top/cts/cts.odb,$(top-route-env2)))
$(eval $(call top-route-stage,eco,$(BUILD)/rp3a_top/route/route.odb,$(top-eco-env)))

$(BUILD)/rp3a_top/stitch/stitch.def: $(BUILD)/rp3a_top/stitch/stitch.odb

# ==============================================================================
# Final files
# ==============================================================================

$(TOP_FINISH)/sg13g2.lyt: $(LAYOUT_PLATFORM)/sg13g2.lyt tools/route_top.mk
	mkdir -p $(@D)
	sed -e 's|<lef-files></lef-files>|$(foreach lef,$(TOP_ROUTE_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	    -e 's|<map-file>sg13g2.map</map-file>|<map-file>$(LAYOUT_PLATFORM)/sg13g2.map</map-file>|' $< > $@

$(TOP_FINISH)/inputs.sha: FORCE $(BUILD)/rp3a_top/eco/eco.odb $(TOP_FINISH)/sg13g2.lyt
	@$(call content-stamp,flow/rp3a_top/finish.tcl tools/route_top.mk $(BUILD)/rp3a_top/eco/eco.odb \
	  $(TOP_FINISH)/sg13g2.lyt $(TOP_GDS_CELLS) $(TOP_ROUTE_LIBS),threads=$(ROUTE_THREADS))

$(TOP_FINISH)/rp3a_top.gds: $(TOP_FINISH)/inputs.sha
	@echo "==== rp3a_top finish"
	$(call route-run,LAYOUT_IN=$(BUILD)/rp3a_top/eco/eco.odb LAYOUT_OUT=$(TOP_FINISH) \
	  LAYOUT_LIBS="$(TOP_ROUTE_LIBS)" LAYOUT_SDC=$(TOP_SDC) PLATFORM_DIR=$(LAYOUT_PLATFORM) FLOW_HOME=$(FLOW_HOME) \
	  LAYOUT_LYT=$(TOP_FINISH)/sg13g2.lyt LAYOUT_GDS_CELLS="$(TOP_GDS_CELLS)" GDS_ALLOW_EMPTY='$(TOP_ALLOW_EMPTY)',finish,flow/rp3a_top/finish.tcl) \
	  || { tail -20 $(@D)/finish.log; exit 1; }

$(TOP_FINISH)/rp3a_top.def $(TOP_FINISH)/rp3a_top.v $(TOP_FINISH)/rp3a_top.spef: $(TOP_FINISH)/rp3a_top.gds

# ==============================================================================
# Picture
# ==============================================================================

# The picture is cut to 32 colours, which keeps it well under 150 KB.
runs/rp3a_top_route.png: $(TOP_FINISH)/rp3a_top.def
	cd $(CURDIR) && QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(TOP_ROUTE_LEFS)" \
	  LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
	  $(LAYOUT_OPENROAD) -no_splash -exit flow/rp3a_top/route_image.tcl > $(TOP_FINISH)/image.log
	convert $@ -colors 32 $@
