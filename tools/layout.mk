# ==============================================================================
# layout.mk  Floorplan to placement of the partition and the top
# ==============================================================================

BUILD            ?= build
PDK_ROOT         ?= /opt/pdk
FLOW_HOME        ?= /opt/orfs/flow

LAYPNR           := laypnr
LAYOUT_THREADS   := 6
LAYOUT_OPENROAD  := openroad

# ==============================================================================
# Kit and platform
# ==============================================================================

LAYOUT_PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_SITE      := $(shell sed -n 's/^export PLACE_SITE *?*= *//p' $(LAYOUT_PLATFORM)/config.mk)
LAYOUT_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LAYOUT_MEMORIES  := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
LAYOUT_CORNERS   := slow typ fast

layout-cell-lib   = $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_$(1).lib
layout-memory-lib = $(foreach memory,$(LAYOUT_MEMORIES),$(LAYOUT_KIT)/sg13g2_sram/lib/$(memory)_$(1).lib)

# The platform's technology and cell views, which sign-off reads too
LAYOUT_KIT_LEFS  := $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef \
                    $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef
LAYOUT_SLOW_LIB  := $(call layout-cell-lib,slow_1p08V_125C)

# ==============================================================================
# Levels
# ==============================================================================

LINK_NETLIST     ?= $(BUILD)/rp3a_link/synth/synth.v
LINK_SDC         ?= constraints/rp3a_link.func.sdc
LINK_LEFS        := $(LAYOUT_KIT_LEFS) \
                    $(foreach memory,$(LAYOUT_MEMORIES),$(LAYOUT_KIT)/sg13g2_sram/lef/$(memory).lef)
LINK_LIBS        := $(LAYOUT_SLOW_LIB) $(call layout-memory-lib,slow_1p08V_125C)
LINK_STAGES      := floorplan macros pins scan grid place

LINK_ABSTRACT    := $(BUILD)/rp3a_link/abstract
LINK_VIEWS       := $(LINK_ABSTRACT)/rp3a_link.lef $(foreach corner,$(LAYOUT_CORNERS),$(LINK_ABSTRACT)/rp3a_link_$(corner).lib)

PHY_LEF          := views/serdes_phy.lef
PHY_SLOW_LIB     := views/serdes_phy_slow.lib

TOP_NETLIST      ?= $(BUILD)/rp3a_top/synth/synth.v
TOP_SDC          ?= constraints/rp3a_top.func.sdc
TOP_LEFS         := $(LINK_LEFS) $(LINK_ABSTRACT)/rp3a_link.lef $(PHY_LEF)
TOP_LIBS         := $(LINK_LIBS) $(LINK_ABSTRACT)/rp3a_link_slow.lib $(PHY_SLOW_LIB)
TOP_STAGES       := floorplan macros pins scan grid place

EARLY_INPUT_rp3a_link := $(BUILD)/rp3a_link/place/place.def
EARLY_INPUT_rp3a_top  := $(BUILD)/rp3a_top/place/place.def

.PHONY: place-link place-top check-floorplan layout-pictures FORCE
FORCE:

place-link: $(BUILD)/rp3a_link/place/place.odb $(BUILD)/rp3a_link/early_route/early_route.log $(LINK_VIEWS)
place-top:  $(BUILD)/rp3a_top/place/place.odb $(BUILD)/rp3a_top/early_route/early_route.log

# ==============================================================================
# Content stamps
# ==============================================================================

# The stamp holds the settings and the sha256 of every input and is rewritten
# only when that text changes, so a stage reruns on new content alone.
layout-stamp = mkdir -p $(@D) && { printf '%s\n' $(2); sha256sum $(1); } > $@.new && \
               if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

layout-run = cd $(CURDIR) && env $(1) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit \
             -log $(@D)/$(2).log $(3) > /dev/null

# ==============================================================================
# Floorplan sizes and pin positions
# ==============================================================================

