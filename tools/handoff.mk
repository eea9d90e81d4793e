# ==============================================================================
# handoff.mk  Hand-off views of both levels and their read-back
# ==============================================================================

HANDOFF_LAYPNR     := laypnr
HANDOFF_THREADS    := 4
HANDOFF_DIR         = $(BUILD)/handoff
HANDOFF_WORK        = $(BUILD)/handoff_work
HANDOFF_TOP         = $(HANDOFF_DIR)/rp3a_top
HANDOFF_LINK        = $(HANDOFF_DIR)/rp3a_link
HANDOFF_PHY         = $(HANDOFF_DIR)/serdes_phy
HANDOFF_CORNERS    := slow typ fast
HANDOFF_MODES      := func shift

# ==============================================================================
# Inputs
# ==============================================================================

# The final files are read as they stand and never built from here, so make
# signoff comes first. They are named by path alone: as prerequisites they
# would pull in the layout rules. A missing file stops its stamp.
HANDOFF_TOP_DB     ?= $(BUILD)/rp3a_top/eco/eco.odb
HANDOFF_TOP_FINAL   = $(BUILD)/rp3a_top/finish
HANDOFF_LINK_FINAL  = $(BUILD)/rp3a_link/finish
HANDOFF_SOURCE_SDC := constraints/rp3a_top.func.sdc

# Capacitance per corner, as the partition's views and flat timing take it.
# Only a SPEF in the extractor's own unit (1 PF) is scaled.
HANDOFF_CAP_SCALE_slow := 1.12
HANDOFF_CAP_SCALE_typ  := 1.00
HANDOFF_CAP_SCALE_fast := 0.88

# The layout includes come later in the Makefile, so these stay deferred and
# are named in recipes only
handoff-kit-libs-slow  = $(LINK_LIBS)
handoff-kit-libs-typ   = $(ROUTE_TYP_LIBS)
handoff-kit-libs-fast  = $(ROUTE_FAST_LIBS)
handoff-phy-lib-slow   = views/serdes_phy_slow.lib
handoff-phy-lib-typ    = views/serdes_phy_typ.lib
handoff-phy-lib-fast   = views/serdes_phy_fast.lib
handoff-libs           = $(handoff-kit-libs-$(1)) $(HANDOFF_LINK_FINAL)/rp3a_link_$(1).lib $(handoff-phy-lib-$(1))

handoff-run = cd $(CURDIR) && env $(1) $(HANDOFF_LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -exit \
              -log $(2).log $(3) > /dev/null || { tail -20 $(2).log; exit 1; }

handoff-scale = sed '0,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT $(HANDOFF_CAP_SCALE_$(1)) PF/' $(2) > $(3)

.PHONY: handoff handoff-readback

# ==============================================================================
# Copies of the final files
# ==============================================================================

HANDOFF_LINK_COPIES := rp3a_link.gds rp3a_link.lef rp3a_link.v $(foreach corner,$(HANDOFF_CORNERS),rp3a_link_$(corner).lib)
HANDOFF_TOP_COPIES  := rp3a_top.gds rp3a_top.v
HANDOFF_PHY_COPIES  := serdes_phy.lef serdes_phy_slow.lib serdes_phy_typ.lib serdes_phy_fast.lib \
                       serdes_phy_model.sv serdes_phy_stub.sv

$(HANDOFF_WORK)/copies.sha: FORCE
	@$(call content-stamp,tools/handoff.mk $(addprefix $(HANDOFF_LINK_FINAL)/,$(HANDOFF_LINK_COPIES)) \
	  $(addprefix $(HANDOFF_TOP_FINAL)/,$(HANDOFF_TOP_COPIES)) $(addprefix views/,$(HANDOFF_PHY_COPIES)) \
	  $(foreach level,rp3a_link rp3a_top,$(foreach mode,$(HANDOFF_MODES),constraints/$(level).$(mode).sdc)) \
	  runs/port_budgets.rst)

$(HANDOFF_WORK)/copies.done: $(HANDOFF_WORK)/copies.sha
	mkdir -p $(HANDOFF_LINK)/sdc $(HANDOFF_TOP)/sdc $(HANDOFF_LINK)/budgets $(HANDOFF_PHY)
	cp $(addprefix $(HANDOFF_LINK_FINAL)/,$(HANDOFF_LINK_COPIES)) $(HANDOFF_LINK)/
	cp $(addprefix $(HANDOFF_TOP_FINAL)/,$(HANDOFF_TOP_COPIES)) $(HANDOFF_TOP)/
	cp $(addprefix views/,$(HANDOFF_PHY_COPIES)) $(HANDOFF_PHY)/
	cp $(foreach mode,$(HANDOFF_MODES),constraints/rp3a_link.$(mode).sdc) $(HANDOFF_LINK)/sdc/
	cp $(foreach mode,$(HANDOFF_MODES),constraints/rp3a_top.$(mode).sdc) $(HANDOFF_TOP)/sdc/
	cp runs/port_budgets.rst $(HANDOFF_LINK)/budgets/
	touch $@

# ==============================================================================
# Parasitics per corner
# ==============================================================================

$(HANDOFF_WORK)/spef.sha: FORCE
	@$(call content-stamp,tools/handoff.mk $(HANDOFF_TOP_FINAL)/rp3a_top.spef $(HANDOFF_LINK_FINAL)/rp3a_link.spef, \
	  $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_CAP_SCALE_$(corner))))

