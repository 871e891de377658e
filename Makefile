# ----------------------------------------------------------------------
# Makefile: build, test and sign-off of brisk_pkf
# ----------------------------------------------------------------------

SHELL      := /bin/bash
PYTHON     ?= python3
CONFIG     := signoff/brisk_pkf.toml
THREADS    ?= 8
BUILD      := build

.PHONY: all test cases model-test macro-libs function mutants coverage bench-faults \
        synth floorplan pdn place cts route-global route-repair route eco eco-route pdn-eco drc-eco finish gds views final handoff \
        abstract-cases grt image check floorplan-cases early signoff clean

all: place

# ----------------------------------------------------------------------
# Model and generated cases
# ----------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q model

# ----------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------

# SRAM views for sign-off, without the kit's placeholder power tables
macro-libs:
	$(PYTHON) flow/scripts/macro_libs.py --output $(BUILD)/macro_libs

function: macro-libs
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff_function

mutants: macro-libs
	signoff run $(CONFIG) --only mutants -j $(THREADS) --out $(BUILD)/signoff_mutants

coverage: macro-libs
	signoff run $(CONFIG) --only coverage -j $(THREADS) --out $(BUILD)/signoff_coverage

# One-line RTL faults that the top-level bench must catch
bench-faults:
	$(PYTHON) tests/bench_faults.py tests/cases/bench_faults.txt --work $(BUILD)/bench_faults

# ----------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------

synth floorplan pdn place cts route-global route-repair route eco eco-route pdn-eco drc-eco finish gds views final handoff \
abstract-cases grt image check floorplan-cases:
	$(MAKE) -C flow $@ THREADS=$(THREADS)

.PHONY: region-image unit-cells hold-classes
region-image unit-cells hold-classes:
	$(MAKE) -C flow $@ THREADS=$(THREADS)

early: place macro-libs
	signoff run $(CONFIG) --early $(BUILD)/flow/4_place.odb -j $(THREADS) --out $(BUILD)/signoff_early

# ----------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------

test:
	bash scripts/ci_test.sh

signoff:
	THREADS=$(THREADS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" bash scripts/signoff.sh

clean:
	rm -rf $(BUILD)/*
