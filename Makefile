SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/tamegan_acq.toml
THREADS ?= 8

.PHONY: all test model unit cases bench function early ci ci-scan signoff signoff-run check-scan-final xcheck-final idle-power-final clean

all: place

# the landing checks, as CI runs them
test:
	scripts/run_checks.sh model unit xcheck function ci-place ci-scan check-spares-placed early compare-outline-placed compare-outline-placed-fault

model:
	$(PYTHON) -m pytest -q model

# unit benches, each run to the end so that one failure does not hide another
UNIT_BENCHES := control stream butterfly product peak sequencer

unit:
	@failed=0; for name in $(UNIT_BENCHES); do echo "unit bench $$name"; tb/unit/run.sh $$name || failed=$$((failed + 1)); done; \
	  echo "unit benches: $$failed failed"; [ $$failed -eq 0 ]

cases:
	$(PYTHON) model/make_cases.py

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk

# constraints and taps of the database that CI placed
early: $(FLOW_BUILD)/global.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/global.odb --out build/signoff/early

# chains stitched on the placed database, checked, and the check seen failing
# on a copy whose first and last chains trade a flop
CI_SCAN := build/ci_scan

ci-scan: $(PLACED_ODB)
	$(MAKE) --no-print-directory scan BACKEND_BUILD=$(CI_SCAN)
	CHECK_DATABASE=$(CI_SCAN)/scan.odb $(call FLOW_OPENROAD,scripts/check_scan.tcl,check_scan)
	CHECK_DATABASE=$(CI_SCAN)/scan.odb CHECK_OUTPUT=$(CI_SCAN)/mixed.odb $(call FLOW_OPENROAD,scripts/mix_chains.tcl,mix_chains)
	! CHECK_DATABASE=$(CI_SCAN)/mixed.odb $(call FLOW_OPENROAD,scripts/check_scan.tcl,check_scan_mixed)
	grep -q "^FAIL one clock a chain: chain 0 has" $(FLOW_BUILD)/logs/check_scan_mixed.log

ci:
	bash .ci/run

# every stage to GDS and the views, the sign-off command, then the project's own
# checks on the final database and netlist. The stage checksums are written for
# the run record; a release compares a second build with them (check-checksums).
# Steps joined by + run side by side: the sign-off command beside the checks
# that need only the final netlist and database, then the checks that read the
# idle power check's traces.
RELEASE_CHECKS := signoff-run+check-scan-final+scan-shift+xcheck-final+idle-power-final+check-spares+compare-outline+clock-insertion \
  idle-power-goal-fault+check-views+check-views-fault+compare-outline-fault+check-spares-fault+named-paths \
  compare-views edge-drop checksums check-checksums-fault

signoff: final views
	scripts/run_checks.sh $(RELEASE_CHECKS)

# RELEASE=1 applies the release bars
signoff-run:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(if $(RELEASE),--release)

check-scan-final:
	CHECK_DATABASE=$(BACKEND_BUILD)/6_final.odb $(call FLOW_OPENROAD,scripts/check_scan.tcl,check_scan_final)

xcheck-final:
	scripts/xcheck.sh $(BACKEND_VIEWS)/tamegan_acq.v

idle-power-final:
	NETLIST=$(BACKEND_VIEWS)/tamegan_acq.v SPEF=$(BACKEND_BUILD)/6_final.nominal.spef scripts/idle_power.sh

clean:
	rm -rf build/flow build/backend build/ci_scan build/signoff build/checks
