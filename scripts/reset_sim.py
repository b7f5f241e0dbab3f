#!/usr/bin/env python3
# Four-state reset simulation of the synthesised netlist

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
BENCH = os.path.join(ROOT, "tb/reset/reset_sim_tb.sv")
MODELS = [
    os.path.join(ROOT, "tb/models/ICGx1_ASAP7_75t_L.v"),
    os.path.join(ROOT, "tb/models/fakeram_256x128.v"),
    os.path.join(ROOT, "tb/models/fakeram7_256x32.v"),
    os.path.join(ROOT, "tb/models/fakeregfile_32x46.v"),
]


def step(message):
    print(f"reset_sim: {message}", flush=True)


def run(command, log_path):
    step(f"running {command[0]}, log {log_path}")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("--netlist", default="build/tern_dss/results/asap7/tern_dss/base/1_2_yosys.v")
    parser.add_argument("--out", default="build/reset_sim")
    arguments = parser.parse_args()
    out = os.path.abspath(os.path.join(ROOT, arguments.out))
    netlist = os.path.abspath(os.path.join(ROOT, arguments.netlist))
    os.makedirs(out, exist_ok=True)
    if not os.path.exists(netlist):
        step(f"FAIL, no netlist {arguments.netlist}")
        return 1
    step(f"netlist {netlist}")

    # Build cell models from the kit's Liberty. Yosys leaves out the clock gate, which has its own model.
    # Icarus 13 does not read the RTL (packed array parameters in crc24_word), so the netlist stands in.
    liberty = sorted(
        os.path.join(LIBERTY_DIR, name) for name in os.listdir(LIBERTY_DIR)
        if name.startswith("asap7sc7p5t_") and "_TT_" in name and "FAKE" not in name and "250407" not in name
    )
    cells = os.path.join(out, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty) + f" write_verilog -noattr {cells}"
    if run(["yosys", "-q", "-p", script], os.path.join(out, "cells.log")) != 0:
        step("FAIL, yosys could not read the Liberty files")
        return 1

    # Compile the bench on the netlist
    program = os.path.join(out, "reset_sim.vvp")
    command = ["iverilog", "-g2012", "-s", "reset_sim_tb", "-o", program, BENCH, netlist, cells, *MODELS]
    if run(command, os.path.join(out, "compile.log")) != 0:
        step("FAIL, Icarus could not compile the bench")
        return 1

    # Simulate from an unknown start
    simulation_log = os.path.join(out, "simulation.log")
    code = run(["vvp", "-n", program], simulation_log)
    lines = open(simulation_log).read().splitlines()
    for line in lines:
        if line.startswith(("INFO", "ERROR", "RESET SIM")):
            print(line)
    verdicts = [line.strip() for line in lines if line.startswith("RESET SIM")]
    if code is None:
        step("FAIL, the simulation timed out")
        return 1
    if code != 0 or verdicts != ["RESET SIM PASS"]:
        step(f"FAIL, {verdicts[-1] if verdicts else 'no verdict'}")
        return 1
    step("PASS, no control output unknown after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
