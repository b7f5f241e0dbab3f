# Scan flush and reset simulation

PYTHON ?= python3
SCAN_FLUSH_DATABASE ?= build/tern_dss/results/asap7/tern_dss/base/6_final.odb
RESET_SIM_NETLIST ?= build/tern_dss/results/asap7/tern_dss/base/1_2_yosys.v

.PHONY: scan-flush reset-sim

# Shift a pattern through every scan chain of the database
scan-flush:
	$(PYTHON) scripts/scan_flush.py --database $(SCAN_FLUSH_DATABASE) --out build/scan_flush

# Simulate the resets in four states on the synthesised netlist
reset-sim:
	$(PYTHON) scripts/reset_sim.py --netlist $(RESET_SIM_NETLIST) --out build/reset_sim
