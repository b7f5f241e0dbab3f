# Implementation flow, its checks, reports and hand-off views

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = build/tern_dss
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/tern_dss/base

# The platform overwrites DONT_USE_CELLS from the design's settings, so it goes on make's
# command line. DFFHQx4 and DFFLQx4 have no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=8 "DONT_USE_CELLS=$(FLOW_DONT_USE)"

.PHONY: synth floorplan place cts route grt-repair eco finish check-floorplan check-floorplan-fault
.PHONY: timing-placed layout-picture routed-picture bumps bumps-check flow-early ci-flow
.PHONY: ir-estimate handoff-check handoff-faults clock-picture
.PHONY: reports clock-report gray-report cells-report report-faults handoff clean-flow tap-nets

synth floorplan place cts:
	$(ORFS) $@

# Detailed route, the routed ECO on the saved routing, then fill. The ECO runs as a step of
# its own, so that a failure there keeps the routing, and the flow's fill step then takes
# its result in place of the routed database.
# The router runs with jemalloc on eight threads. It keeps each finished worker until the
# batch of about a thousand workers (a quarter of the die) ends, so its peaks follow the
# batch, not the thread count: in partial runs on route-4's database the resident size at
# a tenth of the first iteration was 15.9 GB on four threads and 16.7 GB on eight. In full
# runs on that database it peaked at 46 to 47 GB, the whole machine, with either allocator;
# jemalloc gives the memory back after each batch and ran pin access faster. The mesh
# above M7 is hidden from the router (flow/upper_grid.tcl), which lowered the peaks by
# about a tenth.
JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_THREADS = 8
route:
	test -f $(JEMALLOC) || { echo "make route needs jemalloc ($(JEMALLOC), Debian package libjemalloc2)"; exit 1; }
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb
	$(MAKE) grt-repair
	LD_PRELOAD=$(JEMALLOC) $(ORFS) NUM_CORES=$(ROUTE_THREADS) $(FLOW_RESULTS)/5_2_route.odb
	LD_PRELOAD=$(JEMALLOC) $(MAKE) eco
	$(ORFS) route

grt-repair: $(FLOW_RESULTS)/5_1_grt_repaired.odb

# Repairs after global routing, one step a process (flow/global_route_repair.tcl): clock
# balance and slew, setup, then hold and route repeaters. The router's result is kept as
# 5_1_grt_unrepaired.odb, and the repairs always start from it. A global route equal to
# the last repaired result is not taken as the router's.
GRT_REPAIR_FILES = flow/global_route_repair.tcl flow/grt_repair_design.tcl flow/grt_repair_setup.tcl \
	flow/grt_repair_hold.tcl flow/clock_balance.tcl flow/clock_procs.tcl flow/route_repeaters.tcl
$(FLOW_RESULTS)/5_1_grt_repaired.odb: $(FLOW_RESULTS)/5_1_grt.odb $(GRT_REPAIR_FILES)
	if ! cmp -s $(FLOW_RESULTS)/5_1_grt.odb $@; then \
		cp -p $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt_unrepaired.odb; \
		cp -p $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_1_grt_unrepaired.sdc; fi
	rm -f $@
	for step in design setup hold; do \
		GRT_REPAIR_STEP=$$step $(ORFS) run RUN_SCRIPT=flow/global_route_repair.tcl \
			RUN_LOG_NAME_STEM=5_1_grt_repair_$$step || exit 1; \
	done
	test -f $@
	cp -p $@ $(FLOW_RESULTS)/5_1_grt.odb
	cp -p $(FLOW_RESULTS)/5_1_grt_repaired.sdc $(FLOW_RESULTS)/5_1_grt.sdc

eco: $(FLOW_RESULTS)/5_2_eco.odb

