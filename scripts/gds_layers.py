# ============================================================================
# gds_layers.py
# Mask layers that differ between two GDS files
# ============================================================================

# $PYTHON_EXE scripts/gds_layers.py --before GDS --after GDS --top CELL
# --layers LYP_OR_LYT... --report FILE [--base NAME...]

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# A layer is metal when its name starts with M1 to M9 or V1 to V8, with its
# pin, label and fill purposes. V0, LIG and LISD are below M1 and are cut
# with the transistor layers, so they count as base.
METAL_NAME      = re.compile(r"(M[1-9]|V[1-9])(?![0-9])")
PURPOSES        = ("drawing", "pin", "label", "net", "blockage", "fill")
SOURCE          = re.compile(r"^\s*(\d+)\s*/\s*(\d+)")
NUMBER_PREFIX   = re.compile(r"^\s*\d+\s*/\s*\d+\s*")
MAP_ENTRY       = re.compile(r"'([^':;]+?)\s*:\s*(\d+)/(\d+)'")
EXAMPLES        = 3


class Unjudged(Exception):
    pass


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------

def lyp_names(path):
    """(layer, datatype) and name of every named entry of a layer properties file."""
    names = []
    root = ElementTree.parse(path).getroot()
    for entry in list(root.iter("properties")) + list(root.iter("group-members")):
        source = SOURCE.match(entry.findtext("source") or "")
        words = NUMBER_PREFIX.sub("", entry.findtext("name") or "").split()
        if not source or not words:
            continue
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            purpose = words[-1].upper()
            name = " ".join(words[:-1]) if purpose == "DRAWING" else f"{' '.join(words[:-1])}.{purpose}"
        else:
            name = " ".join(words)
        names.append(((int(source.group(1)), int(source.group(2))), name.replace(" ", "_")))
    return names


def lyt_names(path):
    """(layer, datatype) and name of every entry in the layer maps of a technology file."""
    names = []
    for layer_map in ElementTree.parse(path).getroot().iter("layer-map"):
        for name, layer, datatype in MAP_ENTRY.findall(layer_map.text or ""):
            names.append(((int(layer), int(datatype)), name.strip()))
    return names


def read_layer_names(paths):
    # The first file to name a layer wins, so the properties file is given
    # ahead of the technology file that only fills its gaps.
    names = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unjudged(f"layer map {path} does not exist")
        try:
            if path.endswith(".lyp"):
                entries = lyp_names(path)
            elif path.endswith(".lyt"):
                entries = lyt_names(path)
            else:
                raise Unjudged(f"layer map {path} is neither a .lyp nor a .lyt file")
        except ElementTree.ParseError as error:
            raise Unjudged(f"layer map {path} is not readable: {error}")
        if not entries:
            raise Unjudged(f"layer map {path} names no layer")
        for key, name in entries:
            names.setdefault(key, name)
    return names


def layer_class(name, extra_base):
    layer = name.split(".")[0]
    if layer in extra_base or name in extra_base:
        return "base"
    return "metal" if METAL_NAME.match(layer) else "base"


# ----------------------------------------------------------------------------
# Layout reading
# ----------------------------------------------------------------------------

class Side:
    def __init__(self, label, path, top_name):
        self.label = label
        self.path = path
        if not os.path.isfile(path):
            raise Unjudged(f"{label} file {path} does not exist")
        if not os.access(path, os.R_OK):
            raise Unjudged(f"{label} file {path} is not readable")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except Exception as error:
            raise Unjudged(f"{label} file {path} is not readable GDS: {error}")

        top = self.layout.cell(top_name)
        if top is None:
            raise Unjudged(f"{label} file {path} has no cell {top_name}")
        reachable = set(top.called_cells()) | {top.cell_index()}
        self.cells = {self.layout.cell(index).name: self.layout.cell(index) for index in reachable}

        # Own and subtree layers of every cell
        self.layer_index = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layer_index[(info.layer, info.datatype)] = index
        self.own = {}
        self.subtree = {}
        for index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(index)
            own = {key for key, layer in self.layer_index.items() if not cell.shapes(layer).is_empty()}
            self.own[index] = own
            drawn = set(own)
            for child in cell.each_child_cell():
                drawn |= self.subtree[child]
            self.subtree[index] = drawn

    def layers(self):
        """Layers that carry shapes anywhere in the file."""
        return set().union(*self.own.values())

    def drawn_layers(self):
        """Layers drawn under the top cell."""
        drawn = set()
        for cell in self.cells.values():
            drawn |= self.own[cell.cell_index()]
        return drawn

    def subtree_layers(self, name):
        return self.subtree[self.layout.cell(name).cell_index()]