$(BUILD)/rp3a_link/plan/inputs.sha: FORCE $(LINK_NETLIST)
	@$(call layout-stamp,flow/floorplan.py $(LINK_NETLIST) $(LINK_LEFS) $(LAYOUT_SLOW_LIB) $(LAYOUT_PLATFORM)/pdn.tcl)

$(BUILD)/rp3a_link/plan/plan.json: $(BUILD)/rp3a_link/plan/inputs.sha
	python3 flow/floorplan.py rp3a_link --netlist $(LINK_NETLIST) --liberty $(LAYOUT_SLOW_LIB) \
	  --lef $(LINK_LEFS) --platform-pdn $(LAYOUT_PLATFORM)/pdn.tcl --output $@

$(BUILD)/rp3a_link/plan/pins.json: $(BUILD)/rp3a_link/plan/plan.json flow/pins.py
	python3 flow/pins.py --plan $< --netlist $(LINK_NETLIST) --output $@

$(BUILD)/rp3a_top/plan/inputs.sha: FORCE $(TOP_NETLIST) $(LINK_ABSTRACT)/rp3a_link.lef
	@$(call layout-stamp,flow/floorplan.py $(TOP_NETLIST) $(TOP_LEFS) $(LAYOUT_SLOW_LIB) $(LAYOUT_PLATFORM)/pdn.tcl)

$(BUILD)/rp3a_top/plan/plan.json: $(BUILD)/rp3a_top/plan/inputs.sha
	python3 flow/floorplan.py rp3a_top --netlist $(TOP_NETLIST) --liberty $(LAYOUT_SLOW_LIB) \
	  --lef $(TOP_LEFS) --platform-pdn $(LAYOUT_PLATFORM)/pdn.tcl --output $@

$(BUILD)/rp3a_top/plan/pins.json: $(BUILD)/rp3a_top/plan/plan.json flow/pins.py $(PHY_LEF)
	python3 flow/pins.py --plan $< --netlist $(TOP_NETLIST) --phy-lef $(PHY_LEF) --output $@

# ==============================================================================
# Stages
# ==============================================================================

# One rule pair per stage: $(1) level, $(2) stage, $(3) previous stage, $(4) other
# inputs, $(5) environment. The first stage reads the netlist, the others the
# database of the stage before.
define layout-stage
$(BUILD)/$(1)/$(2)/inputs.sha: FORCE $(if $(3),$(BUILD)/$(1)/$(3)/$(3).odb) $(4)
	@$$(call layout-stamp,flow/$(1)/$(2).tcl $(if $(3),$(BUILD)/$(1)/$(3)/$(3).odb) $(4),$(5))

$(BUILD)/$(1)/$(2)/$(2).odb: $(BUILD)/$(1)/$(2)/inputs.sha
	@echo "==== $(1) $(2)"
	@started=$$$$(date +%s); \
	$$(call layout-run,$(5) LAYOUT_OUT=$$(@D) $(if $(3),LAYOUT_IN=$(BUILD)/$(1)/$(3)/$(3).odb),$(2),flow/$(1)/$(2).tcl) \
	  || { tail -20 $$(@D)/$(2).log; exit 1; }; \
	echo "==== $(1) $(2) done in $$$$(( $$$$(date +%s) - started )) s"
endef

link-env = LAYOUT_PLAN=$(BUILD)/rp3a_link/plan/plan.tcl LAYOUT_PINS=$(BUILD)/rp3a_link/plan/pins.tcl \
           LAYOUT_LEFS="$(LINK_LEFS)" LAYOUT_LIBS="$(LINK_LIBS)" LAYOUT_NETLIST=$(LINK_NETLIST) \
           LAYOUT_SDC=$(LINK_SDC) PLACE_SITE=$(LAYOUT_SITE) PLATFORM_DIR=$(LAYOUT_PLATFORM)

top-env  = LAYOUT_PLAN=$(BUILD)/rp3a_top/plan/plan.tcl LAYOUT_PINS=$(BUILD)/rp3a_top/plan/pins.tcl \
           LAYOUT_LEFS="$(TOP_LEFS)" LAYOUT_LIBS="$(TOP_LIBS)" LAYOUT_NETLIST=$(TOP_NETLIST) \
           LAYOUT_SDC=$(TOP_SDC) PLACE_SITE=$(LAYOUT_SITE) PLATFORM_DIR=$(LAYOUT_PLATFORM)