# The router's own result is kept as 5_2_route_pre_eco.odb, and the ECO always starts
# from it. A routed database equal to the last ECO result is not taken as the router's.
# flow/eco_route.tcl repairs; where it changed nets it leaves 5_2_eco_unrouted.odb, which
# flow/eco_droute.tcl routes in a process of its own, started again (up to five attempts)
# when it asks for it by 5_2_eco_retry.
$(FLOW_RESULTS)/5_2_eco.odb: $(FLOW_RESULTS)/5_2_route.odb flow/eco_route.tcl flow/eco_droute.tcl flow/eco_apply.tcl
	if ! cmp -s $(FLOW_RESULTS)/5_2_route.odb $@; then \
		cp -p $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_pre_eco.odb; fi
	rm -f $@ $(FLOW_RESULTS)/5_2_eco_unrouted.odb $(FLOW_RESULTS)/5_2_eco_retry $(FLOW_RESULTS)/5_2_eco_swaps.txt \
		$(FLOW_RESULTS)/5_2_eco_reroute.txt
	$(ORFS) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco
	if test -f $(FLOW_RESULTS)/5_2_eco_swaps.txt; then \
		$(ORFS) run RUN_SCRIPT=flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_2_eco_apply || exit 1; \
	fi
	if test -f $(FLOW_RESULTS)/5_2_eco_unrouted.odb; then \
		for attempt in 1 2 3 4 5; do \
			rm -f $(FLOW_RESULTS)/5_2_eco_retry; \
			if $(ORFS) run RUN_SCRIPT=flow/eco_droute.tcl RUN_LOG_NAME_STEM=5_2_eco_droute_$$attempt; then break; fi; \
			test -f $(FLOW_RESULTS)/5_2_eco_retry || exit 1; \
			test $$attempt -lt 5 || { echo "ECO detailed routing still asks for another attempt after five"; exit 1; }; \
		done; \
	fi
	test -f $@
	cp -p $@ $(FLOW_RESULTS)/5_2_route.odb

finish: route
	$(ORFS) finish

# Hold the placed design and the flow's settings to the floorplan and scan targets
check-floorplan: place
	$(ORFS) CHECK_DB=3_place.odb run RUN_SCRIPT=scripts/check_floorplan.tcl

# Show that the check fails on a copy with one bank turned the wrong way, and on a copy
# whose scan_out AND of chain 2 takes scan_en in place of test_mode
check-floorplan-fault: place
	@echo "Checking a copy with bank 3 turned to R0; the check must fail"
	@if $(ORFS) CHECK_DB=3_place.odb CHECK_FAULT=orientation run RUN_SCRIPT=scripts/check_floorplan.tcl \
		> $(FLOW_WORK)/check_fault.log 2>&1; then \
		echo "The floorplan check passed a turned bank"; exit 1; fi
	grep "u_bank3.* is R0, wants MX" $(FLOW_WORK)/check_fault.log
	@echo "Checking a copy with the scan_out AND of chain 2 on scan_en, which must fail"
	@if $(ORFS) CHECK_DB=3_place.odb CHECK_FAULT=scan_and run RUN_SCRIPT=scripts/check_floorplan.tcl \
		> $(FLOW_WORK)/check_fault_scan.log 2>&1; then \
		echo "The floorplan check passed a scan_out AND off test_mode"; exit 1; fi
	grep "FAIL  chain 2 runs from scan_in to an AND not gated by test_mode" $(FLOW_WORK)/check_fault_scan.log

# Placed timing at the slow corner, worst paths by unit
timing-placed: place
	$(ORFS) TIMING_DB=3_place.odb TIMING_SDC=3_place.sdc run RUN_SCRIPT=scripts/report_placed_timing.tcl \
		| tee $(FLOW_WORK)/timing_placed.txt

# Layout picture of the placed design
layout-picture: place
	PICTURE_DB=$(FLOW_RESULTS)/3_place.odb PICTURE_FILE=$(FLOW_WORK)/tern_dss_placed.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

# Layout picture of the routed design, for the README
routed-picture:
	PICTURE_DB=$(FLOW_RESULTS)/6_final.odb PICTURE_FILE=doc/images/tern_dss_routed.png PICTURE_RESOLUTION=0.4 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

# Picture of the core clock tree on a database (TREE_DB), buffers red, clock gates blue,
# sinks grey
TREE_DB ?= $(FLOW_RESULTS)/6_final.odb
TREE_PICTURE ?= doc/images/tern_dss_clock_tree.png
clock-picture:
	TREE_DB=$(TREE_DB) TREE_OUT=$(FLOW_WORK)/clock_tree.txt openroad -no_init -exit scripts/clock_tree_dump.tcl
	$(PYTHON) scripts/clock_tree_picture.py $(FLOW_WORK)/clock_tree.txt $(TREE_PICTURE)

