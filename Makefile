# Tyne-MPA build and checks
SHELL := /bin/bash

NUM_CORES ?= 8
SIGNOFF_CORES ?= 6
# --record on a run whose figures are to be kept in runs/signoff.csv
SIGNOFF_ARGS ?=
CONFIG := signoff/tyne_mpa.toml

include flow/flow.mk
include scripts/own_checks.mk
include flow/views.mk
include flow/picture.mk
include eco/eco.mk

.PHONY: model-test cases bench function early ci signoff

# Model and cases
model-test:
	python3 -m pytest -q model

cases:
	python3 model/gen_cases.py

# Function checks of the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/function

# Constraints and taps on the placed database
early: $(STAGE_DIR)/placed.odb
	signoff run $(CONFIG) --early $(STAGE_DIR)/placed.odb -j $(SIGNOFF_CORES) --out build/signoff/early

# Landing checks
ci:
	bash scripts/ci.sh

# Whole sign-off on the GDS, then the project's own checks
signoff: $(GDS) views
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
