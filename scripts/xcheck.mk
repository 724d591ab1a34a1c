# pcon four-state reset check, included by the top Makefile

PYTHON ?= python3

.PHONY: xcheck xcheck-selftest

# No control output may be unknown after reset, with both release orders
xcheck: xcheck-selftest
	$(PYTHON) scripts/xcheck.py

# The check must fail on copies of the RTL that lose one reset
xcheck-selftest:
	$(PYTHON) scripts/xcheck.py --selftest