# Bump feed points for the sign-off drop analysis, from the power grid as built. The
# result is committed, because the sign-off configuration includes it.
BUMP_TOML ?= signoff/tern_dss_bumps.toml
bumps: floorplan
	BUMP_DB=$(FLOW_RESULTS)/2_floorplan.odb BUMP_FILE=$(BUMP_TOML) openroad -no_init -exit flow/bump_sources.tcl

# Stop when the committed feed points no longer match the power grid as built
bumps-check:
	BUMP_DB=$(FLOW_RESULTS)/2_floorplan.odb BUMP_FILE=$(FLOW_WORK)/tern_dss_bumps.toml \
		openroad -no_init -exit flow/bump_sources.tcl
	diff <(tail -n +2 signoff/tern_dss_bumps.toml) <(tail -n +2 $(FLOW_WORK)/tern_dss_bumps.toml)
	@echo "The committed bump feed points match the grid"

# Static drop estimate on the placed design, before routing, at the workload power of an
# earlier sign-off run (its per-instance power report, IR_POWER), with the cells scaled to
# that run's cell power (IR_CELL_W, in W) and each SRAM given the specification's power
IR_DIR = $(FLOW_WORK)/ir_estimate
IR_DB ?= $(FLOW_RESULTS)/3_place.odb
IR_POWER ?= build/signoff/full/power/instances.tsv
IR_CELL_W ?= 0.03207
ir-estimate:
	test -f $(IR_POWER) || { echo "ir-estimate needs a power report by instance: $(IR_POWER)"; exit 1; }
	mkdir -p $(IR_DIR)
	for net in VDD VSS; do \
		IR_DB=$(IR_DB) IR_NET=$$net IR_POWER=$(IR_POWER) IR_CELL_W=$(IR_CELL_W) IR_BUMPS=$(BUMP_TOML) \
			IR_OUT=$(IR_DIR)/drop_$$net openroad -no_init -exit scripts/ir_estimate.tcl \
			> $(IR_DIR)/drop_$$net.log 2>&1 || { tail $(IR_DIR)/drop_$$net.log; exit 1; }; \
		grep -E "Worstcase IR drop|Average IR drop" $(IR_DIR)/drop_$$net.log; \
	done
	DB=$(IR_DB) OUT=$(IR_DIR)/macros.txt openroad -no_init -exit scripts/ir_macros.tcl > /dev/null
	$(PYTHON) scripts/ir_map.py $(IR_DIR)/drop $(IR_DIR)/macros.txt $(BUMP_TOML) $(IR_DIR)/drop_map.png

# Constraints and taps on the placed design
flow-early: place
	signoff run signoff/tern_dss.toml --early $(FLOW_RESULTS)/3_place.odb

ci-flow: check-floorplan check-floorplan-fault flow-early

# Project reports on the routed design, each at the slow and the fast corner
REPORT_CORNERS = slow fast
REPORT_DIR = $(FLOW_WORK)/reports
ROUTED = CLOCK_DB=6_final.odb CLOCK_SDC=6_final.sdc CLOCK_SPEF=$(abspath $(FLOW_RESULTS))/6_final.spef
GRAY_ROUTED = GRAY_DB=6_final.odb GRAY_SDC=6_final.sdc GRAY_SPEF=$(abspath $(FLOW_RESULTS))/6_final.spef
CELLS_DBS = CELLS_FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb CELLS_DB=$(FLOW_RESULTS)/6_final.odb

reports: clock-report gray-report cells-report report-faults

# Skew and insertion delay of every clock domain
clock-report:
	mkdir -p $(REPORT_DIR)
	for corner in $(REPORT_CORNERS); do \
		$(ORFS) CORNERS=$$corner $(ROUTED) run RUN_SCRIPT=scripts/report_clock_tree.tcl \
			RUN_LOG_NAME_STEM=clock_$$corner > $(REPORT_DIR)/clock_$$corner.txt 2>&1; \
		status=$$?; grep -A40 "^clock " $(REPORT_DIR)/clock_$$corner.txt | grep -v "^\[" ; \
		if [ $$status -ne 0 ]; then echo "clock-report failed at $$corner"; failed=1; fi; \
	done; exit $${failed:-0}

