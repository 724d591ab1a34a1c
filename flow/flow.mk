# pcon flow targets, included by the top Makefile

PCON_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME  ?= /opt/orfs/flow
FLOW_WORK  ?= $(PCON_ROOT)/build/flow
FLOW_CORES ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/pcon/base
FLOW_LOGS    = $(FLOW_WORK)/logs/asap7/pcon/base
FLOW_GPL_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

# Every stage runs in ORFS with the project's settings and a pinned thread count
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PCON_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)

.PHONY: synth floorplan gpl place place-report gpl-check-selftest

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# Through global placement, with the placement checks as its last step
gpl:
	$(ORFS) 3_3_place_gp

# Through detailed placement
place:
	$(ORFS) place

# Timing by clock and by unit pair at placement
place-report: place
	$(ORFS) run RUN_SCRIPT=$(PCON_ROOT)/flow/scripts/timing_classes.tcl \
		PCON_ODB=$(FLOW_RESULTS)/3_place.odb

# The placement checks must reject a broken SDC, a moved macro and a loose supply pin
gpl-check-selftest: gpl
	FLOW_WORK=$(FLOW_WORK) FLOW_CORES=$(FLOW_CORES) $(PCON_ROOT)/flow/scripts/placement_checks_selftest.sh

.PHONY: scan-sim scan-sim-gpl

# Shift patterns through every scan chain of the placed design, then through a copy with two chains broken
scan-sim: place
	python3 $(PCON_ROOT)/scripts/scan_shift_sim.py --odb $(FLOW_RESULTS)/3_place.odb \
		--work $(PCON_ROOT)/build/scan-sim --selftest

# The same on the globally placed database, for CI
scan-sim-gpl: gpl
	python3 $(PCON_ROOT)/scripts/scan_shift_sim.py --odb $(FLOW_GPL_ODB) \
		--work $(PCON_ROOT)/build/scan-sim-gpl --selftest

.PHONY: cts clock-report route gds

# Clock tree, with the tree figures in the stage log
cts:
	$(ORFS) cts

# Clock tree figures of the built tree
clock-report:
	$(ORFS) run RUN_SCRIPT=$(PCON_ROOT)/flow/scripts/clock_report.tcl \
		PCON_ODB=$(FLOW_RESULTS)/4_cts.odb

# Global and detailed route
route:
	$(ORFS) route

# Final report and the merged GDS
gds:
	$(ORFS) finish