link-inputs-floorplan = $(BUILD)/rp3a_link/plan/plan.json $(LINK_NETLIST)
link-inputs-macros    = $(BUILD)/rp3a_link/plan/plan.json
link-inputs-pins      = $(BUILD)/rp3a_link/plan/pins.json
link-inputs-scan      = $(BUILD)/rp3a_link/plan/plan.json
link-inputs-grid      = $(BUILD)/rp3a_link/plan/plan.json
link-inputs-place     = $(BUILD)/rp3a_link/plan/plan.json $(LINK_SDC)

top-inputs-floorplan  = $(BUILD)/rp3a_top/plan/plan.json $(TOP_NETLIST) $(LINK_ABSTRACT)/rp3a_link.lef $(PHY_LEF)
top-inputs-macros     = $(BUILD)/rp3a_top/plan/plan.json
top-inputs-pins       = $(BUILD)/rp3a_top/plan/pins.json
top-inputs-scan       = $(BUILD)/rp3a_top/plan/plan.json
top-inputs-grid       = $(BUILD)/rp3a_top/plan/plan.json
top-inputs-place      = $(BUILD)/rp3a_top/plan/plan.json $(TOP_SDC) $(LINK_ABSTRACT)/rp3a_link_slow.lib $(PHY_SLOW_LIB)

layout-previous = $(if $(filter-out 1,$(2)),$(word $(shell expr $(2) - 1),$(1)))

$(foreach index,1 2 3 4 5 6,$(eval $(call layout-stage,rp3a_link,$(word $(index),$(LINK_STAGES)),$(call layout-previous,$(LINK_STAGES),$(index)),$(link-inputs-$(word $(index),$(LINK_STAGES))),$(link-env))))
$(foreach index,1 2 3 4 5 6,$(eval $(call layout-stage,rp3a_top,$(word $(index),$(TOP_STAGES)),$(call layout-previous,$(TOP_STAGES),$(index)),$(top-inputs-$(word $(index),$(TOP_STAGES))),$(top-env))))

$(BUILD)/rp3a_link/place/place.v: $(BUILD)/rp3a_link/place/place.odb
$(BUILD)/rp3a_top/place/place.v:  $(BUILD)/rp3a_top/place/place.odb

# ==============================================================================
# Quick global route at the floorplan
# ==============================================================================

# A placement of the grid database, buffered and legalized but not repaired for
# timing, and a global route whose overflow judges the floorplan. Nothing is
# saved but the reports.
define layout-early-route
$(BUILD)/$(1)/early_route/inputs.sha: FORCE $(BUILD)/$(1)/grid/grid.odb $(BUILD)/$(1)/plan/plan.json $(3)
	@$$(call layout-stamp,flow/$(1)/early_route.tcl $(BUILD)/$(1)/grid/grid.odb $(BUILD)/$(1)/plan/plan.json $(3))

# The router writes its congestion report only when its table shows overflow, so
# the log is the target and an old report is removed first.
$(BUILD)/$(1)/early_route/early_route.log: $(BUILD)/$(1)/early_route/inputs.sha
	@echo "==== $(1) early_route"
	@rm -f $$(@D)/congestion.rpt
	@$$(call layout-run,$(2) LAYOUT_OUT=$$(@D) LAYOUT_IN=$(BUILD)/$(1)/grid/grid.odb,early_route,flow/$(1)/early_route.tcl) \
	  || { tail -20 $$(@D)/early_route.log; exit 1; }
	@grep -A12 GRT-0096 $$(@D)/early_route.log | grep '^Total '
endef

$(eval $(call layout-early-route,rp3a_link,$(link-env),$(LINK_SDC)))
$(eval $(call layout-early-route,rp3a_top,$(top-env),$(TOP_SDC) $(LINK_ABSTRACT)/rp3a_link_slow.lib $(PHY_SLOW_LIB)))

