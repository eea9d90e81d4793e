# ==============================================================================
# tools.mk  Synthesis and equivalence commands
# ==============================================================================

GATESYN         := gatesyn
EQCHECK         := eqcheck
SYNTH_SCRIPT    := tools/synth.tcl
SYNTH_VERSIONS   = $(shell $(GATESYN) --version; $(EQCHECK) --version)

# ==============================================================================
# Kit views at the slow corner
# ==============================================================================

SYNTH_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_MEMORIES  := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
SYNTH_LIBS      := $(SYNTH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach memory,$(SYNTH_MEMORIES),$(SYNTH_KIT)/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)
SYNTH_LEFS      := $(SYNTH_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
                   $(SYNTH_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                   $(foreach memory,$(SYNTH_MEMORIES),$(SYNTH_KIT)/sg13g2_sram/lef/$(memory).lef)

# Constraint files may source the sign-off helper
SYNTH_SDC_DIR   := /opt/signoff

# ==============================================================================
# Levels
# ==============================================================================

design-files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

SYNTH_SOURCES_rp3a_link    := $(call design-files,rp3a_link)
SYNTH_PARAMETERS_rp3a_link := $(if $(SLOT_RULES),SLOT_RULES=$(SLOT_RULES))
SYNTH_BOXES_rp3a_link      :=
SYNTH_BOX_LIBS_rp3a_link   ?=
SYNTH_SDC_rp3a_link        ?= constraints/rp3a_link.func.sdc
EQ_CLOCKS_rp3a_link        := core_clk

# The partition is a box at the top, timed by its abstract's slow view, which is built first.
# A view found by wildcard at parse time left the first top of a clean build without it, and
# the next make call synthesized and laid out the top again (run 28).
SYNTH_SOURCES_rp3a_top     := $(call design-files,rp3a_top)
SYNTH_PARAMETERS_rp3a_top  :=
SYNTH_BOXES_rp3a_top       := rp3a_link serdes_phy
SYNTH_BOX_LIBS_rp3a_top    ?= views/serdes_phy_slow.lib $(BUILD)/rp3a_link/abstract/rp3a_link_slow.lib
SYNTH_SDC_rp3a_top         ?= constraints/rp3a_top.func.sdc

# ==============================================================================
# Synthesis
# ==============================================================================

define synthesis-rules
$(BUILD)/$(1)/synth/inputs.sha256: FORCE
	@$$(call content-stamp,$(SYNTH_SCRIPT) tools/tools.mk $$(SYNTH_SOURCES_$(1)) $$(SYNTH_SDC_$(1)) \
	  $$(SYNTH_LIBS) $$(SYNTH_BOX_LIBS_$(1)) $$(SYNTH_LEFS),$$(SYNTH_VERSIONS) threads=$(THREADS) \
	  parameters=$$(SYNTH_PARAMETERS_$(1)) boxes=$$(SYNTH_BOXES_$(1)))

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/inputs.sha256
	rm -f $$@ $$(@D)/summary.txt
	$(GATESYN) $(SYNTH_SCRIPT) \
	  top        $(1) \
	  out        $$(@D) \
	  threads    $(THREADS) \
	  libs       "$$(SYNTH_LIBS) $$(SYNTH_BOX_LIBS_$(1))" \
	  box_libs   "$$(strip $$(SYNTH_BOX_LIBS_$(1)))" \
	  lefs       "$$(SYNTH_LEFS)" \
	  sdc        $$(SYNTH_SDC_$(1)) \
	  sdc_dir    $(SYNTH_SDC_DIR) \
	  parameters "$$(SYNTH_PARAMETERS_$(1))" \
	  blackboxes "$$(SYNTH_BOXES_$(1))" \
	  sources    "$$(SYNTH_SOURCES_$(1))" \
	  2>&1 | tee $$(@D)/synth.log
	grep -h "\\[FLOW-040\\]" $$(@D)/synth.log >> $$(@D)/summary.txt
	@cat $$(@D)/summary.txt

synth-$(1): $(BUILD)/$(1)/synth/synth.v
endef

$(foreach level,$(LEVELS),$(eval $(call synthesis-rules,$(level))))

# The box views are built before the top is synthesized
$(BUILD)/rp3a_top/synth/inputs.sha256: $(SYNTH_BOX_LIBS_rp3a_top)

# ==============================================================================
# Equivalence
# ==============================================================================

# The last netlist of a level and the stages that guide the proof. The routing includes name the
# final netlist, which is handed over, and the synthesized one stands in without them. Both sides
# are compared in functional mode (scan_en held low, scan_out taken off), so one job serves the
# synthesized netlist and a netlist with stitched chains.
EQ_NETLIST_rp3a_link ?= $(BUILD)/rp3a_link/synth/synth.v
EQ_NETLIST_rp3a_top  ?= $(BUILD)/rp3a_top/synth/synth.v
EQ_HINTS_rp3a_link   ?= $(BUILD)/rp3a_link/synth/stages
EQ_HINTS_rp3a_top    ?= $(BUILD)/rp3a_top/synth/stages

# Findings of these kinds leave values open in the RTL, which the job must then accept as any value
EQ_OPEN_FINDINGS := ^(x|undriven|full_case|parallel_case)[[:space:]]

define equivalence-rules
$(BUILD)/$(1)/eq/inputs.sha256: FORCE $$(EQ_NETLIST_$(1))
	@$$(call content-stamp,tools/eqcheck/$(1).yaml tools/eqcheck/drop_output.py tools/tools.mk \
	  $$(EQ_NETLIST_$(1)) $$(SYNTH_SOURCES_$(1)) $$(SYNTH_LIBS) $$(SYNTH_BOX_LIBS_$(1)), \
	  $$(SYNTH_VERSIONS) parameters=$$(SYNTH_PARAMETERS_$(1)) boxes=$$(SYNTH_BOXES_$(1)))

$(BUILD)/$(1)/eq/verdict.txt: $(BUILD)/$(1)/eq/inputs.sha256
	rm -rf $$@ $$(@D)/in $$(@D)/report.json $$(@D)/eqcheck.log
	mkdir -p $$(@D)/in
	$(GATESYN) ref --top $(1) --threads $(THREADS) \
	  $$(addprefix --lib ,$$(SYNTH_LIBS) $$(SYNTH_BOX_LIBS_$(1))) \
	  $$(addprefix -G ,$$(SYNTH_PARAMETERS_$(1))) \
	  $$(addprefix --blackbox ,$$(SYNTH_BOXES_$(1))) \
	  --remove-port scan_out -o $$(@D)/in/ref.v --findings $$(@D)/in/ref.findings \
	  $$(SYNTH_SOURCES_$(1)) 2>&1 | tee $$(@D)/ref.log
	python3 tools/eqcheck/drop_output.py --top $(1) --port scan_out $$(EQ_NETLIST_$(1)) $$(@D)/in/netlist.v
	cp -r $$(EQ_HINTS_$(1)) $$(@D)/in/stages
	if grep -Eq '$(EQ_OPEN_FINDINGS)' $$(@D)/in/ref.findings; then golden_x=dont_care; else golden_x=free; fi; \
	  grep -E '$(EQ_OPEN_FINDINGS)' $$(@D)/in/ref.findings || true; \
	  libs=$$$$(printf "'%s', " $$(realpath $$(SYNTH_LIBS) $$(SYNTH_BOX_LIBS_$(1)))); \
	  sed -e "s|@LIBS@|$$$${libs%, }|" -e "s|@GOLDEN_X@|$$$$golden_x|" tools/eqcheck/$(1).yaml > $$(@D)/job.yaml
	cd "$$$$(realpath $$(@D))" && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.out
	grep -m1 'Verdict:' $$(@D)/eqcheck.out > $$@

eq-$(1): $(BUILD)/$(1)/eq/verdict.txt
	@cat $$<
endef

$(foreach level,$(LEVELS),$(eval $(call equivalence-rules,$(level))))

# ==============================================================================
# Versions
# ==============================================================================

.PHONY: tool-versions
tool-versions:
	$(GATESYN) --version
	laypnr -version
	poppy --version
	$(EQCHECK) --version
	$(SIGNOFF) --version
