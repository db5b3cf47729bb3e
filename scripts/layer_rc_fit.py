#!/usr/bin/env python3
# ============================================================================
# layer_rc_fit.py
# Wire capacitance per layer fitted to extracted parasitics
# ============================================================================
"""Fit each routing layer's capacitance per micron to a routed layout.

Usage: layer_rc_fit.py DEF SPEF [--layers M2,M3,...] [--min-length UM]
                       [--nets REGEX] [--exclude REGEX]

The DEF gives each signal net's routed length on every layer and its via
count; the SPEF gives each net's total extracted capacitance, coupling
counted to ground. A least-squares fit over every net of at least
--min-length microns then gives one capacitance per layer (fF/um) and one
per via (fF). The script prints the fit, the kit's estimate beside it and
the spread of the per-net error, and exits 1 if the files cannot be read,
a layer has no wire in them, or a fitted value is not positive.
"""

import argparse
import re
import sys

import numpy

ROUTED = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER)\b")


def read_def(path, layers):
    """Returns ({net: {layer: um}}, {net: vias}) for the nets of the NETS section."""
    lengths = {}
    vias = {}
    units = None
    in_nets = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if re.match(r"\s*NETS\s+\d+", line):
                in_nets = True
                continue
            if not in_nets:
                continue
            if re.match(r"\s*END NETS", line):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                net_lengths(" ".join(statement), units, layers, lengths, vias)
                statement = []
    if units is None or not lengths:
        raise ValueError(f"{path}: no units or no routed nets")
    return lengths, vias


def net_lengths(text, units, layers, lengths, vias):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        return
    name = tokens[1].replace("\\", "")
    if not ROUTED.search(text):
        return
    per_layer = {}
    count = 0
    layer = None
    point = None
    starts = [i for i, token in enumerate(tokens) if token in ("ROUTED", "FIXED", "COVER")]
    index = starts[0] if starts else len(tokens)
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[index + 1]
            point = None
            index += 2
            continue
        if token == "RECT":
            index += 7
            continue
        if token == "VIRTUAL":
            index += 5
            continue
        if token == "(":
            x, y = tokens[index + 1], tokens[index + 2]
            previous = point
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            point = (x, y)
            if previous is not None and layer in layers:
                step = (abs(x - previous[0]) + abs(y - previous[1])) / units
                per_layer[layer] = per_layer.get(layer, 0.0) + step
            index += 4 if tokens[index + 3] == ")" else 5
            continue
        if layer is not None and point is not None and token not in (";", "+", "RECT", "SHAPE", "STRIPE") \
                and not token.lstrip("-").isdigit() and token not in layers and token[0].isalpha():
            count += 1
        index += 1
    if per_layer:
        lengths[name] = per_layer
        vias[name] = count


def read_spef(path):
    """Returns {net: total capacitance in fF}."""
    names = {}
    totals = {}
    scale = 1.0
    with open(path) as handle:
        in_map = False
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"FF": 1.0, "PF": 1000.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].replace("\\", "")
                elif not parts[0][1:].isdigit():
                    in_map = False
            if line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                totals[names.get(name, name.replace("\\", ""))] = float(total) * scale
    if not totals:
        raise ValueError(f"{path}: no *D_NET records")
    return totals


def kit_capacitance(layers):
    """The kit's layer estimate from its setRC.tcl, in fF/um, where it can be read."""
    import os
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/setRC.tcl")
    values = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"set_layer_rc -layer (\S+) .*-capacitance (\S+)", line)
                if match and match.group(1) in layers:
                    values[match.group(1)] = float(match.group(2))
    except OSError:
        pass
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--nets", default=None,
                        help="fit only the nets whose names match this regular expression")
    parser.add_argument("--exclude", default=None,
                        help="leave out the nets whose names match this regular expression")
    args = parser.parse_args()
    layers = args.layers.split(",")
    try:
        lengths, vias = read_def(args.def_file, set(layers))
        totals = read_spef(args.spef_file)
    except (OSError, ValueError, KeyError) as error:
        print(f"layer_rc_fit: {error}")
        return 1

    nets = [name for name in lengths
            if name in totals and sum(lengths[name].values()) >= args.min_length
            and (args.nets is None or re.search(args.nets, name))
            and (args.exclude is None or not re.search(args.exclude, name))]
    if len(nets) < 10 * len(layers):
        print(f"layer_rc_fit: only {len(nets)} nets of at least {args.min_length} um matched")
        return 1
    matrix = numpy.array([[lengths[name].get(layer, 0.0) for layer in layers] + [vias[name]]
                          for name in nets])
    target = numpy.array([totals[name] for name in nets])
    fit, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    error = matrix @ fit - target

    kit = kit_capacitance(layers)
    status = 0
    print(f"{len(nets)} nets of at least {args.min_length} um, "
          f"per-net error {numpy.mean(numpy.abs(error) / target) * 100:.1f}% mean")
    print(f"{'layer':8} {'um':>12} {'fitted':>10} {'kit':>10} {'ratio':>7}")
    for index, layer in enumerate(layers):
        used = matrix[:, index].sum()
        ratio = fit[index] / kit[layer] if layer in kit else float("nan")
        print(f"{layer:8} {used:12.0f} {fit[index]:10.4f} {kit.get(layer, float('nan')):10.4f} {ratio:7.2f}")
        if used == 0 or fit[index] <= 0:
            print(f"layer_rc_fit: {layer} has no wire or no positive fit")
            status = 1
    print(f"{'via':8} {matrix[:, -1].sum():12.0f} {fit[-1]:10.4f}")
    return status


if __name__ == "__main__":
    sys.exit(main())
