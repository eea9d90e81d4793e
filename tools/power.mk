# ==============================================================================
# power.mk  Idle against full-load power of the routed design
# ==============================================================================

POWER_VERILATOR       ?= verilator
POWER_YOSYS           := yosys
POWER_LAYPNR          := laypnr
POWER_THREADS         := 4

# Bench runs start from random register and memory contents of this seed
POWER_SEED            ?= 1
POWER_START           ?= +verilator+seed+$(POWER_SEED) +verilator+rand+reset+2

POWER_DIR              = $(BUILD)/power
POWER_PERIOD_NS       := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' designs/rp3a_top.json)
POWER_LIMIT_PCT       ?= 15
POWER_UNANNOTATED_PCT ?= 1

# Routed netlists and extracted parasitics of both levels
POWER_TOP_NETLIST     ?= $(BUILD)/rp3a_top/finish/rp3a_top.v
POWER_LINK_NETLIST    ?= $(BUILD)/rp3a_link/finish/rp3a_link.v
POWER_TOP_SPEF        ?= $(BUILD)/rp3a_top/finish/rp3a_top.spef
POWER_LINK_SPEF       ?= $(BUILD)/rp3a_link/finish/rp3a_link.spef
POWER_LINKS           := u_link0 u_link1 u_link2 u_link3

# Activity read by each window's session, normally that window's own dump
POWER_IDLE_ACTIVITY     ?= $(POWER_DIR)/idle/activity.saif
POWER_WORKLOAD_ACTIVITY ?= $(POWER_DIR)/workload/activity.saif

# ==============================================================================
# Typical corner views
# ==============================================================================

POWER_CELL_LIB        := $(call layout-cell-lib,typ_1p20V_25C)
POWER_LIBS            := $(POWER_CELL_LIB) $(call layout-memory-lib,typ_1p20V_25C) views/serdes_phy_typ.lib
POWER_LEFS            := $(LINK_LEFS) $(PHY_LEF)
POWER_SDC             := $(TOP_SDC)

