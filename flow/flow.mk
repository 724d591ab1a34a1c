# pcon flow targets, included by the top Makefile

PCON_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME  ?= /opt/orfs/flow
FLOW_WORK  ?= $(PCON_ROOT)/build/flow
# Results repeat only at the same thread count
FLOW_CORES ?= 12
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/pcon/base
FLOW_LOGS    = $(FLOW_WORK)/logs/asap7/pcon/base
FLOW_GPL_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

# Stage stamps
# ORFS's make compares dates, so each call first keeps the stages whose inputs have the content of their stamp and sets
# back the others, and stamps the stages that it finished (flow/scripts/stage_stamp.py, stamps in $(FLOW_WORK)/stamps).
STAGE_STAMP = python3 $(PCON_ROOT)/flow/scripts/stage_stamp.py --work $(FLOW_WORK) --flow-home $(FLOW_HOME) \
	--config $(PCON_ROOT)/flow/config.mk --pre-eco $(PRE_ECO_SIGNOFF) --mid-eco $(MID_ECO_SIGNOFF) \
	--setting NUM_CORES=$(FLOW_CORES) --setting ECO_SECOND_ROUND=$(ECO_SECOND_ROUND)

# Every stage runs in ORFS with the project's settings and a pinned thread count
ORFS = $(STAGE_STAMP) run -- $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PCON_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)

.PHONY: stamp-status stamp-adopt stamp-selftest

# Which stages the next flow command keeps, and why it redoes the others
stamp-status:
	$(STAGE_STAMP) status

# Stamp the results in build/flow as they stand, for results made before the stamps existed
stamp-adopt:
	$(STAGE_STAMP) adopt

# A stand-in flow must keep its results when inputs are only touched, and redo them when a byte changes
stamp-selftest:
	python3 $(PCON_ROOT)/flow/scripts/stage_stamp.py selftest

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

.PHONY: cts clock-report clock-report-final route gds

# Clock tree, with the tree figures in the stage log
cts:
	$(ORFS) cts

# Clock tree figures of the built tree
clock-report:
	$(ORFS) run RUN_SCRIPT=$(PCON_ROOT)/flow/scripts/clock_report.tcl \
		PCON_ODB=$(FLOW_RESULTS)/4_cts.odb

# The same on the final database, with its extracted parasitics
clock-report-final:
	$(ORFS) run RUN_SCRIPT=$(PCON_ROOT)/flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_final \
		PCON_ODB=$(FLOW_FINAL_ODB) PCON_SPEF=$(basename $(FLOW_FINAL_ODB)).spef

# Global and detailed route
route:
	$(ORFS) route

# Final report and the merged GDS of the main run
FLOW_ROUTED_ODB = $(FLOW_RESULTS)/6_final.odb

gds:
	$(ORFS) finish

# Timing ECO on the routed database in two rounds, then the final report and the merged GDS of the last round
# Each round runs as its own flow variant, so the routed database of the main run stays as it was, and repairs against
# sign-off's own extraction of the database before it, at the slack that sign-off reads. The first round (eco1)
# repairs the main run and the second (eco) what the first leaves once routed; each draws only the nets that it
# changes, against the kept wires (ECO_SECOND_ROUND=0 leaves the second out, see below). A database with nothing to repair
# passes through a round unchanged. The eco variant's database is the one signed off.
FLOW_ECO1_RESULTS = $(FLOW_WORK)/results/asap7/pcon/eco1
FLOW_ECO_RESULTS  = $(FLOW_WORK)/results/asap7/pcon/eco
FLOW_FINAL_ODB    = $(FLOW_ECO_RESULTS)/6_final.odb
FLOW_FINAL_GDS    = $(FLOW_ECO_RESULTS)/6_final.gds
PRE_ECO_SIGNOFF   = $(PCON_ROOT)/build/signoff/pre-eco
MID_ECO_SIGNOFF   = $(PCON_ROOT)/build/signoff/mid-eco
# The ECO's first session loads the typical corner alone, where sign-off limits the clock-pin slew
ECO_TYP_CORNER = CORNERS=typ TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

.PHONY: eco pre-eco mid-eco

# The ECO's rules compare dates in this make, so each runs in a make of its own after the stamps are checked. Each
# first brings the main run up to date, since the rule of its routed database has no prerequisites.
eco: gds
	$(STAGE_STAMP) run -- $(MAKE) --no-print-directory $(FLOW_FINAL_GDS)

pre-eco: gds
	$(STAGE_STAMP) run -- $(MAKE) --no-print-directory $(PRE_ECO_SIGNOFF)/parasitics/FF.spef

mid-eco: gds
	$(STAGE_STAMP) run -- $(MAKE) --no-print-directory $(MID_ECO_SIGNOFF)/parasitics/FF.spef

# Sign-off's extraction and slack on the main run's routed database (the base stage). Its slack may fail, since
# that is what the ECO is for; the extraction of both repair corners must exist.
$(FLOW_ROUTED_ODB):
	$(ORFS) finish