define handoff-spef
$(HANDOFF_TOP)/rp3a_top_$(1).spef: $(HANDOFF_WORK)/spef.sha
	mkdir -p $$(@D)
	$$(call handoff-scale,$(1),$(HANDOFF_TOP_FINAL)/rp3a_top.spef,$$@)

$(HANDOFF_LINK)/rp3a_link_$(1).spef: $(HANDOFF_WORK)/spef.sha
	mkdir -p $$(@D)
	$$(call handoff-scale,$(1),$(HANDOFF_LINK_FINAL)/rp3a_link.spef,$$@)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff-spef,$(corner))))

# ==============================================================================
# Timing views of the top, one session a corner
# ==============================================================================

$(HANDOFF_WORK)/rp3a_top/views.sdc: $(HANDOFF_SOURCE_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

define handoff-view
$(HANDOFF_WORK)/rp3a_top/$(1)/views.sha: FORCE $(HANDOFF_TOP)/rp3a_top_$(1).spef $(HANDOFF_WORK)/rp3a_top/views.sdc
	@$$(call content-stamp,flow/rp3a_top/views.tcl tools/handoff.mk $(HANDOFF_TOP_DB) $(HANDOFF_TOP)/rp3a_top_$(1).spef \
	  $(HANDOFF_WORK)/rp3a_top/views.sdc $$(call handoff-libs,$(1)),threads=$(HANDOFF_THREADS))

$(HANDOFF_WORK)/rp3a_top/$(1)/rp3a_top_$(1).lib: $(HANDOFF_WORK)/rp3a_top/$(1)/views.sha
	@echo "==== rp3a_top view $(1)"
	rm -f $$@
	$$(call handoff-run,LAYOUT_IN=$(HANDOFF_TOP_DB) LAYOUT_OUT=$$(@D) LAYOUT_CORNER=$(1) \
	  LAYOUT_LIBS="$$(call handoff-libs,$(1))" LAYOUT_SPEF=$(HANDOFF_TOP)/rp3a_top_$(1).spef \
	  LAYOUT_VIEWS_SDC=$(HANDOFF_WORK)/rp3a_top/views.sdc,$$(@D)/views,flow/rp3a_top/views.tcl)

$(HANDOFF_TOP)/rp3a_top_$(1).lib: $(HANDOFF_WORK)/rp3a_top/$(1)/rp3a_top_$(1).lib
	cp $$< $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff-view,$(corner))))

# ==============================================================================
# Abstract of the top
# ==============================================================================

$(HANDOFF_WORK)/rp3a_top/abstract.sha: FORCE
	@$(call content-stamp,flow/rp3a_top/abstract.tcl tools/handoff.mk $(HANDOFF_TOP_DB))

$(HANDOFF_TOP)/rp3a_top.lef: $(HANDOFF_WORK)/rp3a_top/abstract.sha
	@echo "==== rp3a_top abstract"
	mkdir -p $(@D)
	$(call handoff-run,LAYOUT_IN=$(HANDOFF_TOP_DB) LAYOUT_OUT=$(@D),$(HANDOFF_WORK)/rp3a_top/abstract,flow/rp3a_top/abstract.tcl)

# ==============================================================================
# Port budgets at the top's pins
# ==============================================================================

HANDOFF_BUDGETS := $(HANDOFF_TOP)/budgets/rp3a_top.budgets.txt \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/budgets/rp3a_top.ports_$(corner).sdc)

$(HANDOFF_WORK)/rp3a_top/budgets.sha: FORCE $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/rp3a_top/$(corner)/rp3a_top_$(corner).lib)
	@$(call content-stamp,scripts/handoff_budgets.py tools/handoff.mk $(HANDOFF_SOURCE_SDC) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/rp3a_top/$(corner)/constraints_$(corner).sdc \
	  $(HANDOFF_WORK)/rp3a_top/$(corner)/reference_$(corner).tsv))