POWER_MEMORY_MODELS   := $(addprefix $(LAYOUT_KIT)/sg13g2_sram/verilog/, \
                           RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                           RM_IHPSG13_1P_256x16_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
POWER_BENCH           := model/rp3a_model_pkg.sv views/serdes_phy_model.sv tb/rp3a_tb_pkg.sv tb/rp3a_tb.sv
POWER_BENCH_DEPS      := $(POWER_BENCH) $(wildcard tb/*.svh)

.PHONY: idle-power

# ==============================================================================
# Gate-level bench
# ==============================================================================

# Cell models come from the typical Liberty view. The clock gate is described
# there by a state table, which the reader skips, so its model is written out.
$(POWER_DIR)/sim/cells.v: $(POWER_CELL_LIB) scripts/idle_power.py
	mkdir -p $(@D)
	$(POWER_YOSYS) -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $<; write_verilog -noattr $(@D)/cells_liberty.v"
	python3 scripts/idle_power.py models --generator "Yosys read_liberty" $(@D)/cells_liberty.v $@

# The stamp holds the netlists' paths too, so that naming an older layout
# replaces the copies even where its files carry earlier dates.
$(POWER_DIR)/sim/netlists.sha: FORCE $(POWER_TOP_NETLIST) $(POWER_LINK_NETLIST)
	@$(call content-stamp,$(POWER_TOP_NETLIST) $(POWER_LINK_NETLIST) scripts/idle_power.py,)

$(POWER_DIR)/sim/rp3a_top.v: $(POWER_DIR)/sim/netlists.sha
	python3 scripts/idle_power.py netlist $(POWER_TOP_NETLIST) $@

$(POWER_DIR)/sim/rp3a_link.v: $(POWER_DIR)/sim/netlists.sha
	python3 scripts/idle_power.py netlist $(POWER_LINK_NETLIST) $@

POWER_SIM_SOURCES := $(POWER_DIR)/sim/cells.v tests/power/sg13g2_slgcp_1.v $(POWER_MEMORY_MODELS) \
                     $(POWER_DIR)/sim/rp3a_link.v $(POWER_DIR)/sim/rp3a_top.v $(POWER_BENCH)

# The C++ is compiled without optimisation, which builds the routed top in a
# few minutes and still runs the workload in seconds.
$(POWER_DIR)/sim/inputs.sha: FORCE $(POWER_SIM_SOURCES) $(POWER_BENCH_DEPS) tests/power/power_main.cpp
	@$(call content-stamp,$(POWER_SIM_SOURCES) $(POWER_BENCH_DEPS) tests/power/power_main.cpp tools/power.mk, \
	  $(shell $(POWER_VERILATOR) --version) threads=$(POWER_THREADS))

$(POWER_DIR)/sim/obj/Vbench: $(POWER_DIR)/sim/inputs.sha
	rm -rf $(@D)
	$(POWER_VERILATOR) --cc --exe --build -j $(POWER_THREADS) --verilate-jobs $(POWER_THREADS) \
	  --timing --trace-saif --trace-underscore --x-initial unique --x-assign unique \
	  -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  --timescale 1ns/1ps --prefix Vbench --top-module rp3a_tb -Itb -Mdir $(@D) \
	  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
	  $(POWER_SIM_SOURCES) tests/power/power_main.cpp > $(POWER_DIR)/sim/build.log 2>&1 \
	  || { grep -A3 '%Error' $(POWER_DIR)/sim/build.log | head -40; exit 1; }

# ==============================================================================
# Windows
# ==============================================================================

# $(1) bench run. The first run finds the window in the bench's notes, and the
# second dumps the activity of that window alone. Both must print the same.
define power-window
$(POWER_DIR)/$(1)/run.sha: FORCE $(POWER_DIR)/sim/obj/Vbench
	@$$(call content-stamp,$(POWER_DIR)/sim/obj/Vbench scripts/idle_power.py,start=$(POWER_START) period=$(POWER_PERIOD_NS))

$(POWER_DIR)/$(1)/window.txt: $(POWER_DIR)/$(1)/run.sha
	$(POWER_DIR)/sim/obj/Vbench $(POWER_START) +test=$(1) +period_ns=$(POWER_PERIOD_NS) > $$(@D)/find.log 2>&1 || true
	python3 scripts/idle_power.py window --test $(1) $$(@D)/find.log > $$@.new
	mv $$@.new $$@

$(POWER_DIR)/$(1)/activity.saif: $(POWER_DIR)/$(1)/window.txt
	read start stop < $$<; \
	$(POWER_DIR)/sim/obj/Vbench $(POWER_START) +test=$(1) +period_ns=$(POWER_PERIOD_NS) \
	  +saif_file=$$@.new +saif_from_ns=$$$$start +saif_to_ns=$$$$stop \
	  > $$(@D)/dump.log 2>&1 || true
	python3 scripts/idle_power.py window --test $(1) $$(@D)/dump.log | cmp -s - $$< \
	  || { echo "$(1): the dump run left its window or failed, see $$(@D)/dump.log"; exit 1; }
	mv $$@.new $$@
endef

$(eval $(call power-window,idle))
$(eval $(call power-window,workload))

# ==============================================================================
# Power sessions
# ==============================================================================

POWER_SESSION_INPUTS = $(POWER_TOP_NETLIST) $(POWER_LINK_NETLIST) $(POWER_TOP_SPEF) $(POWER_LINK_SPEF) \
                       $(POWER_SDC) $(POWER_LIBS) scripts/idle_power.tcl tools/power.mk

# $(1) window, $(2) its activity
define power-session
$(POWER_DIR)/$(1)/inputs.sha: FORCE $(POWER_SESSION_INPUTS) $(2)
	@$$(call content-stamp,$(POWER_SESSION_INPUTS) $(2),activity=$(2))

$(POWER_DIR)/$(1)/power.groups.tsv: $(POWER_DIR)/$(1)/inputs.sha
	rm -f $$(@D)/power.*
	cd $(CURDIR) && env POWER_LEFS="$(POWER_LEFS)" POWER_LIBS="$(POWER_LIBS)" \
	  POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_LINK_NETLIST=$(POWER_LINK_NETLIST) \
	  POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_LINK_SPEF=$(POWER_LINK_SPEF) POWER_LINKS="$(POWER_LINKS)" \
	  POWER_SDC=$(POWER_SDC) POWER_SAIF=$(2) POWER_SCOPE=TOP/rp3a_tb/dut POWER_OUT=$$(@D)/power \
	  $(POWER_LAYPNR) -threads $(POWER_THREADS) -no_splash -exit -log $$(@D)/power.log scripts/idle_power.tcl > /dev/null \
	  || { tail -20 $$(@D)/power.log; exit 1; }
endef

$(eval $(call power-session,idle,$(POWER_IDLE_ACTIVITY)))
$(eval $(call power-session,workload,$(POWER_WORKLOAD_ACTIVITY)))

# ==============================================================================
# Verdict
# ==============================================================================

idle-power: $(POWER_DIR)/idle/window.txt $(POWER_DIR)/workload/window.txt \
            $(POWER_DIR)/idle/power.groups.tsv $(POWER_DIR)/workload/power.groups.tsv
	python3 scripts/idle_power.py verdict --idle $(POWER_DIR)/idle --workload $(POWER_DIR)/workload \
	  --limit-pct $(POWER_LIMIT_PCT) --unannotated-pct $(POWER_UNANNOTATED_PCT) --output $(POWER_DIR)/verdict.txt
