# ==============================================================================
# Makefile  Build and check targets of both levels
# ==============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD        ?= build
LEVELS       := rp3a_link rp3a_top
THREADS      := 4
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
            eq-rp3a_link eq-rp3a_top \
            check-floorplan check-placed \
            gds-link gds-top check-final \
            scan flat-timing reset-x idle-power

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
# partition first, and the project's own checks on the final layouts. Every
# step runs, and the target fails if any of them does.
SIGNOFF_STEPS := gds-link gds-top check-final scan flat-timing reset-x reset-x-netlist idle-power \
                 signoff-rp3a_link signoff-rp3a_top

.PHONY: signoff signoff-rp3a_link signoff-rp3a_top reset-x-netlist
signoff-rp3a_link:
	$(SIGNOFF) run signoff/rp3a_link.toml -j $(THREADS)

signoff-rp3a_top:
	$(SIGNOFF) run signoff/rp3a_top.toml -D partition_views=finish -j $(THREADS)

reset-x-netlist:
	$(MAKE) --no-print-directory reset-x RESET_X_NETLISTS="$(BUILD)/rp3a_top/finish/rp3a_top.v $(BUILD)/rp3a_link/finish/rp3a_link.v"

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "==== make $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed steps:$$failed"; exit 1; fi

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
