SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/tamegan_acq.toml
THREADS ?= 8

.PHONY: all test model cases bench function early floorplan-check ci signoff clean

all: place

# the landing checks, as CI runs them
test:
	scripts/run_checks.sh model function ci-place early floorplan-check

model:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/make_cases.py

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/function

include flow/flow.mk

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

floorplan-check: place
	openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

ci:
	bash .ci/run

signoff: route
	$(SIGNOFF) run $(CONFIG) -j $(THREADS)

clean:
	rm -rf build/flow build/signoff
