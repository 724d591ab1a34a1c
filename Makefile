# Kidwelly-PCON build and checks

SHELL := /bin/bash
CONFIG := signoff/pcon.toml
PYTHON ?= python3

.PHONY: ci ci-bench bench mutants model-test rs-tables cases probes probe-misses early check-floorplan signoff signoff-run

# CI: model, four-state reset check, stage stamps, bench and mutants, the flow through global placement with its
# checks, early sign-off, the floorplan check and the scan shift simulation (.ci/run runs them in two lanes and times
# each)
ci: model-test rs-tables xcheck ci-bench stamp-selftest lockstep gpl-check-selftest early check-floorplan scan-sim-gpl

# model self-test
model-test:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_probe_cases.py --check

# regenerate the bench's stimulus and expected results
cases:
	$(PYTHON) model/gen_cases.py

# regenerate the probe cases
probes:
	$(PYTHON) model/gen_probe_cases.py

# generated RS update tables match their generator
rs-tables:
	$(PYTHON) scripts/gen_rs_tables.py --check

# lock, design, the RTL bench, its coverage and its mutants in one run
ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-bench

# lock, design and the RTL bench
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

# probe cases that the bench fails on the current RTL, outside CI; the target fails while any of them fails, fails on
# a probe case in neither the extra bench nor the list, and says so when no miss stands
PROBE_MISSES_DIR ?= build/probe-misses

probe-misses:
	$(PYTHON) scripts/probe_misses.py --work $(PROBE_MISSES_DIR)

# every probe case on the current RTL, outside CI
probe-runs:
	$(PYTHON) scripts/probe_misses.py --all --work build/probe-runs

# current RTL against release 1.0 in lockstep, every bench case
.PHONY: lockstep lockstep-selftest

lockstep: lockstep-selftest
	$(PYTHON) scripts/lockstep.py

# the lockstep must fail on a broken copy of the current RTL
lockstep-selftest:
	$(PYTHON) scripts/lockstep.py --selftest

# constraints and taps on the placed database
early: gpl
	signoff run $(CONFIG) --early $(FLOW_GPL_ODB) --out build/signoff/early

check-floorplan: gpl
	$(PYTHON) scripts/check_floorplan.py --selftest
	$(PYTHON) scripts/check_floorplan.py --odb $(FLOW_GPL_ODB) --config $(CURDIR)/flow/config.mk

# rebuild to GDS, the whole sign-off, the own checks and the hand-off views
signoff: signoff-all

# whole sign-off on the routed database as it stands
signoff-run:
	signoff run $(CONFIG) --out build/signoff/pcon

-include flow/flow.mk
include scripts/xcheck.mk
include scripts/reports.mk
include scripts/views.mk
