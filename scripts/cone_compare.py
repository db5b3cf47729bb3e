#!/usr/bin/env python3
# ============================================================================
# cone_compare.py
# Input cones of registers in two mapped netlists, side by side
# ============================================================================
"""Compare the combinational input cones of named registers in two netlists.

Usage: cone_compare.py [--brief] BEFORE AFTER REGISTER [REGISTER ...]

A netlist is a flat mapped Verilog netlist as Yosys writes it with
-noattr -noexpr, or a BLIF file that Yosys hands to ABC or ABC writes back
(abc -nocleanup). The internal names of a BLIF file are translated by the
name table that Yosys writes into input.blif; a file without that table
reads it from input.blif in its own folder.

A register is named by its flop instance's name without the $_DFF_ suffix
(codeword[68], say). A BLIF file holds no flops, so there the cone starts
at the net that drives the register's D pin in the other netlist, or at
the net of that name when neither netlist has the flop. The cone runs back
through combinational cells and stops at flops, clock gates, macros and
ports. For each register and netlist the script prints the number of
cells, the logic depth in cells, the leaves and a count of cells by
function (the kit's cell name without drive strength and flavour). It then
gives whether the two cones are the same structure up to instance and net
names and the order of inputs that may swap, and how many XOR nodes of the
second cone sum exactly the same parity terms as one of the first. A
parity term is the logic under an XOR tree, known by its leaves, and
inverters inside the tree are ignored.
--brief prints only the comparison lines and a total.

Exit status 0 when every cone could be traced in both netlists, 1 when a
register is missing or a netlist could not be read.
"""

import os
import re
import sys
from collections import Counter

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
NAME_TABLE = re.compile(r"^#\s+(ys__n\d+)\s+(.*)$")
XOR_FUNCTIONS = {"XOR2", "XNOR2"}
FLOP_OUTPUT = "$QN"
SHAPES = {}

# Truth tables of the one-input and two-input BLIF covers that Yosys writes
GENERIC = {(1, 0b01): "INV", (1, 0b10): "BUF",
           (2, 0b0110): "XOR2", (2, 0b1001): "XNOR2"}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

def read_verilog(path):
    """Returns {instance: (cell, {pin: net})} and {net: (instance, pin)}.

    Reads the netlists of Yosys (one connection a line) and of OpenROAD
    (the first connection on the instance's own line)."""
    cells = {}
    drivers = {}
    statement = None
    with open(path) as handle:
        for line in handle:
            if statement is None:
                match = INSTANCE.match(line)
                if not match or match.group(1) in ("module", "wire", "input", "output", "assign"):
                    continue
                statement = [match.group(1), clean(match.group(2)), line[match.end():]]
            else:
                statement[2] += line
            if not statement[2].rstrip().endswith(";"):
                continue
            cell, name, text = statement
            pins = {pin: clean(net) for pin, net in CONNECTION.findall(text)}
            cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
            statement = None
    if not cells:
        raise ValueError(f"{path}: no cell instances read")
    return cells, drivers


# ----------------------------------------------------------------------------
# BLIF netlist
# ----------------------------------------------------------------------------

def blif_lines(path):
    """Logical lines, with continuations joined and name table kept apart."""
    table = {}
    lines = []
    pending = ""
    with open(path) as handle:
        for line in handle:
            match = NAME_TABLE.match(line)
            if match:
                table[match.group(1)] = clean(match.group(2))
                continue
            line = line.split("#")[0].rstrip()
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            line = pending + line
            pending = ""
            if line.strip():
                lines.append(line.split())
    return table, lines


def cover_table(inputs, rows):
    """Truth table of a BLIF cover, input 0 as the least significant bit."""
    table = 0
    for index in range(1 << inputs):
        for row in rows:
            pattern = row[0] if inputs else ""
            if all(bit == "-" or int(bit) == (index >> position) & 1
                   for position, bit in enumerate(pattern)):
                table |= 1 << index
                break
    return table


