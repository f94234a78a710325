# Trancoso-TMU: tests, implementation and sign-off

SIGNOFF_CONFIG = signoff/trancoso_tmu.toml
SIGNOFF_CORES ?= 6

include flow/flow.mk

.PHONY: all test model-test cases bench mutants early ci signoff

all: ci

# reference model and cases
model-test:
	python3 -m pytest -q tests/test_model.py

cases:
	python3 model/gen_cases.py

# bench, coverage and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff-rtl

# constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_CORES)

# the checks that every landing runs
ci: model-test mutants early check-floorplan

test: ci
