# Kidwelly-PCON build and checks

SHELL := /bin/bash
CONFIG := signoff/pcon.toml
PYTHON ?= python3

.PHONY: ci bench mutants model-test cases early check-floorplan signoff clean-signoff

# CI: bench and lock, the flow through global placement, early sign-off and the floorplan check
ci: model-test bench gpl early check-floorplan

# model self-test
model-test:
	$(PYTHON) model/test_model.py

# regenerate the bench's stimulus and expected results
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# lock, design and the RTL bench
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

# constraints and taps on the placed database
early: gpl
	signoff run $(CONFIG) --early $(FLOW_GPL_ODB) --out build/signoff/early

check-floorplan: gpl
	$(PYTHON) scripts/check_floorplan.py --selftest
	$(PYTHON) scripts/check_floorplan.py --odb $(FLOW_GPL_ODB) --config flow/config.mk

# whole sign-off on the routed database
signoff:
	signoff run $(CONFIG) --out build/signoff/pcon

-include flow/flow.mk