def read_blif(path):
    """Same maps as read_verilog, with BLIF names translated to Yosys names."""
    table, lines = blif_lines(path)
    source = lines
    if not table:
        sibling = os.path.join(os.path.dirname(path) or ".", "input.blif")
        if os.path.exists(sibling) and os.path.abspath(sibling) != os.path.abspath(path):
            table, source = blif_lines(sibling)
    cells = {}
    drivers = {}
    index = 0
    while index < len(lines):
        words = lines[index]
        index += 1
        if words[0] == ".gate":
            pins = dict(word.split("=", 1) for word in words[2:])
            cell = words[1]
        elif words[0] == ".names":
            nets = words[1:]
            rows = []
            while index < len(lines) and not lines[index][0].startswith("."):
                rows.append(lines[index])
                index += 1
            inputs = len(nets) - 1
            truth = cover_table(inputs, rows)
            cell = GENERIC.get((inputs, truth), f"N{inputs}_{truth:x}")
            pins = {f"I{position}": net for position, net in enumerate(nets[:-1])}
            pins["Y"] = nets[-1]
        else:
            continue
        name = f"g{len(cells)}"
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)

    # A flop output that Yosys left unnamed takes the name of the register
    # that its inverter drives in Yosys's netlist, as the Verilog netlist
    # names the flop. Other numbered names lose their numbers, which differ
    # from run to run.
    inverted = {}
    for position, words in enumerate(source[:-1]):
        if words[0] == ".names" and len(words) == 3 and source[position + 1] == ["0", "1"]:
            output = table.get(words[2], "$")
            if "$" not in output:
                inverted.setdefault(words[1], output)

    def rename(net):
        if net in inverted and "dfflibmap" in table.get(net, ""):
            return inverted[net] + FLOP_OUTPUT
        return re.sub(r"\$\d+", "", table.get(net, net))

    # Only nets without a driver here are renamed, since numbered internal
    # names would merge once their numbers are gone.
    def name_of(net):
        return table.get(net, net) if net in drivers else rename(net)

    renamed = {name: (cell, {pin: name_of(net) for pin, net in pins.items()})
               for name, (cell, pins) in cells.items()}
    drivers = {name_of(net): driver for net, driver in drivers.items()}
    return renamed, drivers


def read_netlist(path):
    if path.endswith(".blif"):
        return read_blif(path)
    return read_verilog(path)


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def function_of(cell):
    """INVx1_ASAP7_75t_R -> INV, XNOR2xp5_ASAP7_75t_L -> XNOR2"""
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    return re.sub(r"(x\d+p?\d*|xp\d+)$", "", base)


def symmetric_key(function, pins):
    """Cell shape with the inputs that may swap put in a fixed order."""
    generic = re.match(r"^N(\d)_([0-9a-f]+)$", function)
    if generic:
        count = int(generic.group(1))
        table = int(generic.group(2), 16)
        inputs = [pins[f"I{position}"] for position in range(count)]
        if count != 2:
            return (function, tuple(inputs))
        swapped = sum(((table >> index) & 1) << (((index & 1) << 1) | (index >> 1))
                      for index in range(4))
        return min((function, tuple(inputs)), (f"N2_{swapped:x}", tuple(reversed(inputs))))
    if re.match(r"^(N?AND|N?OR|XN?OR)\d$", function):
        return (function, tuple(sorted(pins.values())))
    # AO, OA, AOI and OAI cells: pins of one letter form a term, and terms
    # of one size may swap
    groups = {}
    for pin, value in pins.items():
        groups.setdefault(pin.rstrip("0123456789"), []).append(value)
    terms = sorted((len(values), tuple(sorted(values))) for values in groups.values())
    return (function, tuple(terms))


def find_flop(cells, register):
    for name, (cell, _) in cells.items():
        if SEQUENTIAL.match(cell) and name.split("$")[0] == register:
            return name
    return None


def is_leaf(cells, driver):
    return driver is None or SEQUENTIAL.match(cells[driver[0]][0])


def leaf_name(net, driver):
    if driver is None:
        return net[:-len(FLOP_OUTPUT)] if net.endswith(FLOP_OUTPUT) else net
    return driver[0].split("$")[0]