# ----------------------------------------------------------------------------
# Cell contents
# ----------------------------------------------------------------------------

def shape_key(shape):
    # A rectangle is the same mask as a box, so both get one key. User
    # properties (net names) are not masks and are left out.
    if shape.is_box():
        box = shape.box
        return ("box", box.left, box.bottom, box.right, box.top)
    if shape.is_polygon() or shape.is_simple_polygon():
        polygon = shape.polygon
        if polygon.is_box():
            box = polygon.bbox()
            return ("box", box.left, box.bottom, box.right, box.top)
        hull = tuple((point.x, point.y) for point in polygon.each_point_hull())
        holes = tuple(tuple((point.x, point.y) for point in polygon.each_point_hole(hole))
                      for hole in range(polygon.holes()))
        return ("polygon", hull, holes)
    if shape.is_path():
        path = shape.path
        points = tuple((point.x, point.y) for point in path.each_point())
        return ("path", path.width, path.bgn_ext, path.end_ext, path.round, points)
    if shape.is_text():
        text = shape.text
        trans = text.trans
        return ("text", text.string, trans.rot, trans.is_mirror(), trans.disp.x, trans.disp.y,
                text.size, text.font, str(text.halign), str(text.valign))
    return ("other", str(shape))


def own_shapes(side, cell, key):
    layer = side.layer_index.get(key)
    if cell is None or layer is None:
        return collections.Counter()
    return collections.Counter(shape_key(shape) for shape in cell.shapes(layer).each())


def instance_key(layout, instance):
    array = instance.cell_inst
    name = layout.cell(array.cell_index).name
    if array.is_complex():
        trans = array.cplx_trans
        placement = ("complex", trans.angle, trans.mag, trans.is_mirror(), trans.disp.x, trans.disp.y)
    else:
        trans = array.trans
        placement = ("simple", trans.rot, trans.is_mirror(), trans.disp.x, trans.disp.y)
    if array.is_regular_array():
        repeat = (array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb)
    elif array.size() > 1:
        repeat = tuple(sorted(str(trans) for trans in array.each_cplx_trans()))
    else:
        repeat = ()
    return (name, placement, repeat)


def instances(side, cell):
    if cell is None:
        return collections.Counter()
    return collections.Counter(instance_key(side.layout, instance) for instance in cell.each_inst())


