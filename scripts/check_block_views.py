# ============================================================================
# check_block_views.py
# Block LEF and Liberty views against the final database
# ============================================================================

# openroad -python -exit scripts/check_block_views.py DATABASE SETUP VIEWS
#   [--corners SS TT FF] [--clocks clk pclk] [--edit CASE]
# VIEWS holds rpb_top.lef and rpb_top_CORNER.lib. A case edits the text of
# the views before they are read.

import argparse
import bisect
import os
import re
import subprocess
import sys

import odb

SUPPLY_USES = {"POWER", "GROUND"}


# ----------------------------------------------------------------------------
# Settings and database
# ----------------------------------------------------------------------------

def read_settings(path, names):
    script = f"source {{{path}}}\n" + "".join(f"puts \"{name}\\t[join ${name} \\x1e]\"\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise SystemExit(f"FAIL settings: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.split("\n"):
        if not line:
            continue
        name, _, value = line.partition("\t")
        settings[name] = value.split("\x1e") if value else []
    return settings


def read_ports(block):
    """Signal ports by name: direction, pin boxes in um and whether anything reads the net."""
    dbu = block.getDbUnitsPerMicron()
    x0, y0 = block.getDieArea().xMin(), block.getDieArea().yMin()
    ports = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY_USES:
            continue
        net = bterm.getNet()
        boxes = [(box.getTechLayer().getName(), (box.xMin() - x0) / dbu, (box.yMin() - y0) / dbu,
                  (box.xMax() - x0) / dbu, (box.yMax() - y0) / dbu)
                 for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        ports[bterm.getName()] = {
            "direction": bterm.getIoType(),
            "boxes": boxes,
            "loaded": net is not None and any(iterm.isInputSignal() for iterm in net.getITerms()),
        }
    return ports


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def parse_lef(text):
    macros = {}
    macro = pin = None
    section = None
    layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = {"size": None, "class": None, "pins": {}, "obstructions": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif keyword == "CLASS" and section is None:
            macro["class"] = words[1]
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": None, "rects": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obstruction"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
            if section == "obstruction":
                macro["obstructions"].setdefault(layer, [])
        elif keyword == "RECT":
            try:
                rect = (layer,) + tuple(float(word) for word in words[1:5])
            except ValueError:
                raise SystemExit(f"FAIL LEF line {number}: cannot read {line.strip()!r}")
            if section == "pin":
                pin["rects"].append(rect)
            elif section == "obstruction":
                macro["obstructions"][layer].append(rect[1:])
        elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] in macro["pins"]:
            section = None
        elif keyword == "END" and section == "obstruction" and len(words) == 1:
            section = None
        elif keyword == "END" and len(words) > 1 and words[1] in macros:
            macro = None
    return macros


def check_lef(macro, name, ports, die, settings):
    faults = []
    width, height = die
    close = lambda a, b: abs(a - b) < 5e-4

    if macro["class"] != "BLOCK":
        faults.append(f"class {macro['class']}, not BLOCK")
    if macro["size"] is None or not (close(macro["size"][0], width) and close(macro["size"][1], height)):
        faults.append(f"size {macro['size']} differs from the die {width:.3f} x {height:.3f}")

    # Signal pins on the die edge, as built
    for port, built in sorted(ports.items()):
        pin = macro["pins"].get(port)
        if pin is None:
            faults.append(f"{port} has no pin")
            continue
        if pin["direction"] != built["direction"]:
            faults.append(f"{port} is {pin['direction']}, the database has {built['direction']}")
        if not pin["rects"]:
            faults.append(f"{port} has no pin shape")
            continue
        on_edge = [rect for rect in pin["rects"]
                   if close(rect[1], 0) or close(rect[2], 0) or close(rect[3], width) or close(rect[4], height)]
        if not on_edge:
            faults.append(f"{port} has no pin shape on the die edge")
        expected = sorted(built["boxes"])
        if len(expected) != len(pin["rects"]) or not all(
                a[0] == b[0] and all(close(p, q) for p, q in zip(a[1:], b[1:]))
                for a, b in zip(expected, sorted(pin["rects"]))):
            faults.append(f"{port} pin shapes {sorted(pin['rects'])[:2]} differ from the database's {expected[:2]}")
    for pin_name, pin in macro["pins"].items():
        if pin_name not in ports and pin["use"] not in SUPPLY_USES:
            faults.append(f"{pin_name} is a signal pin that the database does not have")
    for use in SUPPLY_USES:
        if not any(pin["use"] == use and pin["rects"] for pin in macro["pins"].values()):
            faults.append(f"no {use.lower()} pin with a shape")

    # Obstructions up to the top routing layer, none on the chip's layers
    top = int(settings["target_top_layer"][0].lstrip("M"))
    for index in range(1, top + 1):
        if not macro["obstructions"].get(f"M{index}"):
            faults.append(f"no obstruction on M{index}")
    for layer, rects in sorted(macro["obstructions"].items()):
        match = re.fullmatch(r"M(\d+)", layer)
        if match and int(match.group(1)) > top and rects:
            faults.append(f"obstruction on {layer}, which is the chip's")

    # Reserved M7 tracks open, every other track under an obstruction
    offset = float(settings["floorplan_m7_offset"][0])
    pitch = float(settings["floorplan_m7_pitch"][0])
    every = int(settings["floorplan_m7_reserved_every"][0])
    first = int(settings["floorplan_m7_reserved_first"][0])
    half = float(settings["floorplan_m7_width"][0]) / 2
    m7 = sorted(macro["obstructions"].get("M7", []))
    m7_starts = [rect[0] for rect in m7]
    m7_shapes = m7 + [rect[1:] for pin in macro["pins"].values() for rect in pin["rects"] if rect[0] == "M7"]
    m7_shapes.sort()
    starts = [shape[0] for shape in m7_shapes]
    widest = max((shape[2] - shape[0] for shape in m7_shapes), default=0)
    reserved = covered = 0
    track = 0
    while offset + track * pitch + half <= width + 1e-6:
        x = offset + track * pitch
        if track % every == first:
            # Open between the metal edges of the neighbouring tracks
            low, high = x - pitch + half, x + pitch - half
            index = bisect.bisect_left(starts, low - widest)
            for shape in m7_shapes[index:bisect.bisect_right(starts, high)]:
                if shape[2] > low + 1e-6 and shape[0] < high - 1e-6:
                    faults.append(f"reserved M7 track at x {x:.3f} is covered by {shape}")
                    break
            reserved += 1
        else:
            index = bisect.bisect_right(m7_starts, x - half + 1e-6)
            if not any(rect[0] <= x - half + 1e-6 and rect[2] >= x + half - 1e-6
                       and rect[1] <= 1e-6 and rect[3] >= height - 1e-6 for rect in m7[max(0, index - 2):index]):
                faults.append(f"M7 track at x {x:.3f} is not obstructed over the die's height")
            else:
                covered += 1
        track += 1
    summary = (f"{name}: {len(ports)} signal pins on the edge, die {width:.3f} x {height:.3f}, "
               f"obstructions M1 to M{top}, {reserved} reserved M7 tracks open, {covered} tracks obstructed")
    return summary, faults


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokenize(text):
    # A simple attribute may end at the end of its line instead of a semicolon.
    text = re.sub(r"^(\s*\w+\s*:\s*[^;\n{}]*?)\s*$", r"\1;", text, flags=re.M)
    position = 0
    tokens = []
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise SystemExit(f"FAIL Liberty: cannot read at {text[position:position + 40]!r}")
            return tokens
        position = match.end()
        if match.group(1):
            continue
        if match.group(2):
            tokens.append(match.group(2)[1:-1])
        else:
            tokens.append(match.group(3) or match.group(4))
        if position >= len(text):
            return tokens


def parse_group(tokens, index):
    """Reads 'name (args) { body }' or an attribute from tokens[index]; returns the item and the next index."""
    name = tokens[index]
    index += 1
    if tokens[index] == ":":
        value = []
        index += 1
        while tokens[index] != ";":
            value.append(tokens[index])
            index += 1
        return {"name": name, "value": " ".join(value)}, index + 1
    if tokens[index] != "(":
        raise SystemExit(f"FAIL Liberty: '(' or ':' expected after {name}")
    args = []
    index += 1
    while tokens[index] != ")":
        if tokens[index] != ",":
            args.append(tokens[index])
        index += 1
    index += 1
    if index < len(tokens) and tokens[index] == ";":
        return {"name": name, "args": args}, index + 1
    if tokens[index] != "{":
        raise SystemExit(f"FAIL Liberty: '{{' expected after {name}({', '.join(args)})")
    index += 1
    children = []
    while tokens[index] != "}":
        child, index = parse_group(tokens, index)
        children.append(child)
    return {"name": name, "args": args, "children": children}, index + 1


def attribute(group, name):
    for child in group.get("children", []):
        if child["name"] == name and "value" in child:
            return child["value"]
    return None


def groups(group, name):
    return [child for child in group.get("children", []) if child["name"] == name and "children" in child]


def unreadable_tables(group, path=""):
    """Names the tables whose values or indices are not all numbers."""
    found = []
    for child in group.get("children", []):
        if child["name"] in ("values", "index_1", "index_2", "index_3") and "args" in child:
            try:
                [float(number) for arg in child["args"] for number in arg.split(",")]
            except ValueError:
                found.append(f"{path}{child['name']}")
        elif "children" in child:
            found += unreadable_tables(child, f"{path}{child['name']}({','.join(child['args'])}) ")
    return found


def liberty_pins(cell):
    pins = {}
    for pin in groups(cell, "pin"):
        pins[pin["args"][0]] = pin
    for bus in groups(cell, "bus"):
        for pin in groups(bus, "pin"):
            pins[pin["args"][0]] = pin
    return pins


def check_liberty(library, name, corner, ports, clocks, constants, asynchronous):
    faults = []
    if library["args"] != [f"rpb_top_{corner}"]:
        faults.append(f"library {library['args']}, not rpb_top_{corner}")
    cells = [cell for cell in groups(library, "cell") if cell["args"] == ["rpb_top"]]
    if len(cells) != 1:
        return f"{name}: no cell", faults + ["no cell rpb_top"]
    pins = liberty_pins(cells[0])
    faults += [f"{table} holds a value that is not a number" for table in unreadable_tables(library)]

    checked = unloaded = 0
    for port, built in sorted(ports.items()):
        pin = pins.get(port)
        if pin is None:
            faults.append(f"{port} has no pin")
            continue
        direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[built["direction"]]
        if attribute(pin, "direction") != direction:
            faults.append(f"{port} is {attribute(pin, 'direction')}, the database has {direction}")
        arcs = {(attribute(timing, "related_pin"), attribute(timing, "timing_type")) for timing in groups(pin, "timing")}

        if port in clocks:
            if attribute(pin, "clock") != "true":
                faults.append(f"{port} is not a clock pin")
            tree = {}
            for timing in groups(pin, "timing"):
                kind = attribute(timing, "timing_type")
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    for edge in ("cell_rise", "cell_fall"):
                        for table in groups(timing, edge):
                            values = [child for child in table["children"] if child["name"] == "values"]
                            try:
                                tree[(kind[:3], edge)] = float(values[0]["args"][0])
                            except (IndexError, ValueError):
                                faults.append(f"{port} {kind} {edge} has no value that can be read")
            for edge in ("cell_rise", "cell_fall"):
                if ("min", edge) not in tree or ("max", edge) not in tree:
                    faults.append(f"{port} has no clock tree arcs for {edge}")
                elif tree[("min", edge)] > tree[("max", edge)]:
                    faults.append(f"{port} {edge} insertion runs from {tree[('min', edge)]:.1f} "
                                  f"down to {tree[('max', edge)]:.1f} ps")
            continue

        if built["direction"] == "OUTPUT":
            if not any(related in clocks and kind == "rising_edge" for related, kind in arcs) and \
               not any(kind in (None, "combinational") for related, kind in arcs):
                faults.append(f"output {port} has no arc from a clock")
            else:
                checked += 1
            continue

        # Inputs: a constant of the mode or a port that nothing reads needs no arc
        if port in constants:
            continue
        if not built["loaded"]:
            unloaded += 1
            continue
        needed = ["setup_rising"] if port in asynchronous else ["setup_rising", "hold_rising"]
        for kind in needed:
            if not any(related in clocks and found == kind for related, found in arcs):
                faults.append(f"input {port} has no {kind.split('_')[0]} arc to {' or '.join(clocks)}")
        checked += 1
    summary = (f"{name}: {len(ports)} ports, clocks {' '.join(clocks)}, {checked} ports with their arcs, "
               f"{len(constants)} constants and {unloaded} inputs without load left out")
    return summary, faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("setup")
    parser.add_argument("views")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--edit", help="Python run on the views' text before they are read")
    arguments = parser.parse_args()

    files = {"lef": os.path.join(arguments.views, "rpb_top.lef")}
    for corner in arguments.corners:
        files[corner] = os.path.join(arguments.views, f"rpb_top_{corner}.lib")
    for path in [arguments.database, arguments.setup] + list(files.values()):
        if not os.path.exists(path):
            print(f"FAIL {path}: no such file")
            return 1
    texts = {}
    for key, path in files.items():
        with open(path) as source:
            texts[key] = source.read()
    if arguments.edit:
        with open(arguments.edit) as source:
            exec(compile(source.read(), arguments.edit, "exec"), {"views": texts})

    settings = read_settings(arguments.setup, [
        "target_top_layer", "floorplan_m7_offset", "floorplan_m7_pitch", "floorplan_m7_reserved_every",
        "floorplan_m7_reserved_first", "floorplan_m7_width", "place_case_ports", "place_setup_excused"])
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = (block.getDieArea().dx() / dbu, block.getDieArea().dy() / dbu)
    ports = read_ports(block)
    if not ports:
        print(f"FAIL {arguments.database}: no signal ports")
        return 1

    # Test inputs held by the mode, and asynchronous inputs bounded by a
    # maximum delay alone, which have no hold check
    constants = set(settings["place_case_ports"][0::2])
    asynchronous = {port for port in ports if ports[port]["direction"] == "INPUT"
                    and any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in settings["place_setup_excused"])}

    results = []
    macros = parse_lef(texts["lef"])
    if list(macros) != [block.getName()]:
        results.append(("rpb_top.lef", [f"macros {list(macros)}, not {block.getName()} alone"]))
    else:
        summary, faults = check_lef(macros[block.getName()], "rpb_top.lef", ports, die, settings)
        results.append((summary, faults))
    for corner in arguments.corners:
        name = f"rpb_top_{corner}.lib"
        tokens = tokenize(texts[corner])
        try:
            library, _ = parse_group(tokens, 0)
        except IndexError:
            results.append((name, ["the file ends inside a group"]))
            continue
        results.append(check_liberty(library, name, corner, ports, arguments.clocks, constants, asynchronous))

    failed = 0
    for summary, faults in results:
        if faults:
            failed += 1
            for fault in faults[:20]:
                print(f"FAIL {summary.split(':')[0]}: {fault}")
            if len(faults) > 20:
                print(f"FAIL {summary.split(':')[0]}: {len(faults) - 20} more")
        else:
            print(f"PASS {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
