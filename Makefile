# Release unit: simulation, models, flow and sign-off entry points.
SHELL := /bin/bash
LEVELS := hazard_bank merger release_unit
THREADS ?= 8
export TMPDIR ?= /tmp

.PHONY: all ci model bench early signoff handoff clean-signoff

# PROJECT CHECKS
# What the sign-off command does not measure, one command line each.
PROJECT_SCRIPTS = \
  "env THREADS=4 bash scripts/flat_timing.sh" \
  "env FLAT_CORNER=slow sta -no_init -no_splash -threads 4 -exit scripts/clock_tree.tcl" \
  "env FLAT_CORNER=fast sta -no_init -no_splash -threads 4 -exit scripts/clock_tree.tcl" \
  "openroad -python -no_init -no_splash scripts/utilization.py" \
  "openroad -python -no_init -no_splash scripts/vt_share.py" \
  "python3 scripts/four_state_reset.py" \
  "python3 scripts/latency.py --run" \
  "make -s hazard_bank-scan-shift" \
  "make -s merger-scan-shift" \
  "make -s release_unit-scan-shift" \
  "make -s hazard_bank_eco-count" \
  "make -s hazard_bank_eco-scan-shift"

all: handoff

-include flow/flow.mk
-include flow/release_unit.mk
-include eco/eco.mk
-include eco/database.mk

# CHECKS RUN BY CI
ci:
	bash scripts/ci.sh

# PROTOCOL MODELS
model:
	$(MAKE) -C model

# FUNCTION
bench:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff-bench-$$level || exit 1; \
	done

# HAND-OFF VIEWS
# GDS, abstract, timing views at three corners, netlist, parasitics and the
# constraints of both modes, for every level.
HANDOFF = build/handoff
handoff: $(foreach level,$(LEVELS),$(level)-abstract $(level)-gds) handoff-eco
	@for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp build/$$level/9_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp build/$$level/$$level.lef build/$$level/$${level}_slow.lib build/$$level/$${level}_typical.lib \
	    build/$$level/$${level}_fast.lib $(HANDOFF)/$$level/; \
	  cp build/$$level/9_final.v $(HANDOFF)/$$level/$$level.v; \
	  cp build/$$level/9_final.spef $(HANDOFF)/$$level/$$level.spef; \
	  cp constraints/$$level/func.sdc $(HANDOFF)/$$level/$${level}_func.sdc; \
	  cp constraints/$$level/shift.sdc $(HANDOFF)/$$level/$${level}_shift.sdc; \
	done
	@echo "hand-off views in $(HANDOFF)"

# BUMP FEED POINTS
# The top's sign-off is fed at the bumps of its grid stage's map, written as
# sources into signoff/release_unit-bumps.toml.
.PHONY: bump-sources
bump-sources: release_unit-final
	openroad -no_init -no_splash -exit scripts/bump_sources.tcl

# SIGN-OFF OF EVERY LEVEL
# Every level is rebuilt to GDS, then judged by the sign-off command and the
# project's own scripts. A miss does not stop the others, and the target
# fails at the end if any run did not pass. Each run writes its figures to
# runs/signoff.csv, so the runs follow one another in a fixed order, and
# with make -j2 the partitions' runs go ahead while the top is built.
SIGNOFF_ORDER = hazard_bank hazard_bank-eco merger release_unit release_unit-eco
signoff_needs_hazard_bank = hazard_bank-gds hazard_bank-abstract
signoff_needs_hazard_bank-eco = signoff-hazard_bank hazard_bank_eco-synth hazard_bank_eco-gds hazard_bank_eco-abstract
signoff_needs_merger = signoff-hazard_bank-eco merger-gds merger-abstract
signoff_needs_release_unit = signoff-merger handoff bump-sources
signoff_needs_release_unit-eco = signoff-release_unit handoff bump-sources

define signoff_level
.PHONY: signoff-$(1)
signoff-$(1): $(signoff_needs_$(1))
	@mkdir -p build/signoff
	@signoff run signoff/$(1).toml --record --out build/signoff/$(1) > build/signoff-$(1).log 2>&1; \
	  echo "$(1): $$$$(tail -n 1 build/signoff-$(1).log)"
endef
$(foreach level,$(SIGNOFF_ORDER),$(eval $(call signoff_level,$(level))))

signoff: $(foreach level,$(SIGNOFF_ORDER),signoff-$(level))
	@failed=0; \
	for level in $(SIGNOFF_ORDER); do \
	  grep -q "SIGNOFF PASS" build/signoff-$$level.log || failed=1; \
	done; \
	for script in $(PROJECT_SCRIPTS); do \
	  eval $$script || failed=1; \
	done; \
	exit $$failed