# Bit-to-bit skew and delay of the eight Gray pointer buses
gray-report:
	mkdir -p $(REPORT_DIR)
	for corner in $(REPORT_CORNERS); do \
		$(ORFS) CORNERS=$$corner $(GRAY_ROUTED) run RUN_SCRIPT=scripts/report_gray_pointers.tcl \
			RUN_LOG_NAME_STEM=gray_$$corner > $(REPORT_DIR)/gray_$$corner.txt 2>&1; \
		status=$$?; grep -A30 "^Limits" $(REPORT_DIR)/gray_$$corner.txt | grep -v "^\[" ; \
		if [ $$status -ne 0 ]; then echo "gray-report failed at $$corner"; failed=1; fi; \
	done; exit $${failed:-0}

# SLVT share and the starting and final utilisation
cells-report:
	mkdir -p $(REPORT_DIR)
	$(CELLS_DBS) openroad -no_init -no_splash -exit scripts/report_cells.tcl 2>&1 \
		| grep -v "^\[INFO ODB" | tee $(REPORT_DIR)/cells.txt; exit $${PIPESTATUS[0]}

# Show that each report fails on a spoiled copy in memory
report-faults:
	mkdir -p $(REPORT_DIR)
	@echo "Clock report with one flop on the core_clk pin; it must fail"
	@if $(ORFS) CORNERS=slow $(ROUTED) CLOCK_FAULT=root_sink run RUN_SCRIPT=scripts/report_clock_tree.tcl \
		RUN_LOG_NAME_STEM=clock_fault > $(REPORT_DIR)/clock_fault.txt 2>&1; then \
		echo "The clock report passed a flop off the tree"; exit 1; fi
	grep -E "^Deliberate|^core_clk " $(REPORT_DIR)/clock_fault.txt
	@echo "Gray pointer report with a first stage moved across the die; it must fail"
	@if $(ORFS) CORNERS=slow GRAY_DB=6_final.odb GRAY_SDC=6_final.sdc GRAY_FAULT=detour \
		run RUN_SCRIPT=scripts/report_gray_pointers.tcl RUN_LOG_NAME_STEM=gray_fault \
		> $(REPORT_DIR)/gray_fault.txt 2>&1; then \
		echo "The Gray pointer report passed a detour"; exit 1; fi
	grep -E "^Deliberate|FAIL$$" $(REPORT_DIR)/gray_fault.txt
	@echo "Cell report with every LVT cell swapped to SLVT; it must fail"
	@if $(CELLS_DBS) CELLS_FAULT=slvt openroad -no_init -no_splash -exit scripts/report_cells.tcl \
		> $(REPORT_DIR)/cells_fault.txt 2>&1; then \
		echo "The cell report passed an all-SLVT design"; exit 1; fi
	grep -E "^Deliberate|^FAIL" $(REPORT_DIR)/cells_fault.txt

# Hand-off views: the resolved constraints of each mode, a Liberty model of each corner and
# the abstract, then the layout, netlist and parasitics, then their checks
HANDOFF_DIR = $(FLOW_WORK)/handoff
HANDOFF_CORNERS = slow typical fast
handoff:
	mkdir -p $(HANDOFF_DIR)
	for mode in func shift; do \
		$(ORFS) HANDOFF_MODE=$$mode HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
			run RUN_SCRIPT=flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
		$(ORFS) VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(HANDOFF_DIR)) \
			run RUN_SCRIPT=flow/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_$$corner || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF_DIR)/tern_dss.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF_DIR)/tern_dss.v
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF_DIR)/tern_dss_slow.spef
	ln -f $(HANDOFF_DIR)/tern_dss_slow.spef $(HANDOFF_DIR)/tern_dss_typical.spef
	ln -f $(HANDOFF_DIR)/tern_dss_slow.spef $(HANDOFF_DIR)/tern_dss_fast.spef
	ls -l $(HANDOFF_DIR)
	$(MAKE) handoff-check

