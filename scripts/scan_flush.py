#!/usr/bin/env python3
# Scan flush of the placed or routed netlist

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
BENCH = os.path.join(ROOT, "tb/scan/scan_flush_tb.sv")
MODELS = [
    os.path.join(ROOT, "tb/models/ICGx1_ASAP7_75t_L.v"),
    os.path.join(ROOT, "tb/models/fakeram_256x128.v"),
    os.path.join(ROOT, "tb/models/fakeram7_256x32.v"),
    os.path.join(ROOT, "tb/models/fakeregfile_32x46.v"),
]

# Chain clocks in the order of the specification's Test section
CHAIN_CLOCKS = ["core_clk"] * 4 + ["hclk"] + [f"lane_clk[{lane}]" for lane in range(4)]

# Cells that only pass a signal, and whether they invert it
PASS_CELLS = (("BUF", False), ("HB", False), ("INV", True), ("AND2", False))


def step(message):
    print(f"scan_flush: {message}", flush=True)


def run(command, log_path, cwd=ROOT, env=None):
    step(f"running {command[0]}, log {log_path}")
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=cwd, env=env, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


# Read the port directions of every cell model
def read_directions(paths):
    directions = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for port in re.finditer(r"\b(input|output)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)", match.group(2)):
                pins[port.group(2)] = port.group(1)
            directions[match.group(1)] = pins
    return directions


