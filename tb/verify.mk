# Scan flush, reset simulation, coverage and mutants

PYTHON ?= python3
SCAN_FLUSH_DATABASE ?= build/tern_dss/results/asap7/tern_dss/base/6_final.odb
RESET_SIM_NETLIST ?= build/tern_dss/results/asap7/tern_dss/base/1_2_yosys.v

.PHONY: scan-flush reset-sim ci-coverage bench-seeds ci-seeds queues-32 link-check take-check latency-sweep

# Shift a pattern through every scan chain of the database
scan-flush:
	$(PYTHON) scripts/scan_flush.py --database $(SCAN_FLUSH_DATABASE) --out build/scan_flush

# Simulate the resets in four states on the synthesised netlist
reset-sim:
	$(PYTHON) scripts/reset_sim.py --netlist $(RESET_SIM_NETLIST) --out build/reset_sim

# Measure bench coverage and catch mutants with the sign-off command
ci-coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage -j $(THREADS)
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants -j $(THREADS)

# Run test=workload over 48 seeds, failing on any miss
bench-seeds:
	scripts/bench_seeds.sh 1 48 build/bench_seeds

# Read both express latency registers of test=express_short_two and test=express_short over
# seeds 1 to 32 and print the largest of each port, failing only on a run that breaks
LATENCY_SWEEP_OUT ?= build/latency_sweep

latency-sweep:
	scripts/latency_sweep.sh 1 32 $(LATENCY_SWEEP_OUT)
	TEST=express_short scripts/latency_sweep.sh 1 32 $(LATENCY_SWEEP_OUT)

# Run the same sweep in CI against the seeds that signoff/pending lists as misses, failing
# on a miss that is not listed and on a listed seed that passes, then test=ready_toggle over
# 16 seeds and test=onu_backlog and test=lane_lost over 48 seeds in the same way, then the
# bench runs kept outside the sign-off bench, which holds twelve at most. test=write_guard
# runs at seeds 4, 5 and 6, where a copy of the packet buffer without its write guard fails,
# and at seed 13, where a late speculative link could keep a cell taken after the drain.
# test=broken_skip and test=scrambler_state run at seeds 1 to 4, test=express_admission and
# test=express_overrun at seeds 1 and 2, and test=express_queues here with the default queue
# count and in queues-32 with 32. test=stray_control, test=start_crc, test=short_express and
# test=descriptor_drops check the burst parser's rules for control words with payload[63] low,
# SOP words that fail their CRC24, the end of short express frames before a lane pause, and
# two descriptor drops in one cycle. test=express_ends_short and
# test=latency_ports check the express read stream of a frame that ends short and the latency
# monitor beside an express frame for the other port, and test=drr_rates the egress rate of
# DRR visits of short frames. test=onu_heads at seeds 1 and 2 drains 300 backlogs of one
# single-cell frame for each ONU of a port and checks that every cell is freed, and
# test=express_back_to_back checks that express frames of 41 to 64 bytes sent back to back
# keep the lane rate with no elastic buffer overflow. test=express_busy holds the express
# latency registers to 16 cycles while both engines stream preemptible backlogs, and
# test=express_need does so for port 0 while port 1 starts bursts of short frames in bank 0.
# test=write_starve at seeds 1 and 2 drains backlogs of three-word frames on both ports,
# released zero to three cycles apart, while preemptible frames of 49 to 64 bytes arrive at the
# full lane rate, and checks that no lane overflows, every frame arrives intact and every cell
# is freed. test=ready_toggle_swapped repeats test=ready_toggle with port 0 toggling and port 1
# ready, at seeds 2 and 8. test=express_short at seed 2, its listed miss, drains backlogs of
# short frames on both ports with express frames among the arrivals. test=express_fill_race
# at seeds 1 and 2 fills an express queue of a held port with four frames of 1 to 200 bytes and
# sends a fifth of 129 to 300 bytes right after the fourth, in 72 trials, and checks that each
# fifth frame is dropped at its descriptor and counted in DROP_EXPRESS_FULL, every other frame
# arrives intact and FREE_CELLS reads 256 after each drain. test=parked_visits drains 250
# backlogs of one frame of 1,200 to 1,518 bytes for each of 16 ONUs, one port at a time at a
# quantum of 256 bytes, and checks one word a counted cycle and every frame, at seeds 1 and 2.
# test=express_short_two at seed 65, its listed miss, sends the traffic of test=express_short to
# two ONUs a port and holds both express latency registers to 16 cycles.
# test=ready_half at seeds 1 and 2 sends frames at the full lane rate, in eight rounds of twelve
# groups led by a frame of 1,000 to 2,048 bytes for a port whose framer is ready one cycle in two,
# then in sixteen rounds of random frames while both framers follow fixed on-off patterns or random
# ready, and checks that no lane overflows, every frame arrives intact and FREE_CELLS reads 256
# after each round.
CI_SEEDS_OUT ?= build/bench_seeds_ci