# ==============================================================================
# Partition abstract and timing views
# ==============================================================================

# Each Liberty view is written in a session with its own corner alone, from an
# SDC without set_driving_cell, so that the port arcs hold no input buffer.
$(LINK_ABSTRACT)/views.sdc: $(LINK_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(LINK_ABSTRACT)/inputs.sha: FORCE $(BUILD)/rp3a_link/place/place.odb $(LINK_ABSTRACT)/views.sdc
	@$(call layout-stamp,flow/rp3a_link/abstract.tcl $(BUILD)/rp3a_link/place/place.odb $(LINK_ABSTRACT)/views.sdc)

$(LINK_ABSTRACT)/rp3a_link.lef: $(LINK_ABSTRACT)/inputs.sha
	$(call layout-run,$(link-env) LAYOUT_IN=$(BUILD)/rp3a_link/place/place.odb LAYOUT_OUT=$(@D) \
	  LAYOUT_VIEWS_SDC=$(LINK_ABSTRACT)/views.sdc LAYOUT_CORNER=slow \
	  LAYOUT_LIBS="$(LAYOUT_SLOW_LIB) $(call layout-memory-lib,slow_1p08V_125C)",abstract_slow,flow/rp3a_link/abstract.tcl)

$(LINK_ABSTRACT)/rp3a_link_slow.lib: $(LINK_ABSTRACT)/rp3a_link.lef

$(LINK_ABSTRACT)/rp3a_link_typ.lib: $(LINK_ABSTRACT)/inputs.sha
	$(call layout-run,$(link-env) LAYOUT_IN=$(BUILD)/rp3a_link/place/place.odb LAYOUT_OUT=$(@D) \
	  LAYOUT_VIEWS_SDC=$(LINK_ABSTRACT)/views.sdc LAYOUT_CORNER=typ \
	  LAYOUT_LIBS="$(call layout-cell-lib,typ_1p20V_25C) $(call layout-memory-lib,typ_1p20V_25C)",abstract_typ,flow/rp3a_link/abstract.tcl)

$(LINK_ABSTRACT)/rp3a_link_fast.lib: $(LINK_ABSTRACT)/inputs.sha
	$(call layout-run,$(link-env) LAYOUT_IN=$(BUILD)/rp3a_link/place/place.odb LAYOUT_OUT=$(@D) \
	  LAYOUT_VIEWS_SDC=$(LINK_ABSTRACT)/views.sdc LAYOUT_CORNER=fast \
	  LAYOUT_LIBS="$(call layout-cell-lib,fast_1p32V_m40C) $(call layout-memory-lib,fast_1p32V_m55C)",abstract_fast,flow/rp3a_link/abstract.tcl)

# ==============================================================================
# Checks and pictures
# ==============================================================================

check-floorplan: $(BUILD)/rp3a_link/place/place.odb $(BUILD)/rp3a_top/place/place.odb
	python3 scripts/check_floorplan.py --placed --plan $(BUILD)/rp3a_link/plan/plan.json \
	  --def $(BUILD)/rp3a_link/place/place.def
	python3 scripts/check_floorplan.py --placed --plan $(BUILD)/rp3a_top/plan/plan.json \
	  --def $(BUILD)/rp3a_top/place/place.def

layout-pictures: runs/rp3a_link_place.png runs/rp3a_top_place.png

# The picture is cut to 32 colours, which keeps it near 40 KB.
runs/%_place.png: $(BUILD)/%/place/place.odb
	mkdir -p $(@D)
	cd $(CURDIR) && QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(if $(filter rp3a_top,$*),$(TOP_LEFS),$(LINK_LEFS))" \
	  LAYOUT_DEF=$(BUILD)/$*/place/place.def LAYOUT_IMAGE=$@ \
	  $(LAYOUT_OPENROAD) -no_splash -exit flow/$*/image.tcl > $(BUILD)/$*/place/image.log
	convert $@ -colors 32 $@
