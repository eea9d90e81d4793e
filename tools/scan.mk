# ==============================================================================
# scan.mk  Scan shift flush of the routed netlists in poppy
# ==============================================================================

SCAN_SIM          := poppy
SCAN_SEED         := 1
SCAN_THREADS      := 4
SCAN_DIR           = $(BUILD)/scan

# Routed netlists and the stitch logs that count their chains
SCAN_LINK_NETLIST ?= $(BUILD)/rp3a_link/finish/rp3a_link.v
SCAN_TOP_NETLIST  ?= $(BUILD)/rp3a_top/finish/rp3a_top.v
SCAN_LINK_STITCH  ?= $(BUILD)/rp3a_link/stitch/stitch.log
SCAN_TOP_STITCH   ?= $(BUILD)/rp3a_top/stitch/stitch.log

# Scan flop whose scan input the broken copies tie low, by netlist order
SCAN_BREAK_FLOP   ?= 100

SCAN_KIT          := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MEMORIES     := $(addprefix $(SCAN_KIT)/sg13g2_sram/verilog/, \
                       RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                       RM_IHPSG13_1P_256x16_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
SCAN_CELLS        := $(addprefix -v $(SCAN_KIT)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
SCAN_PHY          := views/serdes_phy_stub.sv
SCAN_BENCH        := tests/scan/scan_flush.sv

# Chain count from the width of the netlist's scan_in port
scan-chains = $(shell awk '$$1 == "input" && $$3 == "scan_in;" { sub(/:.*/, "", $$2); print substr($$2, 2) + 1; exit }' $(1))

# $(1) run folder, $(2) bench (link or top), $(3) netlist, $(4) its stitch log, $(5) partition
# netlist and stitch log at the top. The report is written for a failed flush too, and its
# script gives the verdict.
define scan-run
rm -rf $(SCAN_DIR)/$(1)
mkdir -p $(SCAN_DIR)/$(1)
started=$$(date +%s%N); \
$(SCAN_SIM) sim --top scan_$(2)_tb --seed $(SCAN_SEED) --threads $(SCAN_THREADS) \
  --timescale 1ns/1ps -DFUNCTIONAL -nospecify -GCHAINS=$(call scan-chains,$(3)) \
  $(SCAN_PHY) $(3) $(word 1,$(5)) $(SCAN_MEMORIES) $(SCAN_CELLS) $(SCAN_BENCH) tests/scan/scan_$(2)_tb.sv \
  +seed=$(SCAN_SEED) +report=$(SCAN_DIR)/$(1)/chains.tsv 2>&1 | tee $(SCAN_DIR)/$(1)/scan.log || true; \
python3 tests/scan/scan_report.py --level rp3a_$(2) --netlist $(3) --stitch $(4) \
  $(if $(5),--partition-netlist $(word 1,$(5)) --partition-stitch $(word 2,$(5))) \
  --log $(SCAN_DIR)/$(1)/scan.log --chains $(SCAN_DIR)/$(1)/chains.tsv \
  --milliseconds $$(( ($$(date +%s%N) - started) / 1000000 )) --out $(SCAN_DIR)/$(1)/report.txt
endef

# ==============================================================================
# Flush at both levels
# ==============================================================================

.PHONY: scan scan-link scan-top scan-link-broken scan-top-broken

scan: scan-link scan-top

scan-link:
	$(call scan-run,rp3a_link,link,$(SCAN_LINK_NETLIST),$(SCAN_LINK_STITCH))

scan-top:
	$(call scan-run,rp3a_top,top,$(SCAN_TOP_NETLIST),$(SCAN_TOP_STITCH),$(SCAN_LINK_NETLIST) $(SCAN_LINK_STITCH))

# ==============================================================================
# Broken chains
# ==============================================================================

# Each runs the flush on a copy with one scan input tied low, and is meant to fail
scan-link-broken: $(SCAN_DIR)/broken/rp3a_link.v
	$(call scan-run,rp3a_link_broken,link,$<,$(SCAN_LINK_STITCH))

scan-top-broken: $(SCAN_DIR)/broken/rp3a_top.v
	$(call scan-run,rp3a_top_broken,top,$<,$(SCAN_TOP_STITCH),$(SCAN_LINK_NETLIST) $(SCAN_LINK_STITCH))

$(SCAN_DIR)/broken/rp3a_link.v: $(SCAN_LINK_NETLIST) FORCE
	mkdir -p $(@D)
	python3 tests/scan/break_chain.py --flop $(SCAN_BREAK_FLOP) $< $@

$(SCAN_DIR)/broken/rp3a_top.v: $(SCAN_TOP_NETLIST) FORCE
	mkdir -p $(@D)
	python3 tests/scan/break_chain.py --flop $(SCAN_BREAK_FLOP) $< $@
