# ==============================================================================
# Makefile  Build and check targets of both levels
# ==============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD        ?= build
LEVELS       := rp3a_link rp3a_top
THREADS      := 8
PDK_ROOT     ?= /opt/pdk
SIGNOFF      := signoff

# Empty keeps the RTL default, which is the value that the top instantiates
SLOT_RULES   ?=

.PHONY: all synth eq bench early ci FORCE
all: synth

# ==============================================================================
# Content stamps
# ==============================================================================

# A stamp holds the settings and the sha256 of every input, and is rewritten only when that
# text changes, so a stage runs again on new content and never on a newer date alone.
content-stamp = mkdir -p $(@D) && { printf '%s\n' $(2); sha256sum $(1); } > $@.new && \
                if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

include $(sort $(wildcard tools/*.mk))

# ==============================================================================
# Level targets
# ==============================================================================

synth: $(addprefix synth-,$(LEVELS))
eq:    $(addprefix eq-,$(LEVELS))
bench: $(addprefix bench-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))

# Early checks take the placed design where the layout include names it, else the netlist
EARLY_INPUT_rp3a_link ?= $(BUILD)/rp3a_link/synth/synth.v
EARLY_INPUT_rp3a_top  ?= $(BUILD)/rp3a_top/synth/synth.v

define check-rules
.PHONY: synth-$(1) eq-$(1) bench-$(1) early-$(1)

bench-$(1):
	$(SIGNOFF) run signoff/$(1).toml --only lock,design,bench,mutants,coverage -j 8

early-$(1): $$(EARLY_INPUT_$(1))
	$(SIGNOFF) run signoff/$(1).toml --early $$(EARLY_INPUT_$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call check-rules,$(level))))

# Both benches build the same testbench, so they run one after the other
.NOTPARALLEL: bench

# ==============================================================================
# Continuous integration
# ==============================================================================

CI_STEPS := tool-versions \
            bench-rp3a_link bench-rp3a_top \
            synth-rp3a_link synth-rp3a_top \
            place-link place-top \
            early-rp3a_link early-rp3a_top \
            check-floorplan check-placed \
            gds-link gds-top eq-rp3a_link eq-rp3a_top check-final \
            scan flat-timing reset-x reset-race idle-power

# Placed slack and overflow, each miss either met or listed in signoff/pending
.PHONY: check-placed
check-placed:
	python3 scripts/check_placed.py --build $(BUILD) $(LEVELS)

# Floorplan, utilization, gaps, pins, layers and chains of the final layouts
.PHONY: check-final
check-final:
	python3 scripts/check_floorplan.py --plan $(BUILD)/rp3a_link/plan/plan.json --def $(BUILD)/rp3a_link/finish/rp3a_link.def
	python3 scripts/check_floorplan.py --plan $(BUILD)/rp3a_top/plan/plan.json --def $(BUILD)/rp3a_top/finish/rp3a_top.def

# ==============================================================================
# Sign-off
# ==============================================================================

# Both levels from a clean checkout to GDS, the whole sign-off run of each, the
# partition first, and the project's own checks on the final layouts. After the
# partition's layout two lanes run side by side: the partition's whole run, and
# the top's layout with the project's checks, among them the equivalence proof
# of both final netlists against the RTL. The top's whole run follows, since
# it reads the partition's verdict. Every step runs, each step's log lands in
# $(BUILD)/signoff-steps/, and the target fails if any of them does.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the whole runs.
SIGNOFF_ARGS       ?=
SIGNOFF_LINK_LANE  := signoff-rp3a_link
SIGNOFF_TOP_LANE   := gds-top eq-rp3a_link eq-rp3a_top check-final scan flat-timing reset-x reset-x-netlist idle-power
SIGNOFF_STEP_LOGS  := $(BUILD)/signoff-steps

.PHONY: signoff signoff-rp3a_link signoff-rp3a_top reset-x-netlist
signoff-rp3a_link:
	$(SIGNOFF) run signoff/rp3a_link.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-rp3a_top:
	$(SIGNOFF) run signoff/rp3a_top.toml -D partition_views=finish -j $(THREADS) $(SIGNOFF_ARGS)

reset-x-netlist:
	$(MAKE) --no-print-directory reset-x RESET_X_NETLISTS="$(BUILD)/rp3a_top/finish/rp3a_top.v $(BUILD)/rp3a_link/finish/rp3a_link.v"

# One lane: its steps in order, each logged; the lane's failed steps go to a file
signoff-lane = for step in $(1); do \
	  echo "==== make $$step ($$(date -u +%H:%M:%S))"; \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_STEP_LOGS)/$$step.log 2>&1; then \
	    echo "==== $$step passed ($$(date -u +%H:%M:%S))"; \
	  else echo "==== $$step FAILED ($$(date -u +%H:%M:%S)), log $(SIGNOFF_STEP_LOGS)/$$step.log"; echo $$step >> $(SIGNOFF_STEP_LOGS)/failed; fi; \
	  tail -n 3 $(SIGNOFF_STEP_LOGS)/$$step.log; \
	done

signoff:
	@rm -rf $(SIGNOFF_STEP_LOGS); mkdir -p $(SIGNOFF_STEP_LOGS); touch $(SIGNOFF_STEP_LOGS)/failed; \
	$(call signoff-lane,gds-link); \
	if [ -s $(SIGNOFF_STEP_LOGS)/failed ]; then echo "failed steps: gds-link"; exit 1; fi; \
	{ $(call signoff-lane,$(SIGNOFF_LINK_LANE)); } & link_lane=$$!; \
	{ $(call signoff-lane,$(SIGNOFF_TOP_LANE)); } & top_lane=$$!; \
	wait $$link_lane; wait $$top_lane; \
	$(call signoff-lane,signoff-rp3a_top); \
	if [ -s $(SIGNOFF_STEP_LOGS)/failed ]; then echo "failed steps: $$(tr '\n' ' ' < $(SIGNOFF_STEP_LOGS)/failed)"; exit 1; fi; \
	echo "every sign-off step passed"

# The kit's extra DRC rules on the top's final GDS, in a drc-only run of their
# own: the top's whole run leaves them out, as a release of its size does. The
# configuration is the top's with the extra rules on and a longer time-out, and
# two jobs keep the KLayout sessions within the machine's memory. It reads the
# partition's passing run for the black box, so it follows make signoff.
DRC_EXTRA_PATIENCE ?= 4
DRC_EXTRA_JOBS     ?= 2
DRC_EXTRA          := $(BUILD)/drc_extra

.PHONY: drc-extra-top
drc-extra-top:
	mkdir -p $(DRC_EXTRA)
	sed -e 's/^extra_rules = false/extra_rules = true/' \
	    -e '/^design /a name     = "rp3a_top"\npatience = $(DRC_EXTRA_PATIENCE)' \
	    signoff/rp3a_top.toml > $(DRC_EXTRA)/rp3a_top.toml
	grep -q '^extra_rules = true' $(DRC_EXTRA)/rp3a_top.toml
	$(SIGNOFF) run $(DRC_EXTRA)/rp3a_top.toml --only drc -D partition_views=finish -j $(DRC_EXTRA_JOBS) --out $(DRC_EXTRA)/report

# Listed misses: bench tests outside the sign-off list that fail on a limit
# the specification states (hunt_crowded: specification, section 1.4). They
# are not in CI, and the target fails while the miss stands.
.PHONY: hunt-crowded
hunt-crowded:
	tests/bench/run_test.sh $(BUILD)/bench_rtl hunt_crowded 1

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "==== make $$step"; \
	  started=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "==== $$step passed in $$((SECONDS - started)) s"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; echo "==== $$step FAILED in $$((SECONDS - started)) s"; \
	  fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed steps:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

FORCE:
