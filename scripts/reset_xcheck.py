#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py
# Four-state check of control outputs after reset
# ============================================================================

# scripts/reset_xcheck.py NETLIST LIST [--partition NETLIST]... --out FOLDER

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import Report, SimulationError, prepare_models, read_ports, run_icarus, top_module

# Async resets are released 0.3 of a period after an edge, sync resets 50 ps
# after one, as the output of the flop that drives them would be.
ASYNC_RELEASE = 0.3
SYNC_RELEASE_NS = 0.05


# ----------------------------------------------------------------------------
# Control list
# ----------------------------------------------------------------------------

class Setup:
    def __init__(self):
        self.clocks = {}
        self.resets = []
        self.inputs = {}
        self.controls = {}
        self.data = set()
        self.window = None


def read_list(path):
    if not os.path.isfile(path):
        raise SimulationError(f"control list {path} does not exist")
    setup = Setup()
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            try:
                kind = fields[0]
                if kind == "clock" and len(fields) == 3:
                    setup.clocks[fields[1]] = float(fields[2])
                elif kind == "reset" and len(fields) == 5 and fields[3] in ("async", "sync"):
                    setup.resets.append((fields[1], fields[2], fields[3], int(fields[4])))
                elif kind == "input" and len(fields) == 3:
                    setup.inputs[fields[1]] = fields[2] if fields[2] == "x" else str(int(fields[2]))
                elif kind == "control" and len(fields) == 3:
                    setup.controls[fields[1]] = fields[2]
                elif kind == "data" and len(fields) == 2:
                    setup.data.add(fields[1])
                elif kind == "window" and len(fields) == 4 and setup.window is None:
                    setup.window = (fields[1], int(fields[2]), int(fields[3]))
                else:
                    raise ValueError
            except ValueError:
                raise SimulationError(f"{path} line {number} unparsed: {line.strip()!r}")
    if not setup.clocks or not setup.resets or not setup.controls or setup.window is None:
        raise SimulationError(f"{path} needs clock, reset, control and window lines")
    for name, clock in list(setup.controls.items()) + [(reset[0], reset[1]) for reset in setup.resets]:
        if clock not in setup.clocks:
            raise SimulationError(f"{path}: {name} names clock {clock}, which has no clock line")
    if setup.window[0] not in setup.clocks:
        raise SimulationError(f"{path}: the window names clock {setup.window[0]}, which has no clock line")
    return setup


def check_ports(setup, ports, module):
    """Every output must be listed as control or data, and every listed name must be a port."""
    directions = {name: direction for direction, name, _ in ports}
    faults = []
    for name in list(setup.controls) + sorted(setup.data):
        if directions.get(name) != "output":
            faults.append(f"{name} is not an output of {module}")
    for name in list(setup.clocks) + [reset[0] for reset in setup.resets] + list(setup.inputs):
        if directions.get(name) != "input":
            faults.append(f"{name} is not an input of {module}")
    for direction, name, _ in ports:
        if direction == "output" and name not in setup.controls and name not in setup.data:
            faults.append(f"output {name} is listed neither as control nor as data")
    if faults:
        raise SimulationError("; ".join(faults))


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def release_time(setup, reset):
    name, clock, kind, cycles = reset
    period = setup.clocks[clock]
    edge = (cycles - 0.5) * period
    return edge + (ASYNC_RELEASE * period if kind == "async" else SYNC_RELEASE_NS)


def literal(value, bits):
    if value == "x":
        return "'x"
    return f"{bits}'d{int(value)}"


def write_bench(path, module, ports, setup):
    resets = {reset[0]: reset for reset in setup.resets}
    lines = ["`timescale 1ns/100fs", "", "module xcheck_bench;", ""]
    connections = []
    for direction, name, bits in ports:
        vector = f"[{bits - 1}:0] " if bits > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in setup.clocks or name in resets:
            lines.append(f"  logic {name} = 1'b0;")
        elif name in setup.inputs:
            lines.append(f"  logic {vector}{name} = {literal(setup.inputs[name], bits)};")
        else:
            lines.append(f"  logic {vector}{name} = '0;")
        connections.append(f".{name}({name})")
    lines.append("  logic checking = 1'b0;")
    for clock in setup.clocks:
        lines.append(f"  int {clock}_edge = 0;")
    lines += ["", f"  {module} dut ("]
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", ""]

    # Clocks and resets
    for clock, period in setup.clocks.items():
        lines.append(f"  always #{period / 2:.4f} {clock} = ~{clock};")
        lines.append(f"  always @(posedge {clock}) {clock}_edge <= {clock}_edge + 1;")
    lines.append("")
    for reset in setup.resets:
        name, clock = reset[0], reset[1]
        lines.append(f"  initial begin #{release_time(setup, reset):.4f}; {name} = 1'b1; "
                     f"$display(\"RELEASE {name} {clock} %0d\", {clock}_edge); end")

    # Window
    clock, before, after = setup.window
    last = max(release_time(setup, reset) for reset in setup.resets)
    start = max(0.0, last - before * setup.clocks[clock])
    length = last - start + after * setup.clocks[clock]
    lines += ["", f"  initial begin #{start:.4f}; checking = 1'b1; #{length:.4f};"]
    for name in setup.controls:
        lines.append(f"    $display(\"END {name} %b\", {name});")
    lines += ["    $display(\"DONE\");", "    $finish;", "  end", ""]

    # Samples before each edge of the control's clock
    for clock in setup.clocks:
        names = [name for name, domain in setup.controls.items() if domain == clock]
        if not names:
            continue
        lines.append(f"  always @(posedge {clock}) if (checking) begin")
        for name in names:
            lines.append(f"    if ($isunknown({name})) $display(\"X {clock} %0d {name} %b\", {clock}_edge + 1, {name});")
        lines.append(f"    $display(\"SAMPLED {clock} %0d\", {clock}_edge + 1);")
        lines.append("  end")
    lines += ["", "endmodule", ""]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

