# pcon own reports on the final database, included by the top Makefile

PYTHON       ?= python3
REPORTS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
REPORTS_ODB  ?= $(FLOW_FINAL_ODB)
REPORTS_SDC  ?= $(basename $(REPORTS_ODB)).sdc
REPORTS_SPEF ?= $(basename $(REPORTS_ODB)).spef
REPORTS_DIR  ?= $(REPORTS_ROOT)/build/reports

# Placement estimates stand in for a missing SPEF, and the power and IR reports say so
REPORTS_PARASITICS = $(if $(wildcard $(REPORTS_SPEF)),--spef $(REPORTS_SPEF))

.PHONY: own-reports slvt-report util-report power-report ir-report

# Every report runs, and the target fails if any of them fails
own-reports:
	@status=0; \
	for report in slvt-report util-report power-report ir-report; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$report || status=1; \
	done; \
	exit $$status

# SLVT share of the logic cells
slvt-report:
	@mkdir -p $(REPORTS_DIR)
	$(PYTHON) $(REPORTS_ROOT)/scripts/slvt_report.py --selftest --odb $(REPORTS_ODB)
	set -o pipefail; $(PYTHON) $(REPORTS_ROOT)/scripts/slvt_report.py --odb $(REPORTS_ODB) \
		| tee $(REPORTS_DIR)/slvt.txt

# Utilization and core aspect
util-report:
	@mkdir -p $(REPORTS_DIR)
	$(PYTHON) $(REPORTS_ROOT)/scripts/util_report.py --selftest --odb $(REPORTS_ODB)
	set -o pipefail; $(PYTHON) $(REPORTS_ROOT)/scripts/util_report.py --odb $(REPORTS_ODB) \
		| tee $(REPORTS_DIR)/util.txt

# Netlist simulation of the three workloads, their power and its breakdown, and the ratios to full load
power-report:
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; $(PYTHON) $(REPORTS_ROOT)/scripts/power_report.py --selftest --odb $(REPORTS_ODB) \
		--sdc $(REPORTS_SDC) $(REPORTS_PARASITICS) --work $(REPORTS_DIR)/power | tee $(REPORTS_DIR)/power.txt

# Static IR of each workload at 1.25 times its power, from the activity of the last power report on the same
# database
ir-report:
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; $(PYTHON) $(REPORTS_ROOT)/scripts/ir_report.py --selftest --odb $(REPORTS_ODB) \
		--sdc $(REPORTS_SDC) $(REPORTS_PARASITICS) --power $(REPORTS_DIR)/power/power.json \
		--work $(REPORTS_DIR)/ir | tee $(REPORTS_DIR)/ir.txt
