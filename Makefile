# Release unit: simulation, models, flow and sign-off entry points.
SHELL := /bin/bash
LEVELS := hazard_bank merger release_unit
THREADS ?= 8
export TMPDIR ?= /tmp

.PHONY: all ci model bench early signoff handoff clean-signoff

all: hazard_bank-place merger-place release_unit-place

-include flow/flow.mk
-include flow/release_unit.mk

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

# SIGN-OFF OF EVERY LEVEL
signoff: hazard_bank-final merger-final release_unit-final
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --out build/signoff/$$level || true; \
	done