def read_printout(printout, setup):
    releases = {}
    sampled = {clock: [] for clock in setup.clocks}
    unknown = {}
    final = {}
    done = False
    for line in printout.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "RELEASE" and fields[3].isdigit():
            releases[fields[1]] = (fields[2], int(fields[3]))
        elif len(fields) == 3 and fields[0] == "SAMPLED" and fields[1] in sampled and fields[2].isdigit():
            sampled[fields[1]].append(int(fields[2]))
        elif len(fields) == 5 and fields[0] == "X" and fields[2].isdigit() and fields[3] in setup.controls:
            unknown.setdefault(fields[3], []).append((int(fields[2]), fields[4]))
        elif len(fields) == 3 and fields[0] == "END" and fields[1] in setup.controls:
            final[fields[1]] = fields[2]
        elif line == "DONE":
            done = True
        elif "$finish called" in line or not line.strip():
            continue
        else:
            raise SimulationError(f"unparsed simulator line: {line.strip()!r}")
    if not done:
        raise SimulationError("simulation ended before its window closed")
    missing = [reset[0] for reset in setup.resets if reset[0] not in releases]
    if missing:
        raise SimulationError(f"no release seen for {', '.join(missing)}")
    for name, clock in setup.controls.items():
        if not sampled[clock]:
            raise SimulationError(f"{name} was never sampled on {clock}")
    return releases, sampled, unknown, final


def released_edge(setup, releases, clock):
    """The last edge of a clock before the last reset release."""
    last = max(release_time(setup, reset) for reset in setup.resets)
    return math.floor(last / setup.clocks[clock] + 0.5)


def shown(value):
    if len(value) <= 16:
        return value
    unknown = sum(bit in "xXzZ" for bit in value)
    return f"{unknown} of {len(value)} unknown"


def run(arguments):
    netlist = arguments.netlist
    module = top_module(netlist)
    ports = read_ports(netlist, module)
    setup = read_list(arguments.list)
    check_ports(setup, ports, module)
    sources = [netlist]
    for partition in arguments.partition:
        if not os.path.isfile(partition):
            raise SimulationError(f"netlist {partition} does not exist")
        sources.append(partition)

    os.makedirs(arguments.out, exist_ok=True)
    bench = os.path.join(arguments.out, "xcheck_bench.sv")
    write_bench(bench, module, ports, setup)
    models = prepare_models(os.path.join(arguments.out, "models"))
    printout, seconds = run_icarus(arguments.out, bench, "xcheck_bench", sources + models, arguments.timeout)
    releases, sampled, unknown, final = read_printout(printout, setup)
    return module, setup, releases, sampled, unknown, final, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("list", help="clocks, resets, idle inputs and control outputs of the level")
    parser.add_argument("--partition", action="append", default=[], metavar="NETLIST",
                        help="netlist of a partition instantiated in NETLIST")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for compile and run")
    arguments = parser.parse_args()

    try:
        module, setup, releases, sampled, unknown, final, seconds = run(arguments)
    except (SimulationError, OSError, ValueError) as error:
        report = Report(arguments.out)
        report.line(f"FAIL {error}")
        report.line("XCHECK FAIL")
        return 1

    report = Report(arguments.out)
    for name, (clock, edge) in releases.items():
        report.line(f"{name} released after {clock} edge {edge}")
    report.line(f"{'output':<24}  {'clock':<5}  {'sampled':>7}  {'unknown':>7}  {'first':>6}  {'last':>6}  "
                f"{'first value':<16}  value at end")
    for name, clock in setup.controls.items():
        origin = released_edge(setup, releases, clock)
        entries = unknown.get(name, [])
        if entries:
            first, value = entries[0]
            columns = f"{len(entries):>7}  {first - origin:>+6}  {entries[-1][0] - origin:>+6}  {shown(value):<16}"
        else:
            columns = f"{0:>7}  {'-':>6}  {'-':>6}  {'-':<16}"
        report.line(f"{name:<24}  {clock:<5}  {len(sampled[clock]):>7}  {columns}  {shown(final.get(name, '?'))}")
    failing = sorted(unknown)
    report.line(f"{module}: {len(setup.controls)} control outputs, {len(failing)} unknown; cycles count "
                f"from the last edge before the last release ({seconds:.0f} s)")
    report.line("XCHECK FAIL" if failing else "XCHECK PASS")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