# Parse the structural netlist into instances and aliases
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    aliases = []
    ports = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            name = plain(match.group(5))
            if match.group(2):
                high = int(match.group(3))
                low = int(match.group(4))
                for index in range(min(low, high), max(low, high) + 1):
                    ports[f"{name}[{index}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((plain(left), plain(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"scan_flush: cannot read netlist statement: {statement[:120]}")
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            if connection.group(2).strip():
                pins[connection.group(1)] = plain(connection.group(2))
        instances[plain(match.group(2))] = (match.group(1), pins)
    return instances, aliases, ports


# Join nets that an assign connects, so that each has one name
def alias_map(aliases):
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for left, right in aliases:
        parent[find(left)] = find(right)
    return find


def pass_cell(cell):
    for prefix, inverts in PASS_CELLS:
        if cell.startswith(prefix):
            return inverts
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--database", default="build/tern_dss/results/asap7/tern_dss/base/6_final.odb")
    parser.add_argument("--netlist", help="a netlist to use instead of one written from the database")
    parser.add_argument("--out", default="build/scan_flush")
    arguments = parser.parse_args()
    out = os.path.abspath(os.path.join(ROOT, arguments.out))
    os.makedirs(out, exist_ok=True)
    failures = []

    # Write the netlist from the database
    if arguments.netlist:
        netlist = os.path.abspath(os.path.join(ROOT, arguments.netlist))
    else:
        netlist = os.path.join(out, "tern_dss_scan.v")
        environment = dict(os.environ)
        environment["SCAN_FLUSH_DATABASE"] = os.path.abspath(os.path.join(ROOT, arguments.database))
        environment["SCAN_FLUSH_NETLIST"] = netlist
        if not os.path.exists(environment["SCAN_FLUSH_DATABASE"]):
            raise SystemExit(f"scan_flush: FAIL, no database {arguments.database}")
        command = ["openroad", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts/scan_flush_netlist.tcl")]
        if run(command, os.path.join(out, "netlist.log"), env=environment) != 0:
            raise SystemExit("scan_flush: FAIL, openroad could not write the netlist")
    step(f"netlist {netlist}")

    # Build cell models from the kit's Liberty. Yosys leaves out the clock gate, which has its own model.
    liberty = sorted(
        os.path.join(LIBERTY_DIR, name) for name in os.listdir(LIBERTY_DIR)
        if name.startswith("asap7sc7p5t_") and "_TT_" in name and "FAKE" not in name and "250407" not in name
    )
    cells = os.path.join(out, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty) + f" write_verilog -noattr {cells}"
    if run(["yosys", "-q", "-p", script], os.path.join(out, "cells.log")) != 0:
        raise SystemExit("scan_flush: FAIL, yosys could not read the Liberty files")

    # Read the netlist and the pin directions
    directions = read_directions([cells] + MODELS)
    instances, aliases, ports = read_netlist(netlist)
    find = alias_map(aliases)
    step(f"{len(instances)} instances, {len(ports)} port bits")

    # Give physical cells (taps, fillers) empty modules, and stop on any other cell without a model
    physical = sorted({cell for cell, pins in instances.values() if cell not in directions and not pins})
    missing = sorted({cell for cell, pins in instances.values() if cell not in directions and pins})
    if missing:
        raise SystemExit(f"scan_flush: FAIL, no model for {', '.join(missing)}")
    stubs = os.path.join(out, "physical.v")
    with open(stubs, "w") as stub_file:
        for cell in physical:
            stub_file.write(f"module {cell};\nendmodule\n")
            directions[cell] = {}
    step(f"empty modules for {', '.join(physical) or 'no physical cells'}")

    # Index each net's driver and loads
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            net = find(net)
            if directions[cell].get(pin) == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    port_of = {}
    for port, direction in ports.items():
        port_of[find(port)] = port

    # Trace a pin's net back to a port through pass cells and clock gates
    def source_port(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in port_of and ports[port_of[net]] == "input":
                return port_of[net]
            if net not in drivers:
                return None
            name, pin = drivers[net]
            cell, pins = instances[name]
            if cell.startswith("ICG"):
                net = find(pins["CLK"])
            elif pass_cell(cell) is not None:
                inputs = [find(value) for key, value in pins.items() if directions[cell].get(key) == "input"]
                net = inputs[0]
            else:
                return None
        return None

    # Find where a net leads through pass cells: scan inputs and scan output ports
    def scan_successors(net):
        found = []
        queue = [(net, False)]
        visited = set()
        while queue:
            current, inverted = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in port_of and port_of[current].startswith("scan_out["):
                found.append(("port", port_of[current], inverted))
            for name, pin in loads.get(current, []):
                cell, pins = instances[name]
                if cell.startswith("SDF") and pin == "SI":
                    found.append(("flop", name, inverted))
                    continue
                inverts = pass_cell(cell)
                if inverts is not None:
                    for key, value in pins.items():
                        if directions[cell].get(key) == "output":
                            queue.append((find(value), inverted ^ inverts))
        return found

    scan_flops = {name for name, (cell, pins) in instances.items() if cell.startswith("SDF")}
    step(f"{len(scan_flops)} scan flops")

    # Check every scan enable
    wrong_enable = [name for name in scan_flops if source_port(find(instances[name][1].get("SE", ""))) != "scan_en"]
    if wrong_enable:
        failures.append(f"{len(wrong_enable)} scan flops without scan_en on SE, first {wrong_enable[0]}")

    # Follow each chain from scan_in to scan_out
    chain_count = len([port for port in ports if port.startswith("scan_in[")])
    if chain_count != len(CHAIN_CLOCKS):
        failures.append(f"{chain_count} scan inputs, the specification has {len(CHAIN_CLOCKS)} chains")
    chains = []
    on_chain = {}
    for index in range(chain_count):
        flops = []
        inverted = False
        net = find(f"scan_in[{index}]")
        end = None
        while end is None:
            successors = scan_successors(net)
            if len(successors) != 1:
                end = f"{len(successors)} successors after {flops[-1] if flops else 'scan_in'}"
                break
            kind, name, inverts = successors[0]
            inverted ^= inverts
            if kind == "port":
                end = name
                break
            if name in on_chain:
                end = f"{name} already on chain {on_chain[name]}"
                break
            on_chain[name] = index
            flops.append(name)
            cell, pins = instances[name]
            inverted ^= "QN" in pins
            net = find(pins.get("QN", pins.get("Q", "")))
        clocks = defaultdict(int)
        for name in flops:
            clocks[source_port(find(instances[name][1].get("CLK", "")))] += 1
        chains.append((flops, inverted, end, dict(clocks)))

        # Judge the structure of the chain
        wanted = CHAIN_CLOCKS[index] if index < len(CHAIN_CLOCKS) else None
        summary = ", ".join(f"{count} on {clock}" for clock, count in sorted(clocks.items(), key=lambda item: str(item[0])))
        step(f"chain {index}: {len(flops)} flops ({summary}), {'inverting' if inverted else 'not inverting'}, ends at {end}")
        if end != f"scan_out[{index}]":
            failures.append(f"chain {index} ends at {end}, not at scan_out[{index}]")
        if list(clocks) != [wanted]:
            failures.append(f"chain {index} has flops on {summary}, the specification puts it on {wanted}")
        if not flops:
            failures.append(f"chain {index} has no flops")

    # Every scan flop must sit on exactly one chain
    off_chain = sorted(scan_flops - set(on_chain))
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")

    # Keep the traced chains for reference
    with open(os.path.join(out, "chains.txt"), "w") as listing:
        for index, (flops, inverted, end, clocks) in enumerate(chains):
            listing.write(f"{index} {len(flops)} {int(inverted)} {end}\n")
            for name in flops:
                listing.write(f"  {name}\n")

    # Build the bench on the netlist
    objects = os.path.join(out, "obj")
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
        "-j", "4", "--top-module", "scan_flush_tb", "-Mdir", objects, "-o", "scan_flush",
        cells, stubs, *MODELS, netlist, BENCH,
    ]
    if run(command, os.path.join(out, "build.log")) != 0:
        raise SystemExit("scan_flush: FAIL, the bench did not build")

    # Shift the patterns, with each chain's traced length and polarity as the expectation
    plusargs = []
    for index, (flops, inverted, end, clocks) in enumerate(chains):
        plusargs += [f"+length{index}={len(flops)}", f"+inverted{index}={int(inverted)}"]
    simulation_log = os.path.join(out, "simulation.log")
    code = run([os.path.join(objects, "scan_flush"), "+verilator+rand+reset+2", *plusargs], simulation_log)
    lines = open(simulation_log).read().splitlines()
    for line in lines:
        if line.startswith(("CHAIN", "ERROR")):
            print(line)
    verdicts = [line.strip() for line in lines if line.startswith("SCAN FLUSH")]
    if not verdicts:
        failures.append(f"the simulation gave no verdict, exit code {code}")
    elif code != 0 or verdicts != ["SCAN FLUSH PASS"]:
        failures.append(f"the simulation failed, {verdicts[-1]}")

    # Verdict
    for failure in failures:
        print(f"scan_flush: FAIL {failure}")
    if failures:
        print(f"scan_flush: FAIL, {len(failures)} problems")
        return 1
    print(f"scan_flush: PASS, {len(chains)} chains, {len(scan_flops)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