def trace(cells, drivers, start):
    """Cone behind a net: cells, depth, leaves and a structural key."""
    members = {}
    leaves = set()
    depth_of = {}

    def visit(net):
        if net in depth_of:
            return depth_of[net]
        driver = drivers.get(net)
        if is_leaf(cells, driver):
            leaves.add(leaf_name(net, driver))
            depth_of[net] = 0
            return 0
        name = driver[0]
        cell, cell_pins = cells[name]
        members[name] = cell
        depth_of[net] = 0
        inputs = [n for p, n in sorted(cell_pins.items()) if p not in OUTPUT_PINS]
        depth = 1 + max((visit(n) for n in inputs), default=0)
        depth_of[net] = depth
        return depth

    sys.setrecursionlimit(100000)
    depth = visit(start)

    # Keys are numbered shapes, shared by both netlists, because a shape
    # written out in full doubles at every mux that takes a net both ways.
    def key(net, seen):
        driver = drivers.get(net)
        if is_leaf(cells, driver):
            return SHAPES.setdefault(("leaf", leaf_name(net, driver)), len(SHAPES))
        if net in seen:
            return seen[net]
        cell, cell_pins = cells[driver[0]]
        pins = {p: key(n, seen) for p, n in cell_pins.items() if p not in OUTPUT_PINS}
        # Buffers pass their input on, so the key looks through them.
        if function_of(cell).startswith("BUF"):
            seen[net] = pins[min(pins)]
        else:
            seen[net] = SHAPES.setdefault(symmetric_key(function_of(cell), pins), len(SHAPES))
        return seen[net]

    return members, depth, leaves, key(start, {})


def xor_nodes(cells, drivers, start):
    """Set of XOR nodes, each known by the leaf sets of its parity terms."""
    nodes = set()
    leaf_sets = {}

    def through(net):
        """Net with buffers and inverters stepped over, and its function."""
        while True:
            driver = drivers.get(net)
            if is_leaf(cells, driver):
                return net, None
            cell, pins = cells[driver[0]]
            kind = function_of(cell)
            if kind not in ("INV", "BUF") and not kind.startswith("BUF"):
                return net, kind
            net = [n for p, n in pins.items() if p not in OUTPUT_PINS][0]

    def leaves_of(net):
        if net in leaf_sets:
            return leaf_sets[net]
        driver = drivers.get(net)
        if is_leaf(cells, driver):
            result = frozenset([leaf_name(net, driver)])
        else:
            _, pins = cells[driver[0]]
            result = frozenset().union(*(leaves_of(n) for p, n in pins.items()
                                         if p not in OUTPUT_PINS))
        leaf_sets[net] = result
        return result

    term_sets = {}

    def terms(net):
        net, kind = through(net)
        if kind not in XOR_FUNCTIONS:
            return frozenset([leaves_of(net)])
        if net in term_sets:
            return term_sets[net]
        _, pins = cells[drivers[net][0]]
        result = frozenset().union(*(terms(n) for p, n in pins.items() if p not in OUTPUT_PINS))
        nodes.add(result)
        term_sets[net] = result
        return result

    terms(start)
    return nodes


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(argv):
    brief = "--brief" in argv
    argv = [arg for arg in argv if arg != "--brief"]
    if len(argv) < 4:
        print(__doc__)
        return 1
    before_path, after_path, registers = argv[1], argv[2], argv[3:]
    netlists = []
    for path in (before_path, after_path):
        try:
            netlists.append((path, *read_netlist(path)))
        except (OSError, ValueError) as error:
            print(f"cone_compare: {error}")
            return 1
    status = 0
    same_count = 0
    shared_total = 0
    node_total = 0
    for register in registers:
        keys = []
        nodes = []
        start_net = None
        for path, cells, drivers in netlists:
            flop = find_flop(cells, register)
            start = cells[flop][1].get("D") if flop else start_net or register
            if start is None or (flop is None and start not in drivers):
                print(f"{register}: no flop in {path}")
                status = 1
                continue
            start_net = start
            members, depth, leaves, key = trace(cells, drivers, start)
            kinds = Counter(function_of(cell) for cell in members.values())
            if not brief:
                print(f"{register} in {path}: {len(members)} cells, depth {depth}, "
                      f"{len(leaves)} leaves")
                print("  " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
            keys.append(key)
            nodes.append(xor_nodes(cells, drivers, start))
        if len(keys) == 2:
            same = keys[0] == keys[1]
            shared = len(nodes[0] & nodes[1])
            same_count += same
            shared_total += shared
            node_total += len(nodes[1])
            print(f"{register}: {'same' if same else 'different'} structure, "
                  f"{shared} of {len(nodes[1])} XOR nodes shared")
    if len(registers) > 1:
        print(f"total: {same_count} of {len(registers)} same structure, "
              f"{shared_total} of {node_total} XOR nodes shared")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