def where(key, dbu):
    placement = key[1]
    x, y = placement[-2], placement[-1]
    return f"({x * dbu:.3f}, {y * dbu:.3f})"


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(before, after, names):
    """Returns the cells charged per layer and a list of detail lines."""
    charged = collections.defaultdict(set)
    details = []
    dbu = before.layout.dbu

    for name in sorted(set(before.cells) | set(after.cells)):
        cell_before = before.cells.get(name)
        cell_after = after.cells.get(name)
        own_before = before.own[cell_before.cell_index()] if cell_before else set()
        own_after = after.own[cell_after.cell_index()] if cell_after else set()
        if cell_before is None or cell_after is None:
            present = "after" if cell_before is None else "before"
            details.append(f"{name}: only in {present}")

        # Own shapes
        for key in sorted(own_before | own_after):
            shapes_before = own_shapes(before, cell_before, key)
            shapes_after = own_shapes(after, cell_after, key)
            if shapes_before == shapes_after:
                continue
            removed = sum((shapes_before - shapes_after).values())
            added = sum((shapes_after - shapes_before).values())
            charged[key].add(name)
            details.append(f"{name}: own shapes on {names[key]}, {removed} removed, {added} added")

        # Instances
        instances_before = instances(before, cell_before)
        instances_after = instances(after, cell_after)
        if instances_before == instances_after:
            continue
        removed = instances_before - instances_after
        added = instances_after - instances_before
        for child in sorted({key[0] for key in removed} | {key[0] for key in added}):
            gone = [key for key in removed if key[0] == child]
            new = [key for key in added if key[0] == child]
            drawn = set()
            if gone:
                drawn |= before.subtree_layers(child)
            if new:
                drawn |= after.subtree_layers(child)
            for key in drawn:
                charged[key].add(name)
            count_gone = sum(removed[key] for key in gone)
            count_new = sum(added[key] for key in new)
            examples = ", ".join([f"-{where(key, dbu)}" for key in gone[:EXAMPLES]]
                                 + [f"+{where(key, dbu)}" for key in new[:EXAMPLES]])
            details.append(f"{name}: instances of {child}, {count_gone} removed, {count_new} added ({examples})")
    return charged, details


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def judge(arguments):
    names = read_layer_names(arguments.layers)
    for entry in arguments.name or []:
        match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", entry)
        if not match:
            raise Unjudged(f"--name {entry} is not LAYER/DATATYPE=NAME")
        names.setdefault((int(match.group(1)), int(match.group(2))), match.group(3))
    before = Side("before", arguments.before, arguments.top)
    after = Side("after", arguments.after, arguments.top)
    if before.layout.dbu != after.layout.dbu:
        raise Unjudged(f"database units differ ({before.layout.dbu} and {after.layout.dbu} um)")

    # Every layer in both files needs a name
    unnamed = []
    for side in (before, after):
        for key in sorted(side.layers()):
            if key not in names:
                unnamed.append(f"{key[0]}/{key[1]} in {side.label}")
    for entry in unnamed:
        print(f"FAIL layer {entry} has no name in the layer map")
    if unnamed:
        raise Unjudged(f"{plural(len(unnamed), 'GDS layer')} without a name in the layer map")

    # Base layers
    extra_base = set(arguments.base or [])
    base = [f"{names[key]} {key[0]}/{key[1]}" for key in sorted(names) if layer_class(names[key], extra_base) == "base"]
    print(f"base layers: {', '.join(base)}")
    print(f"cells under {arguments.top}: {len(before.cells)} before, {len(after.cells)} after")

    charged, details = compare(before, after, names)

    # Table of layers
    layers = sorted(before.drawn_layers() | after.drawn_layers() | set(charged))
    rows = []
    for key in layers:
        name = names[key]
        rows.append((name, f"{key[0]}/{key[1]}", layer_class(name, extra_base), "yes" if charged[key] else "no",
                     len(charged[key])))
    differing = [row for row in rows if row[3] == "yes"]
    base_differing = [row for row in differing if row[2] == "base"]

    # Report file
    with open(arguments.report, "w") as report:
        report.write(f"before  {arguments.before}\n")
        report.write(f"after   {arguments.after}\n")
        report.write(f"top     {arguments.top}\n\n")
        report.write(f"{'layer':<14} {'gds':<8} {'class':<6} {'differs':<8} {'cells':>6}\n")
        for name, gds, kind, differs, cells in rows:
            report.write(f"{name:<14} {gds:<8} {kind:<6} {differs:<8} {cells:>6}\n")
        report.write("\nbase layers\n")
        for entry in base:
            report.write(f"  {entry}\n")
        report.write("\ndifferences\n")
        for line in details or ["none"]:
            report.write(f"  {line}\n")

    # Summary
    for name, gds, kind, differs, cells in differing:
        print(f"differs  {name:<14} {gds:<8} {kind:<6} in {plural(cells, 'cell')}")
    for line in details[:40]:
        print(f"  {line}")
    if len(details) > 40:
        print(f"  ... {len(details) - 40} more in {arguments.report}")
    for name, gds, kind, differs, cells in base_differing:
        print(f"FAIL base layer {name} ({gds}) differs in {plural(cells, 'cell')}")
    print(f"differing layers: {','.join(row[0] for row in differing) or 'none'}")

    count = f"{len(differing)} of {len(rows)} layers differ"
    if base_differing:
        print(f"LAYERS FAIL: {count}, {len(base_differing)} of them base ({', '.join(row[0] for row in base_differing)})")
        return 1
    print(f"LAYERS PASS: {count}, none a base layer")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, nargs="+", help=".lyp and .lyt files, the first to name a layer wins")
    parser.add_argument("--report", required=True)
    parser.add_argument("--base", nargs="+", help="layer names counted as base beyond the metal rule")
    parser.add_argument("--name", nargs="+", help="LAYER/DATATYPE=NAME for a layer that the maps leave out")
    arguments = parser.parse_args()

    # Anything that stops the comparison is a failure to judge, never a pass
    try:
        return judge(arguments)
    except Unjudged as error:
        print(f"LAYERS FAIL: cannot judge, {error}")
    except Exception as error:
        print(f"LAYERS FAIL: cannot judge, {type(error).__name__}: {error}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
