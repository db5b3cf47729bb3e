#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Shift simulation through every scan chain
# ============================================================================

# scripts/scan_shift.py NETLIST CHAINS [--partition NETLIST:CHAINS]... --out FOLDER

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import Report, SimulationError, escaped, prepare_models, read_ports, run_icarus, top_module

CLOCKS = ("clk", "pclk")
HALF_PERIOD_NS = 5
SHIFT_INPUTS = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "presetn": 1}
WALK = 16
FOLLOW_MINIMUM = 16


# ----------------------------------------------------------------------------
# Chain files
# ----------------------------------------------------------------------------

def read_chains(path):
    """Returns {chain: [instance by position]} and {chain: clocks} from a chain file."""
    if not os.path.isfile(path):
        raise SimulationError(f"chain file {path} does not exist")
    positions = {}
    clocks = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if not line.strip() or line.startswith("#") or fields[:2] == ["chain", "position"]:
                continue
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2]:
                raise SimulationError(f"{path} line {number} unparsed: {line.strip()!r}")
            chain, position = int(fields[0]), int(fields[1])
            if position in positions.setdefault(chain, {}):
                raise SimulationError(f"{path} line {number}: chain {chain} position {position} repeated")
            positions[chain][position] = fields[2]
            clocks.setdefault(chain, set()).add(fields[3])
    if not positions:
        raise SimulationError(f"chain file {path} lists no flops")
    chains = {}
    for chain, flops in positions.items():
        missing = sorted(set(range(len(flops))) - set(flops))
        if missing:
            raise SimulationError(f"{path}: chain {chain} has no flop at position {missing[0]}")
        chains[chain] = [flops[position] for position in range(len(flops))]
    return chains, {chain: "+".join(sorted(names)) if len(names) < 3 else f"{len(names)} clocks"
                    for chain, names in clocks.items()}


INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def read_instances(netlist):
    """Returns {instance: master} of a flat netlist."""
    instances = {}
    with open(netlist) as text:
        for line in text:
            match = INSTANCE_LINE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire"):
                instances[escaped(match.group(2))] = match.group(1)
    return instances


def check_flops(chains, instances, netlist):
    for chain, flops in chains.items():
        for position, flop in enumerate(flops):
            master = instances.get(escaped(flop))
            if master is None:
                raise SimulationError(f"chain {chain} position {position}: {flop} is not in {netlist}")
            if not master.startswith("SDF"):
                raise SimulationError(f"chain {chain} position {position}: {flop} is a {master}")


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def chain_patterns(count, shifts):
    """A walking one, a walking zero and random bits, different on each chain."""
    patterns = []
    for chain in range(count):
        bits = [int(index == chain % WALK) for index in range(WALK)]
        bits += [int(index != chain % WALK) for index in range(WALK)]
        generator = random.Random(1000 + chain)
        bits += [generator.getrandbits(1) for _ in range(shifts - len(bits))]
        patterns.append(bits[:shifts])
    return patterns