ci-seeds: queues-32
	LISTED_MISSES="$$(sed -n 's/^seed_sweep .*seeds \([0-9 ]*\) of 48.*/\1/p' signoff/pending)" \
		scripts/bench_seeds.sh 1 48 $(CI_SEEDS_OUT)
	TEST=ready_toggle LISTED_MISSES="$$(sed -n 's/^ready_toggle_seeds .*seeds \([0-9 ]*\) of 16.*/\1/p' signoff/pending)" \
		scripts/bench_seeds.sh 1 16 $(CI_SEEDS_OUT)
	TEST=onu_backlog LISTED_MISSES="$$(sed -n 's/^onu_backlog_seeds .*seeds \([0-9 ]*\) of 48.*/\1/p' signoff/pending)" \
		scripts/bench_seeds.sh 1 48 $(CI_SEEDS_OUT)
	TEST=lane_lost LISTED_MISSES="$$(sed -n 's/^lane_lost_seeds .*seeds \([0-9 ]*\) of 48.*/\1/p' signoff/pending)" \
		scripts/bench_seeds.sh 1 48 $(CI_SEEDS_OUT)
	scripts/listed_runs.sh $(CI_SEEDS_OUT)/obj/Vtern_dss_tb write_guard:4 write_guard:5 write_guard:6 \
		write_guard:13 broken_skip:1 broken_skip:2 broken_skip:3 broken_skip:4 scrambler_state:1 \
		scrambler_state:2 scrambler_state:3 scrambler_state:4 express_admission:1 express_admission:2 \
		express_queues express_overrun:1 express_overrun:2 stray_control start_crc short_express \
		descriptor_drops express_ends_short:1 express_ends_short:2 latency_ports:1 latency_ports:2 drr_rates \
		onu_heads:1 onu_heads:2 express_back_to_back:1 express_back_to_back:2 express_busy:1 express_busy:2 \
		write_starve:1 write_starve:2 express_need:1 express_need:2 ready_toggle_swapped:2 \
		ready_toggle_swapped:8 express_fill_race:1 express_fill_race:2 express_short:2 parked_visits:1 \
		parked_visits:2 express_short_two:65 ready_half:1 ready_half:2

# Run test=express_queues on a copy of the bench and the RTL with EXPRESS_QUEUES set to 32, the
# largest value accepted. The sign-off bench may not override a parameter, so the copy changes the
# default of the top and the bench's own constant. QUEUES_32_RTL names another RTL folder.
QUEUES_32_RTL ?= rtl
QUEUES_32_OUT ?= build/queues_32
QUEUES_32_JOBS ?= 2

