# ==============================================================================
# flat.mk  Flat timing of the top with its partitions
# ==============================================================================

FLAT_LAYPNR        := laypnr
FLAT_THREADS       := 4
FLAT_DIR            = $(BUILD)/flat
FLAT_MODES         := func shift
FLAT_CORNERS       := slow fast

# ==============================================================================
# Inputs
# ==============================================================================

FLAT_TOP_NETLIST   ?= $(BUILD)/rp3a_top/finish/rp3a_top.v
FLAT_LINK_NETLIST  ?= $(BUILD)/rp3a_link/finish/rp3a_link.v
FLAT_TOP_SPEF      ?= $(BUILD)/rp3a_top/finish/rp3a_top.spef
FLAT_LINK_SPEF     ?= $(BUILD)/rp3a_link/finish/rp3a_link.spef
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_SPEF)
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_SPEF)
FLAT_LINK_SPEF_slow ?= $(FLAT_LINK_SPEF)
FLAT_LINK_SPEF_fast ?= $(FLAT_LINK_SPEF)

FLAT_SDC_func      := constraints/rp3a_top.func.sdc
FLAT_SDC_shift     := constraints/rp3a_top.shift.sdc

# The layout includes come later in the Makefile, so these stay deferred and
# are named in recipes only
FLAT_LIBS_slow      = $(LINK_LIBS) $(PHY_SLOW_LIB)
FLAT_LIBS_fast      = $(ROUTE_FAST_LIBS) views/serdes_phy_fast.lib

# Capacitance is scaled per corner as the sign-off timing check does, slow with
# maximum and fast with minimum. Only a SPEF in the extractor's own unit
# (1 PF) is scaled, so a file that already carries a corner unit is kept.
FLAT_CAP_SCALE_slow := 1.12
FLAT_CAP_SCALE_fast := 0.88

.PHONY: flat-timing

# ==============================================================================
# Sessions
# ==============================================================================

# The final files are timed as they stand and are never built from here, so
# gds-link and gds-top come first. A missing file stops the stamp.
#
# One session per mode and corner. With both corners loaded, a generated
# clock's latency would mix them.
flat-scale = sed '0,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT $(FLAT_CAP_SCALE_$(1)) PF/' $(2) > $(3)

define flat-session
$(FLAT_DIR)/$(1)_$(2)/inputs.sha: FORCE
	@$$(call content-stamp,scripts/flat_timing.tcl tools/flat.mk $(FLAT_TOP_NETLIST) $(FLAT_LINK_NETLIST) \
	  $(FLAT_TOP_SPEF_$(2)) $(FLAT_LINK_SPEF_$(2)) $(FLAT_SDC_$(1)) $$(FLAT_LIBS_$(2)), \
	  threads=$(FLAT_THREADS) capacitance=$(FLAT_CAP_SCALE_$(2)))

$(FLAT_DIR)/$(1)_$(2)/results.tsv: $(FLAT_DIR)/$(1)_$(2)/inputs.sha
	@echo "==== flat timing $(1) $(2)"
	@rm -f $$@
	@$$(call flat-scale,$(2),$(FLAT_TOP_SPEF_$(2)),$$(@D)/rp3a_top.spef)
	@$$(call flat-scale,$(2),$(FLAT_LINK_SPEF_$(2)),$$(@D)/rp3a_link.spef)
	@started=$$$$(date +%s); \
	cd $(CURDIR) && env FLAT_LIBS="$$(FLAT_LIBS_$(2))" FLAT_SDC=$(FLAT_SDC_$(1)) FLAT_OUT=$$(@D) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LINK_NETLIST=$(FLAT_LINK_NETLIST) \
	  FLAT_TOP_SPEF=$$(@D)/rp3a_top.spef FLAT_LINK_SPEF=$$(@D)/rp3a_link.spef \
	  $(FLAT_LAYPNR) -threads $(FLAT_THREADS) -no_splash -exit -log $$(@D)/flat_timing.log \
	  scripts/flat_timing.tcl > /dev/null || { tail -20 $$(@D)/flat_timing.log; exit 1; }; \
	echo "==== flat timing $(1) $(2) done in $$$$(( $$$$(date +%s) - started )) s"
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat-session,$(mode),$(corner)))))

FLAT_RESULTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner)/results.tsv))

# ==============================================================================
# Summary and verdict
# ==============================================================================

# Each session takes four threads, so they run one after the other
.NOTPARALLEL: flat-timing

flat-timing: $(FLAT_RESULTS)
	python3 scripts/flat_timing.py --folder $(FLAT_DIR) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --output $(FLAT_DIR)/summary.txt

# ==============================================================================
# Port shares
# ==============================================================================

# The partition's port paths split at its pins, on the flat sessions' scaled
# parasitics: the top's share at each of the four instances, and the
# partition alone against its own constraints
PORT_SHARES_DIR      = $(BUILD)/port_shares
PORT_SHARES_BUDGETS ?= signoff/rp3a_link.toml
PORT_SHARES_MARGIN  ?= 0.2
PORT_SHARES_SDC_top  := $(FLAT_SDC_func)
PORT_SHARES_SDC_link := constraints/rp3a_link.func.sdc

.PHONY: port-shares

define port-shares-session
$(PORT_SHARES_DIR)/$(1)_$(2).tsv: $(FLAT_DIR)/func_$(2)/results.tsv scripts/port_shares.tcl $(PORT_SHARES_SDC_$(1))
	@echo "==== port shares $(1) $(2)"
	@mkdir -p $$(@D)
	@cd $(CURDIR) && env SHARES_LEVEL=$(1) SHARES_LIBS="$$(FLAT_LIBS_$(2))" SHARES_SDC=$(PORT_SHARES_SDC_$(1)) SHARES_OUT=$$@.new \
	  SHARES_TOP_NETLIST=$(FLAT_TOP_NETLIST) SHARES_LINK_NETLIST=$(FLAT_LINK_NETLIST) \
	  SHARES_TOP_SPEF=$(FLAT_DIR)/func_$(2)/rp3a_top.spef SHARES_LINK_SPEF=$(FLAT_DIR)/func_$(2)/rp3a_link.spef \
	  $(FLAT_LAYPNR) -threads $(FLAT_THREADS) -no_splash -exit -log $$(@D)/$(1)_$(2).log \
	  scripts/port_shares.tcl > /dev/null || { tail -20 $$(@D)/$(1)_$(2).log; exit 1; }
	@mv $$@.new $$@
endef

$(foreach level,top link,$(foreach corner,$(FLAT_CORNERS),$(eval $(call port-shares-session,$(level),$(corner)))))

.NOTPARALLEL: port-shares

port-shares: $(foreach level,top link,$(foreach corner,$(FLAT_CORNERS),$(PORT_SHARES_DIR)/$(level)_$(corner).tsv))
	python3 scripts/port_shares.py --slow $(PORT_SHARES_DIR)/top_slow.tsv --fast $(PORT_SHARES_DIR)/top_fast.tsv \
	  --link-slow $(PORT_SHARES_DIR)/link_slow.tsv --link-fast $(PORT_SHARES_DIR)/link_fast.tsv \
	  --budgets $(PORT_SHARES_BUDGETS) --margin $(PORT_SHARES_MARGIN) --output $(PORT_SHARES_DIR)/port_shares.txt