# Read each hand-off SDC alone in plain sta, record the flat port slacks at every corner,
# and time each model as a black box against them. Every check runs, and the target fails
# if any failed.
handoff-check:
	failed=0; \
	for mode in func shift; do \
		HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$$mode sta -no_init -exit scripts/handoff_check_sdc.tcl \
			> $(HANDOFF_DIR)/check_sdc_$$mode.txt 2>&1 || { echo "handoff-check: the $$mode SDC failed"; failed=1; }; \
		grep -v 1212 $(HANDOFF_DIR)/check_sdc_$$mode.txt | grep -A80 "^bus "; \
	done; \
	for corner in typical fast; do \
		HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=func HANDOFF_CORNER=$$corner sta -no_init -exit \
			scripts/handoff_check_sdc.tcl > $(HANDOFF_DIR)/check_sdc_func_$$corner.txt 2>&1 || failed=1; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner sta -no_init -exit scripts/handoff_black_box.tcl \
			> $(HANDOFF_DIR)/black_box_$$corner.txt 2>&1 || { echo "handoff-check: the $$corner model failed"; failed=1; }; \
		grep -v 1212 $(HANDOFF_DIR)/black_box_$$corner.txt | grep -A80 "^bus "; \
	done; exit $$failed

# Show that each hand-off check fails on a bad input
handoff-faults:
	@echo "Plain sta check on the project's functional SDC, which sources a file; it must fail"
	@if HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=func HANDOFF_SDC=constraints/tern_dss_func.sdc \
		sta -no_init -exit scripts/handoff_check_sdc.tcl > $(HANDOFF_DIR)/check_sdc_fault.txt 2>&1; then \
		echo "The check read an SDC that sources a file"; exit 1; fi
	grep "does not stand alone" $(HANDOFF_DIR)/check_sdc_fault.txt
	@echo "Black-box check with the setup arc of eg0_ready taken out of the model; it must fail"
	@if HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=slow HANDOFF_FAULT=drop_arc \
		sta -no_init -exit scripts/handoff_black_box.tcl > $(HANDOFF_DIR)/black_box_fault.txt 2>&1; then \
		echo "The black-box check passed a missing arc"; exit 1; fi
	grep "FAIL  eg0_ready has no setup check" $(HANDOFF_DIR)/black_box_fault.txt
	@echo "Black-box check with hold timed on the late model; it must fail"
	@if HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=slow HANDOFF_FAULT=late_only \
		sta -no_init -exit scripts/handoff_black_box.tcl > $(HANDOFF_DIR)/black_box_fault_late.txt 2>&1; then \
		echo "The black-box check passed hold on the late clock to output delay"; exit 1; fi
	grep -E "FAIL  (hrdata|hreadyout|hresp).* hold slack" $(HANDOFF_DIR)/black_box_fault_late.txt

# Remove every result of the flow
clean-flow:
	rm -rf $(FLOW_WORK)

# Rebuild from a clean tree to GDS, then run the sign-off command, the project's own
# reports and simulations and the hand-off. Every step runs, and the target fails if any
# of them failed.
signoff: clean-flow
	$(MAKE) finish
	failed=0; \
	$(MAKE) bumps-check || failed=1; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full -j $(THREADS) || failed=1; \
	$(MAKE) reports || failed=1; \
	$(MAKE) scan-flush || failed=1; \
	$(MAKE) reset-sim || failed=1; \
	$(MAKE) handoff || failed=1; \
	$(MAKE) routed-picture || failed=1; \
	exit $$failed

clean-signoff:
	rm -rf build/signoff/full

# Slew of every core clock tap net at TT on global-route parasitics; fails on a load pin
# over 60 ps
tap-nets:
	set -o pipefail; TAP_DB=$(FLOW_RESULTS)/5_1_grt.odb TAP_SDC=$(FLOW_RESULTS)/5_1_grt.sdc TAP_SPEF=$(FLOW_RESULTS)/5_1_grt_slow.spef \
		openroad -no_init -exit scripts/report_tap_nets.tcl | tee $(FLOW_WORK)/tap_nets.txt