queues-32:
	mkdir -p $(QUEUES_32_OUT)/src
	cp $(QUEUES_32_RTL)/*.sv tb/tern_dss_tb.sv $(QUEUES_32_OUT)/src/
	sed -i 's/^\(    parameter int EXPRESS_QUEUES = \)[0-9]*$$/\132/' $(QUEUES_32_OUT)/src/tern_dss.sv
	sed -i 's/^\(    localparam int EXPRESS_QUEUES = \)[0-9]*;$$/\132;/' $(QUEUES_32_OUT)/src/tern_dss_tb.sv
	grep -q '^    parameter int EXPRESS_QUEUES = 32$$' $(QUEUES_32_OUT)/src/tern_dss.sv
	grep -q '^    localparam int EXPRESS_QUEUES = 32;$$' $(QUEUES_32_OUT)/src/tern_dss_tb.sv
	@echo "Building the bench with 32 express queues in $(QUEUES_32_OUT)/obj"
	verilator --binary --timing -Wno-fatal -j $(QUEUES_32_JOBS) --top-module tern_dss_tb -Mdir $(QUEUES_32_OUT)/obj \
		tb/tern_dss_bench_pkg.sv tb/interlaken_lane_source.sv tb/xgem_egress_monitor.sv tb/ahb_master.sv \
		$(QUEUES_32_OUT)/src/*.sv tb/models/*.v > $(QUEUES_32_OUT)/build.log 2>&1
	scripts/listed_runs.sh $(QUEUES_32_OUT)/obj/Vtern_dss_tb express_queues:1 express_queues:2

# Run the sign-off bench runs with the link shadow check bound into the cell list and both
# fragment engines, failing on a mismatch, or on a run that starts frames of two cells or more
# and follows no link. A run that signoff/pending lists as a bench miss must fail, and with no
# link check error; one that it does not list must pass. The sign-off bench may not reach inside the design, so the check builds
# its own copy of the bench. The copy also carries the express take check of take-check, and an
# error of that check fails a run that is not listed.
# LINK_CHECK_RTL names another RTL folder, such as a faulted copy.
LINK_CHECK_RTL ?= rtl
LINK_CHECK_OUT ?= build/link_check
LINK_CHECK_JOBS ?= 2
LINK_CHECK_TESTS = $(shell $(PYTHON) -c 'import json, tomllib; \
	runs = json.load(open("design.json"))["bench"]["plusargs"]; \
	runs += [a for b in tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")).get("extra_bench", []) for a in b["plusargs"]]; \
	print(" ".join(r.split("=", 1)[1] for r in runs))')

link-check:
	mkdir -p $(LINK_CHECK_OUT)
	@echo "Building the bench with the link check from $(LINK_CHECK_RTL)"
	verilator --binary --timing -Wno-fatal -j $(LINK_CHECK_JOBS) --top-module tern_dss_tb -Mdir $(LINK_CHECK_OUT)/obj \
		tb/tern_dss_bench_pkg.sv tb/link_shadow_check.sv tb/interlaken_lane_source.sv tb/xgem_egress_monitor.sv \
		tb/express_take_check.sv tb/ahb_master.sv tb/tern_dss_tb.sv $(LINK_CHECK_RTL)/*.sv tb/models/*.v \
		> $(LINK_CHECK_OUT)/build.log 2>&1
	@echo "Running $(LINK_CHECK_TESTS)"
	echo $(LINK_CHECK_TESTS) | tr ' ' '\n' | xargs -P $(LINK_CHECK_JOBS) -I{} sh -c \
		'$(LINK_CHECK_OUT)/obj/Vtern_dss_tb +test={} +period_ns=1.07167 > $(LINK_CHECK_OUT)/{}.log 2>&1; true'
	@misses=0; \
	for test in $(LINK_CHECK_TESTS); do \
		log=$(LINK_CHECK_OUT)/$$test.log; \
		frames=$$(sed -n 's/.*link check: \([0-9]*\) frames of two cells.*/\1/p' $$log); \
		links=$$(sed -n 's/.*link check: \([0-9]*\) links followed.*/\1/p' $$log); \
		first=$$(grep -a -m 1 '^ERROR\|%Error' $$log); \
		linkerror=$$(grep -a -m 1 '^ERROR.*link check\|%Error' $$log); \
		listed=$$(grep -c "^tern_dss:bench:run/test=$$test " signoff/pending); \
		if grep -aq '^BENCH PASS' $$log && [ -z "$$first" ] && [ -n "$$links" ] \
			&& { [ "$$frames" = 0 ] || [ "$$links" -gt 0 ]; } && [ "$$listed" = 0 ]; then \
			printf "test=%-13s %5s long frames, %5s links followed, pass\n" $$test $$frames $$links; \
		elif [ "$$listed" != 0 ] && ! grep -aq '^BENCH PASS' $$log && [ -z "$$linkerror" ] && [ -n "$$links" ] \
			&& { [ "$$frames" = 0 ] || [ "$$links" -gt 0 ]; }; then \
			printf "test=%-13s %5s long frames, %5s links followed, no link error, fails as signoff/pending lists: %s\n" \
				$$test $$frames $$links "$$(echo $$first | cut -c 1-80)"; \
		else \
			printf "test=%-13s %5s long frames, %5s links followed, FAIL %s\n" $$test "$${frames:--}" "$${links:--}" \
				"$$(echo $$first | cut -c 1-100)"; \
			misses=$$((misses + 1)); \
		fi; \
	done; \
	echo "link check: $$misses failing runs"; \
	[ $$misses -eq 0 ]

# Compare EXPRESS_LATENCYn with a count from the buffer write port's take of each measured frame's
# word 0, made by express_take_check.sv in the bench copy that link-check builds. A run fails on a
# mismatch or when it measures no frame, and the runs together must measure frames whose word 0
# was written to its bank after its take, so that the two start points differ. test=express_busy
# meets such takes at every seed, and the workload seeds add the random traffic.
TAKE_CHECK_RUNS ?= express_busy:1 express_busy:2 express_busy:3 express_busy:4 workload:1 workload:2 \
	workload:3 workload:4

take-check: link-check
	@misses=0; late=0; \
	for run in $(TAKE_CHECK_RUNS); do \
		test=$${run%%:*}; \
		seed=$${run#*:}; \
		log=$(LINK_CHECK_OUT)/take_$${test}_$$seed.log; \
		echo "Running test=$$test at seed $$seed with the take check"; \
		$(LINK_CHECK_OUT)/obj/Vtern_dss_tb +test=$$test +seed=$$seed +period_ns=1.07167 > $$log 2>&1; \
		summary=$$(grep -a 'take check: [0-9]* frames measured' $$log | sed 's/.*take check: //'); \
		frames=$$(echo "$$summary" | sed -n 's/^\([0-9]*\) frames measured.*/\1/p'); \
		waited=$$(echo "$$summary" | sed -n 's/.*, \([0-9]*\) with word 0 written after its take.*/\1/p'); \
		error=$$(grep -a -m 1 '^ERROR.*take check\|%Error' $$log); \
		if [ -n "$$frames" ] && [ "$$frames" -gt 0 ] && [ -z "$$error" ]; then \
			echo "test=$$test seed $$seed: $$summary"; \
			late=$$((late + waited)); \
		else \
			echo "test=$$test seed $$seed: FAIL $${error:-no frame measured}"; \
			misses=$$((misses + 1)); \
		fi; \
	done; \
	echo "take check: $$misses failing runs, $$late frames with word 0 written after its take"; \
	[ $$misses -eq 0 ] && [ $$late -gt 0 ]
