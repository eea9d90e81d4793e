# ==============================================================================
# reset_race.mk  Four-state reset race check in poppy
# ==============================================================================

RESET_RACE_SIM      := poppy
RESET_RACE_SEEDS    := 1 2 3
RESET_RACE_CASES    := a a1 b b1
RESET_RACE_THREADS  := 1
RESET_RACE_DIR       = $(BUILD)/reset_race
RESET_RACE_ARGS     ?=

RESET_RACE_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_RACE_MEMORIES := $(addprefix $(RESET_RACE_KIT)/sg13g2_sram/verilog/, \
                         RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                         RM_IHPSG13_1P_256x16_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
RESET_RACE_CELLS    := $(addprefix -v $(RESET_RACE_KIT)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)

# The PHY model replaces the port-only view and goes first for its package
RESET_RACE_SOURCES   = views/serdes_phy_model.sv \
                       $(filter-out views/serdes_phy_stub.sv,$(call design-files,rp3a_top)) \
                       $(RESET_RACE_MEMORIES) $(RESET_RACE_CELLS) tests/cases/reset_race_tb.sv

# Every case runs at every seed, and the target fails unless each log ends in a pass
.PHONY: reset-race
reset-race:
	rm -rf $(RESET_RACE_DIR)
	mkdir -p $(RESET_RACE_DIR)
	status=0; \
	for seed in $(RESET_RACE_SEEDS); do \
	  for case in $(RESET_RACE_CASES); do \
	    log=$(RESET_RACE_DIR)/case_$$case.seed_$$seed.log; \
	    $(RESET_RACE_SIM) sim --top reset_race_tb --seed $$seed --threads $(RESET_RACE_THREADS) \
	      --timescale 1ns/1ps -DFUNCTIONAL -nospecify --cache $(RESET_RACE_DIR)/cache \
	      $(RESET_RACE_SOURCES) +case=$$case $(RESET_RACE_ARGS) > $$log 2>&1 || status=1; \
	    grep -q '^reset_race: PASS' $$log || status=1; \
	    grep '^reset_race: \(PASS\|FAIL\)' $$log || echo "reset_race: FAIL  case $$case, seed $$seed, no verdict in $$log"; \
	  done; \
	done; \
	exit $$status