def write_bench(path, module, ports, patterns, probes, pattern_file):
    shifts = len(patterns[0])
    width = len(patterns)
    lines = ["`timescale 1ns/1ps", "", "module scan_bench;", ""]
    connections = []
    for direction, name, bits in ports:
        vector = f"[{bits - 1}:0] " if bits > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in CLOCKS:
            lines.append(f"  logic {name} = 1'b0;")
        elif name in SHIFT_INPUTS:
            lines.append(f"  logic {vector}{name} = '{SHIFT_INPUTS[name]};")
        else:
            lines.append(f"  logic {vector}{name} = '0;")
        connections.append(f".{name}({name})")
    lines += ["", f"  logic [{width - 1}:0] pattern [0:{shifts - 1}];", ""]
    lines.append(f"  {module} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", ""]

    for direction, name, bits in ports:
        if name in CLOCKS and direction == "input":
            lines.append(f"  always #{HALF_PERIOD_NS} {name} = ~{name};")

    # Sample before the edge, then set scan_in for it
    lines += ["", "  initial begin", f"    $readmemb(\"{pattern_file}\", pattern);",
              f"    for (int shift = 0; shift <= {shifts}; shift++) begin",
              "      #2;",
              "      $display(\"SAMPLE %0d %b\", shift, scan_out);",
              f"      if (shift < {shifts}) begin",
              "        scan_in = pattern[shift];",
              f"        #{2 * HALF_PERIOD_NS - 2};",
              "      end",
              "    end"]
    for chain, references in sorted(probes.items()):
        joined = ", ".join(references)
        lines.append(f"    $display(\"CHAIN {chain} %b\", {{{joined}}});")
    lines += ["    $display(\"DONE\");", "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))
    with open(os.path.join(os.path.dirname(path), pattern_file), "w") as output:
        for shift in range(shifts):
            output.write("".join(str(patterns[chain][shift]) for chain in reversed(range(width))) + "\n")


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

def read_printout(printout, chains):
    samples = {}
    states = {}
    done = False
    for line in printout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "SAMPLE" and fields[1].isdigit() and len(fields[2]) == chains:
            samples[int(fields[1])] = fields[2][::-1]
        elif len(fields) == 3 and fields[0] == "CHAIN" and fields[1].isdigit():
            states[int(fields[1])] = fields[2]
        elif line == "DONE":
            done = True
        elif re.search(r"\$finish called", line) or not line.strip():
            continue
        else:
            raise SimulationError(f"unparsed simulator line: {line.strip()!r}")
    if not done:
        raise SimulationError("simulation ended before its last shift")
    return samples, states


def follows(samples, chain, pattern, shifts):
    """The delay after which scan_out repeats scan_in, in either polarity, or None."""
    for delay in range(0, shifts - FOLLOW_MINIMUM + 2):
        for inversion in (0, 1):
            if all(samples[shift][chain] == str(pattern[shift - delay] ^ inversion)
                   for shift in range(delay, shifts + 1)):
                return delay
    return None


def judge(chains, patterns, samples, states, shifts):
    rows = []
    for chain, flops in sorted(chains.items()):
        length = len(flops)
        pattern = patterns[chain]
        inversion = length & 1
        mismatches = sum(samples[shift][chain] != str(pattern[shift - length] ^ inversion)
                         for shift in range(length, shifts + 1))
        state = states.get(chain, "")
        wrong = sum(position >= len(state) or state[position] != str(1 ^ pattern[shifts - 1 - position] ^ (position & 1))
                    for position in range(length))
        rows.append((chain, length, shifts, shifts + 1 - length, mismatches, wrong,
                     follows(samples, chain, pattern, shifts)))
    return rows


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def run(arguments):
    netlist = arguments.netlist
    module = top_module(netlist)
    ports = read_ports(netlist, module)
    widths = {name: bits for _, name, bits in ports}
    for name in ("scan_en", "scan_in", "scan_out"):
        if name not in widths:
            raise SimulationError(f"{module} has no port {name}")
    count = widths["scan_in"]
    if widths["scan_out"] != count:
        raise SimulationError(f"scan_in has {count} bits and scan_out {widths['scan_out']}")

    chains, clocks = read_chains(arguments.chains)
    check_flops(chains, read_instances(netlist), netlist)
    probes = {chain: [f"dut.{escaped(flop)}.QN" for flop in flops] for chain, flops in chains.items()}
    sources = [netlist]

    # Partition chains by instance, after the level's own chains
    for entry in arguments.partition:
        partition_netlist, _, partition_file = entry.partition(":")
        partition = top_module(partition_netlist)
        partition_chains, partition_clocks = read_chains(partition_file)
        check_flops(partition_chains, read_instances(partition_netlist), partition_netlist)
        partition_widths = {name: bits for _, name, bits in read_ports(partition_netlist, partition)}
        if "scan_in" not in partition_widths:
            raise SimulationError(f"{partition} has no port scan_in")
        per_instance = partition_widths["scan_in"]
        with open(netlist) as text:
            instances = re.findall(rf"^\s*{partition}\s+(\S+)\s*\(", text.read(), re.MULTILINE)
        if not instances:
            raise SimulationError(f"{module} holds no instance of {partition}")
        base = count - per_instance * len(instances)
        for instance in instances:
            index = int(re.search(r"(\d+)$", instance).group(1))
            for chain, flops in partition_chains.items():
                top_chain = base + per_instance * index + chain
                if top_chain in chains:
                    raise SimulationError(f"chain {top_chain} is in the chain file of {module} and of {instance}")
                chains[top_chain] = [f"{instance}.{flop}" for flop in flops]
                clocks[top_chain] = f"{instance}/{partition_clocks[chain]}"
                probes[top_chain] = [f"dut.{instance}.{escaped(flop)}.QN" for flop in flops]
        sources.append(partition_netlist)

    unlisted = sorted(set(range(count)) - set(chains))
    extra = sorted(set(chains) - set(range(count)))
    if unlisted or extra:
        raise SimulationError(f"chains without flops: {unlisted}, chains beyond scan_in: {extra}")

    shifts = max(len(flops) for flops in chains.values()) + arguments.extra
    patterns = chain_patterns(count, shifts)
    os.makedirs(arguments.out, exist_ok=True)
    bench = os.path.join(arguments.out, "scan_bench.sv")
    write_bench(bench, module, ports, patterns, probes, "pattern.mem")
    models = prepare_models(os.path.join(arguments.out, "models"))
    printout, seconds = run_icarus(arguments.out, bench, "scan_bench", sources + models, arguments.timeout)
    samples, states = read_printout(printout, count)
    missing = sorted(set(range(shifts + 1)) - set(samples))
    if missing:
        raise SimulationError(f"no scan_out sample after {missing[0]} shifts")
    return module, judge(chains, patterns, samples, states, shifts), clocks, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--partition", action="append", default=[], metavar="NETLIST:CHAINS",
                        help="netlist and chain file of a partition instantiated in NETLIST")
    parser.add_argument("--out", required=True)
    parser.add_argument("--extra", type=int, default=128, help="shifts beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for compile and run")
    arguments = parser.parse_args()

    try:
        module, rows, clocks, seconds = run(arguments)
    except (SimulationError, OSError, ValueError) as error:
        report = Report(arguments.out)
        report.line(f"FAIL {error}")
        report.line("SCAN FAIL")
        return 1

    report = Report(arguments.out)
    report.line(f"{'chain':>5}  {'length':>6}  {'shifts':>6}  {'compared':>8}  {'mismatches':>10}  "
                f"{'flops wrong':>11}  {'seen length':>11}  clock")
    for chain, length, shifts, compared, mismatches, wrong, delay in rows:
        seen = "none" if delay is None else str(delay)
        report.line(f"{chain:>5}  {length:>6}  {shifts:>6}  {compared:>8}  {mismatches:>10}  {wrong:>11}  {seen:>11}  "
                    f"{clocks[chain]}")
    failed = [row for row in rows if row[4] or row[5]]
    flops = sum(row[1] for row in rows)
    report.line(f"{module}: {len(rows)} chains, {flops} flops, {rows[0][2]} shifts, "
                f"{len(failed)} of {len(rows)} chains failing ({seconds:.0f} s)")
    report.line("SCAN FAIL" if failed else "SCAN PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
