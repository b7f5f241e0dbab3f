# Implementation flow through placement, with its checks

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = build/tern_dss
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/tern_dss/base

# The platform overwrites DONT_USE_CELLS from the design's settings, so it goes on make's
# command line. DFFHQx4 and DFFLQx4 have no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=8 "DONT_USE_CELLS=$(FLOW_DONT_USE)"

.PHONY: synth floorplan place cts route finish check-floorplan check-floorplan-fault
.PHONY: timing-placed layout-picture bumps flow-early ci-flow

synth floorplan place cts route finish:
	$(ORFS) $@

# Hold the placed design and the flow's settings to the floorplan and scan targets
check-floorplan: place
	$(ORFS) CHECK_DB=3_place.odb run RUN_SCRIPT=scripts/check_floorplan.tcl

# Show that the check fails on a copy with one bank turned the wrong way
check-floorplan-fault: place
	@echo "Checking a copy with bank 3 turned to R0; the check must fail"
	@if $(ORFS) CHECK_DB=3_place.odb CHECK_FAULT=orientation run RUN_SCRIPT=scripts/check_floorplan.tcl \
		> $(FLOW_WORK)/check_fault.log 2>&1; then \
		echo "The floorplan check passed a turned bank"; exit 1; fi
	grep "u_bank3.* is R0, wants MX" $(FLOW_WORK)/check_fault.log

# Placed timing at the slow corner, worst paths by unit
timing-placed: place
	$(ORFS) TIMING_DB=3_place.odb TIMING_SDC=3_place.sdc run RUN_SCRIPT=scripts/report_placed_timing.tcl \
		| tee $(FLOW_WORK)/timing_placed.txt

# Layout picture of the placed design
layout-picture: place
	PICTURE_DB=$(FLOW_RESULTS)/3_place.odb PICTURE_FILE=$(FLOW_WORK)/tern_dss_placed.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

# Bump feed points for the sign-off drop analysis, from the power grid as built
BUMP_TOML ?= $(FLOW_WORK)/tern_dss_bumps.toml
bumps: floorplan
	BUMP_DB=$(FLOW_RESULTS)/2_floorplan.odb BUMP_FILE=$(BUMP_TOML) openroad -no_init -exit flow/bump_sources.tcl

# Constraints and taps on the placed design
flow-early: place
	signoff run signoff/tern_dss.toml --early $(FLOW_RESULTS)/3_place.odb

ci-flow: check-floorplan check-floorplan-fault flow-early