$(PRE_ECO_SIGNOFF)/parasitics/FF.spef: $(FLOW_ROUTED_ODB)
	-cd $(PCON_ROOT) && signoff run $(CONFIG) -D stage=base --only parasitics,slack --out $(PRE_ECO_SIGNOFF)
	test -s $(PRE_ECO_SIGNOFF)/parasitics/SS.spef
	test -s $(PRE_ECO_SIGNOFF)/parasitics/FF.spef

# First round: eco.tcl repairs and legalises; a database with nothing to repair leaves it as 5_route.odb at once,
# any other as 5_4_eco_placed.odb, which eco_route.tcl routes.
ECO_SCRIPTS = $(addprefix $(PCON_ROOT)/flow/scripts/,eco.tcl eco_repair.tcl eco_clock_slew.tcl eco_route.tcl flat_names.tcl \
	kept_wire_cuts.tcl)

$(FLOW_ECO1_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_route.odb $(PRE_ECO_SIGNOFF)/parasitics/FF.spef $(ECO_SCRIPTS)
	mkdir -p $(FLOW_ECO1_RESULTS)
	rm -f $@ $(FLOW_ECO1_RESULTS)/5_4_eco_placed.odb
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_ECO1_RESULTS)/5_4_eco_in.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_ECO1_RESULTS)/5_4_eco_in.sdc
	$(ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(PCON_ROOT)/flow/scripts/eco_clock_slew.tcl \
		RUN_LOG_NAME_STEM=5_4_eco_clock PCON_ECO_SPEF_DIR=$(PRE_ECO_SIGNOFF)/parasitics $(ECO_TYP_CORNER)
	$(ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(PCON_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		PCON_ECO_SPEF_DIR=$(PRE_ECO_SIGNOFF)/parasitics
	test -e $@ || $(ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(PCON_ROOT)/flow/scripts/eco_route.tcl \
		RUN_LOG_NAME_STEM=5_4_eco_route

# The first round's final database, which sign-off extracts and times for the second (the eco1 stage)
$(FLOW_ECO1_RESULTS)/6_final.odb: $(FLOW_ECO1_RESULTS)/5_route.odb
	$(ORFS) FLOW_VARIANT=eco1 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(MID_ECO_SIGNOFF)/parasitics/FF.spef: $(FLOW_ECO1_RESULTS)/6_final.odb
	-cd $(PCON_ROOT) && signoff run $(CONFIG) -D stage=eco1 --only parasitics,slack --out $(MID_ECO_SIGNOFF)
	test -s $(MID_ECO_SIGNOFF)/parasitics/SS.spef
	test -s $(MID_ECO_SIGNOFF)/parasitics/FF.spef

# Second round: eco_incremental.tcl repairs, legalises and routes the changed nets in one session
# Its first whole run (full-4) left 1,150 violations after the first pass of its kept-wire route, with the clock
# tree's non-default rules on the kept wires, so the tree is built without them (run ndr-2) and both rounds stop on a
# net that has one. ECO_SECOND_ROUND=0 passes the first round's routed database to the final stage unchanged.
ECO_SECOND_ROUND ?= 1
ifeq ($(ECO_SECOND_ROUND),1)
$(FLOW_ECO_RESULTS)/5_route.odb: $(FLOW_ECO1_RESULTS)/5_route.odb $(MID_ECO_SIGNOFF)/parasitics/FF.spef \
		$(PCON_ROOT)/flow/scripts/eco_incremental.tcl $(PCON_ROOT)/flow/scripts/eco_repair.tcl \
		$(PCON_ROOT)/flow/scripts/flat_names.tcl $(PCON_ROOT)/flow/scripts/kept_wire_cuts.tcl
	mkdir -p $(FLOW_ECO_RESULTS)
	rm -f $@
	cp $(FLOW_ECO1_RESULTS)/5_route.odb $(FLOW_ECO_RESULTS)/5_4_eco_in.odb
	cp $(FLOW_ECO1_RESULTS)/5_route.sdc $(FLOW_ECO_RESULTS)/5_4_eco_in.sdc
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(PCON_ROOT)/flow/scripts/eco_incremental.tcl RUN_LOG_NAME_STEM=5_4_eco \
		PCON_ECO_SPEF_DIR=$(MID_ECO_SIGNOFF)/parasitics
else
$(FLOW_ECO_RESULTS)/5_route.odb: $(FLOW_ECO1_RESULTS)/5_route.odb
	mkdir -p $(FLOW_ECO_RESULTS)
	cp $(FLOW_ECO1_RESULTS)/5_route.sdc $(FLOW_ECO_RESULTS)/5_route.sdc
	cp $(FLOW_ECO1_RESULTS)/5_route.odb $@
endif

$(FLOW_FINAL_GDS): $(FLOW_ECO_RESULTS)/5_route.odb
	$(ORFS) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