$(HANDOFF_BUDGETS) &: $(HANDOFF_WORK)/rp3a_top/budgets.sha
	python3 scripts/handoff_budgets.py --source $(HANDOFF_SOURCE_SDC) --folder $(HANDOFF_WORK)/rp3a_top \
	  --corners $(HANDOFF_CORNERS) --output $(HANDOFF_TOP)/budgets

# ==============================================================================
# Hand-off and manifest
# ==============================================================================

HANDOFF_FILES := $(HANDOFF_WORK)/copies.done $(HANDOFF_TOP)/rp3a_top.lef $(HANDOFF_BUDGETS) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/rp3a_top_$(corner).lib \
                   $(HANDOFF_TOP)/rp3a_top_$(corner).spef $(HANDOFF_LINK)/rp3a_link_$(corner).spef)

# The manifest is written anew on every call and replaced only when its text
# changes. It names the checkout and the stamps of the final files.
handoff: $(HANDOFF_FILES)
	python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR) \
	  --stamp $(HANDOFF_LINK_FINAL)/inputs.sha $(HANDOFF_LINK_FINAL)/views.sha $(HANDOFF_TOP_FINAL)/inputs.sha \
	  --sessions $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/rp3a_top/$(corner)/views.log \
	    $(HANDOFF_LINK_FINAL)/views_$(corner).log) \
	  --output $(HANDOFF_DIR)/MANIFEST.txt

# ==============================================================================
# Read-back of the top's views
# ==============================================================================

# A fresh session per corner places the top's view in a bare wrapper, applies
# the budgets at its pins and reports the slack at every port. The comparison
# with flat timing fails past the tolerance (ns) or on an unconstrained port.
HANDOFF_READBACK_CORNERS := slow fast
HANDOFF_TOLERANCE        := 0.050
HANDOFF_READBACK         := $(HANDOFF_WORK)/readback
HANDOFF_FLAT             ?= $(BUILD)/flat
HANDOFF_TECH_LEF          = $(word 1,$(LAYOUT_KIT_LEFS))

# A bad view or a shifted budget can be given here to see the check fail
HANDOFF_READBACK_LIB_slow ?= $(HANDOFF_TOP)/rp3a_top_slow.lib
HANDOFF_READBACK_LIB_fast ?= $(HANDOFF_TOP)/rp3a_top_fast.lib
HANDOFF_READBACK_SDC_slow ?= $(HANDOFF_TOP)/budgets/rp3a_top.ports_slow.sdc
HANDOFF_READBACK_SDC_fast ?= $(HANDOFF_TOP)/budgets/rp3a_top.ports_fast.sdc

define handoff-readback-session
$(HANDOFF_READBACK)/$(1)/inputs.sha: FORCE
	@$$(call content-stamp,scripts/handoff_readback.tcl tools/handoff.mk $$(HANDOFF_TECH_LEF) $(HANDOFF_TOP)/rp3a_top.lef \
	  $(HANDOFF_READBACK_LIB_$(1)) $$(call layout-cell-lib,$$(handoff-cell-corner-$(1))) $(HANDOFF_READBACK_SDC_$(1)), \
	  threads=$(HANDOFF_THREADS))

$(HANDOFF_READBACK)/$(1)/results.tsv: $(HANDOFF_READBACK)/$(1)/inputs.sha
	@echo "==== read-back $(1)"
	rm -f $$@
	$$(call handoff-run,HANDOFF_LEFS="$$(HANDOFF_TECH_LEF) $(HANDOFF_TOP)/rp3a_top.lef" \
	  HANDOFF_LIBS="$(HANDOFF_READBACK_LIB_$(1)) $$(call layout-cell-lib,$$(handoff-cell-corner-$(1)))" \
	  HANDOFF_SDC=$(HANDOFF_READBACK_SDC_$(1)) HANDOFF_OUT=$$(@D),$$(@D)/readback,scripts/handoff_readback.tcl)
endef

handoff-cell-corner-slow = slow_1p08V_125C
handoff-cell-corner-fast = fast_1p32V_m40C

$(foreach corner,$(HANDOFF_READBACK_CORNERS),$(eval $(call handoff-readback-session,$(corner))))

handoff-readback: $(foreach corner,$(HANDOFF_READBACK_CORNERS),$(HANDOFF_READBACK)/$(corner)/results.tsv)
	python3 scripts/handoff_compare.py --readback $(HANDOFF_READBACK) --flat $(HANDOFF_FLAT) \
	  --views $(HANDOFF_WORK)/rp3a_top --corners $(HANDOFF_READBACK_CORNERS) --tolerance $(HANDOFF_TOLERANCE) \
	  --output $(HANDOFF_READBACK)/comparison.txt
