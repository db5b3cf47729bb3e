# ============================================================================
# check_floorplan.py
# Placed level against its floorplan and scan targets
# ============================================================================

# odb comes with OpenROAD, so the script runs as openroad -python -exit
# scripts/check_floorplan.py DATABASE SETUP... [--edit CASE] [--only CHECK]
# [--stage floorplan]. A floorplan database has no standard cells but taps,
# so the checks that judge placed cells are left out there and named as such.

import argparse
import bisect
import fnmatch
import os
import re
import subprocess
import sys
import time

import odb

SOUTH_PREFIXES = ("dfi_", "phy_")
NORTH_CHANNEL_PREFIXES = ("ctl_", "sched_")
MIDDLE_PORTS = ("apb_*", "clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode", "scan_in*", "scan_out*")
ROTATED = {"R90", "R270", "MXR90", "MYR90"}
FILL_PREFIXES = ("FILLER", "DECAP")
PLACED_ONLY = ("utilization", "scan", "port_registers", "channel_cells")


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_settings(files):
    """Sources the setup files in tclsh and returns every global as a list of words."""
    script = "".join(f"source {{{path}}}\n" for path in files)
    script += (
        "foreach name [lsort [info globals]] {\n"
        "  if {$name in {env argv argv0 argc tcl_interactive}} continue\n"
        "  if {[string match tcl_* $name] || [array exists ::$name]} continue\n"
        "  puts \"$name\\t[join [set ::$name] \\x1e]\"\n"
        "}\n")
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


def setting(settings, name):
    if name not in settings:
        raise LookupError(f"setting {name} is not defined")
    return settings[name]


def number(settings, name):
    value = setting(settings, name)
    if len(value) != 1:
        raise LookupError(f"setting {name} is not one number")
    return float(value[0])


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, block):
        self.block = block
        self.tech = block.getDb().getTech()
        self.dbu = block.getDbUnitsPerMicron()
        self.die = block.getDieArea()
        self.core = block.getCoreArea()

    def um(self, value):
        return value / self.dbu

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    def pin_boxes(self, bterm):
        boxes = []
        for bpin in bterm.getBPins():
            boxes.extend(bpin.getBoxes())
        return boxes

    def edge(self, box):
        if box.yMax() >= self.die.yMax():
            return "north"
        if box.yMin() <= self.die.yMin():
            return "south"
        if box.xMin() <= self.die.xMin():
            return "west"
        if box.xMax() >= self.die.xMax():
            return "east"
        return "inside"

    def layer_number(self, name):
        layer = self.tech.findLayer(name)
        if layer is None:
            raise LookupError(f"no layer {name}")
        return layer.getRoutingLevel()


def centre_x(box):
    return (box.xMin() + box.xMax()) // 2


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def wire_shapes(wire):
    """Yields (layer name, x0, y0, x1, y1) for every segment and via of a routed wire."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    width = 0
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            last = None
        elif opcode == odb.dbWireDecoder.RULE:
            # The decoder gives the rule of the current layer itself
            rule_layer = decoder.getRule()
            if rule_layer:
                width = rule_layer.getWidth()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            x, y = point[0], point[1]
            if last is not None and layer is not None:
                half = width // 2
                yield (layer.getName(), min(last[0], x) - half, min(last[1], y) - half,
                       max(last[0], x) + half, max(last[1], y) + half)
            last = (x, y)
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if last is not None:
                for box in via.getBoxes():
                    yield (box.getTechLayer().getName(), last[0] + box.xMin(), last[1] + box.yMin(),
                           last[0] + box.xMax(), last[1] + box.yMax())
            layer = via.getTopLayer()
            width = layer.getWidth()
        elif opcode == odb.dbWireDecoder.RECT and layer is not None and last is not None:
            # A patch of the detailed router (minimum area), a few tens of
            # nanometres around the last point. The decoder's getRect does
            # not return its offsets through the Python binding, so the
            # patch counts as its layer at that point.
            yield (layer.getName(), last[0], last[1], last[0], last[1])


VIA_BOXES = {}


def via_boxes(via):
    """The via's boxes relative to its origin, read once per via."""
    key = (type(via).__name__, via.getName())
    if key not in VIA_BOXES:
        VIA_BOXES[key] = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                          for box in via.getBoxes()]
    return VIA_BOXES[key]


def special_shapes(net):
    """Yields (layer name, x0, y0, x1, y1, is_via) for every special wire shape of a net."""
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                for layer, x0, y0, x1, y1 in via_boxes(via):
                    yield (layer, x + x0, y + y0, x + x1, y + y1, True)
            else:
                yield (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), False)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_utilization(layout, settings):
    target = number(settings, "target_utilization")
    tolerance = number(settings, "target_utilization_tol")
    area = 0
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(FILL_PREFIXES):
            continue
        area += master.getWidth() * master.getHeight()
    core = layout.core.dx() * layout.core.dy()
    utilization = 100.0 * area / core
    summary = f"{utilization:.1f}% of {core / layout.dbu ** 2:.0f} um2, target {target:.1f} +- {tolerance:.1f}"
    faults = [] if abs(utilization - target) <= tolerance else [f"utilization {utilization:.1f}% is off its target"]
    return summary, faults


def check_keep_outs(layout, settings):
    halo_x, halo_y = (round(float(value) * layout.dbu) for value in setting(settings, "floorplan_macro_halo"))
    zones = []
    for inst in layout.macros():
        box = inst.getBBox()
        zones.append((inst.getName(), (box.xMin() - halo_x, box.yMin() - halo_y,
                                       box.xMax() + halo_x, box.yMax() + halo_y)))
    faults = []
    for row in layout.block.getRows():
        rect = row.getBBox()
        area = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
        for name, zone in zones:
            if overlaps(area, zone):
                faults.append(f"row {row.getName()} runs into the keep-out of {name}")
    for inst in layout.block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        area = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for name, zone in zones:
            if overlaps(area, zone):
                faults.append(f"{inst.getName()} stands in the keep-out of {name}")
    if not zones:
        faults.append("no macro found")
    summary = f"{len(zones)} macros with {halo_x / layout.dbu:.2f} x {halo_y / layout.dbu:.2f} um keep-outs"
    return summary, faults


def check_orientation(layout, settings):
    middle = (layout.core.xMin() + layout.core.xMax()) // 2
    faults = []
    for inst in layout.macros():
        name = inst.getName()
        orientation = inst.getOrient()
        master = inst.getMaster().getName()
        if orientation in ROTATED:
            faults.append(f"{name} is rotated ({orientation})")
        elif master.startswith("fakeram"):
            # Pins are on the macro's west edge, so the west column is mirrored
            # to face the central channel.
            wanted = "MY" if centre_x(inst.getBBox()) < middle else "R0"
            if orientation != wanted:
                faults.append(f"{name} is {orientation}, and its column wants {wanted}")
        elif orientation != "R0":
            faults.append(f"{name} is {orientation}, and a hardened block stands R0")
    return f"{len(layout.macros())} macros", faults


def check_scan(layout, settings):
    keep = setting(settings, "place_scan_keep")
    scan = []
    faults = []
    for inst in layout.block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            scan.append(inst)
        elif master.startswith(("DFF", "DHL", "DLL")):
            if not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in keep):
                faults.append(f"{inst.getName()} ({master}) is a plain flop")
    if not scan:
        faults.append("no scan flop")
        return "no scan flop", faults

    # A chain is stitched once some SI is driven by anything but a tie cell.
    stitched = False
    for inst in scan:
        net = inst.findITerm("SI").getNet()
        drivers = [iterm.getInst().getMaster().getName() for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        if net and (net.getBTerms() or any(not name.startswith("TIE") for name in drivers)):
            stitched = True
            break
    if not stitched:
        return f"{len(scan)} scan flops, chains not stitched", faults

    chains = trace_chains(layout, faults)
    wanted = int(number(settings, "target_scan_chains"))
    if chains != wanted:
        faults.append(f"{chains} stitched chains, and the level wants {wanted}")
    return f"{len(scan)} scan flops in {chains} chains", faults


BUFFER_PREFIXES = ("BUF", "HB")
REPEATER_PREFIXES = ("BUF", "INV", "HB")


def repeated_nets(net, limit=8):
    """The net and every net that it reaches through buffers and inverters
    alone, as the hold repair after the clock tree inserts them."""
    found = [net]
    seen = {net.getName()}
    index = 0
    while index < len(found) and len(found) < 64:
        current = found[index]
        index += 1
        if index > limit * 8:
            break
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if not inst.getMaster().getName().startswith(REPEATER_PREFIXES):
                continue
            output = inst.findITerm("Y")
            following = output.getNet() if output is not None else None
            if following is not None and following.getName() not in seen:
                seen.add(following.getName())
                found.append(following)
    return found


def trace_chains(layout, faults):
    """Counts chains from a scan_in port through own scan flops to a scan_out
    port. Between two flops the chain may pass buffers and inverters, such
    as hold buffers, and the flop's output may drive functional loads too."""
    complete = 0
    for bterm in layout.block.getBTerms():
        if not bterm.getName().startswith("scan_in"):
            continue
        net = bterm.getNet()
        flops = 0
        visited = set()
        ended = False
        while net is not None and net.getName() not in visited:
            visited.add(net.getName())
            reached = repeated_nets(net)
            if any(out.getName().startswith("scan_out")
                   for each in reached for out in each.getBTerms() if out.getIoType() == "OUTPUT"):
                if flops:
                    complete += 1
                ended = True
                break
            following = None
            for each in reached:
                for iterm in each.getITerms():
                    inst = iterm.getInst()
                    if (iterm.isInputSignal() and iterm.getMTerm().getName() == "SI"
                            and inst.getMaster().getName().startswith("SDF")):
                        following = inst.findITerm("QN") or inst.findITerm("Q")
                        break
                if following is not None:
                    break
            if following is None:
                break
            flops += 1
            net = following.getNet()
        if not ended and flops:
            faults.append(f"chain from {bterm.getName()} stops after {flops} flops")
    return complete


def check_layers(layout, settings):
    top_name = setting(settings, "target_top_layer")[0]
    top = layout.layer_number(top_name)
    faults = []
    wires = 0
    for net in layout.block.getNets():
        used = set()
        for shape in special_shapes(net):
            used.add(shape[0])
        wire = net.getWire()
        if wire is not None:
            wires += 1
            for shape in wire_shapes(wire):
                used.add(shape[0])
        for bterm in net.getBTerms():
            for box in layout.pin_boxes(bterm):
                used.add(box.getTechLayer().getName())
        for name in used:
            layer = layout.tech.findLayer(name)
            if layer.getType() == "ROUTING" and layer.getRoutingLevel() > top:
                faults.append(f"{net.getName()} uses {name}, above {top_name}")
    return f"routing to {top_name}, {wires} routed nets", faults


def bus_bit(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def check_slice_pins(layout, settings):
    faults = []
    count = 0
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = layout.pin_boxes(bterm)
        if not boxes:
            faults.append(f"{bterm.getName()} has no pin")
            continue
        count += 1
        wanted = "south" if bterm.getName().startswith(SOUTH_PREFIXES) else "north"
        edge = layout.edge(boxes[0])
        if edge != wanted:
            faults.append(f"{bterm.getName()} is on the {edge} edge, not the {wanted}")
    return f"{count} pins", faults


def check_top_pins(layout, settings):
    block = layout.block
    slices = [block.findInst(name) for name in setting(settings, "floorplan_slices")]
    if any(inst is None for inst in slices):
        raise LookupError("a slice named in floorplan_slices is missing")
    master = slices[0].getMaster()
    widths = {}
    for mterm in master.getMTerms():
        bus, bit = bus_bit(mterm.getName())
        if bit is not None:
            widths[bus] = max(widths.get(bus, 0), bit + 1)
    port_bits = {}
    for bterm in block.getBTerms():
        bus = bus_bit(bterm.getName())[0]
        port_bits[bus] = port_bits.get(bus, 0) + 1
    middle = (layout.die.xMin() + layout.die.xMax()) // 2
    half = round(number(settings, "floorplan_middle_width") * layout.dbu / 2)
    faults = []
    counts = {"south": 0, "channel": 0, "middle": 0}

    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = layout.pin_boxes(bterm)
        if not boxes:
            faults.append(f"{name} has no pin")
            continue
        box = boxes[0]
        edge = layout.edge(box)
        bus, bit = bus_bit(name)

        if name.startswith(SOUTH_PREFIXES):
            counts["south"] += 1
            width = widths.get(bus, 1)
            channel, slice_bit = (bit // width, bit % width) if bus in widths else (bit, None)
            pin_name = f"{bus}[{slice_bit}]" if slice_bit is not None else bus
            iterm = slices[channel].findITerm(pin_name) if channel < len(slices) else None
            if iterm is None:
                faults.append(f"{name} has no matching pin on a slice")
                continue
            slice_box = iterm.getBBox()
            slice_layer = iterm.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer().getName()
            if edge != "south":
                faults.append(f"{name} is on the {edge} edge, not the south")
            elif centre_x(box) != centre_x(slice_box) or box.getTechLayer().getName() != slice_layer:
                faults.append(f"{name} at x {layout.um(centre_x(box)):.3f} on {box.getTechLayer().getName()} is not "
                              f"below {slices[channel].getName()}/{pin_name} at {layout.um(centre_x(slice_box)):.3f} "
                              f"on {slice_layer}")
            elif not joins(bterm, iterm):
                faults.append(f"{name} does not reach {slices[channel].getName()}/{pin_name}")

        elif name.startswith(NORTH_CHANNEL_PREFIXES):
            counts["channel"] += 1
            per_channel = max(1, port_bits[bus] // len(slices))
            channel = (bit if bit is not None else 0) // per_channel
            area = slices[channel].getBBox()
            if edge != "north":
                faults.append(f"{name} is on the {edge} edge, not the north")
            elif not area.xMin() <= centre_x(box) <= area.xMax():
                faults.append(f"{name} of channel {channel} at x {layout.um(centre_x(box)):.3f} is not above "
                              f"{slices[channel].getName()}")

        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in MIDDLE_PORTS):
            counts["middle"] += 1
            if edge != "north":
                faults.append(f"{name} is on the {edge} edge, not the north")
            elif abs(centre_x(box) - middle) > half:
                faults.append(f"{name} at x {layout.um(centre_x(box)):.3f} lies outside the middle of the north edge")
        else:
            faults.append(f"{name} belongs to no pin group")

    summary = f"{counts['south']} south, {counts['channel']} channel and {counts['middle']} middle pins"
    return summary, faults


def joins(bterm, iterm):
    """True if the port's net reaches the slice pin directly or through
    buffers alone (the port buffer and any hold buffers after it)."""
    net = bterm.getNet()
    target = iterm.getNet()
    if net is None or target is None:
        return False
    if target.getName() == net.getName():
        return True
    if bterm.getIoType() == "INPUT":
        return any(each.getName() == target.getName() for each in repeated_nets(net))
    return any(each.getName() == net.getName() for each in repeated_nets(target))


def check_south_routes(layout, settings):
    """No supply wire on the pin layer crosses the line from a south pin to its slice pin."""
    slices = [layout.block.findInst(name) for name in setting(settings, "floorplan_slices")]
    top_y = min(inst.getBBox().yMin() for inst in slices)
    lines = []
    for bterm in layout.block.getBTerms():
        if bterm.getName().startswith(SOUTH_PREFIXES):
            for box in layout.pin_boxes(bterm):
                layer = box.getTechLayer()
                half = layer.getWidth() // 2 + layer.getSpacing()
                lines.append((layer.getName(), centre_x(box) - half, centre_x(box) + half, bterm.getName()))
    lines.sort(key=lambda line: line[1])
    starts = [line[1] for line in lines]
    widest = max((line[2] - line[1] for line in lines), default=0)
    faults = []
    for net in layout.block.getNets():
        if not net.isSpecial():
            continue
        for layer, x0, y0, x1, y1, _ in special_shapes(net):
            if y0 >= top_y:
                continue
            index = bisect.bisect_left(starts, x0 - widest)
            while index < len(lines) and lines[index][1] < x1:
                line_layer, line_x0, line_x1, name = lines[index]
                if layer == line_layer and x0 < line_x1 and line_x0 < x1:
                    faults.append(f"{net.getName()} on {layer} at x {layout.um((x0 + x1) / 2):.3f} crosses the "
                                  f"route of {name}")
                index += 1
    return f"{len(lines)} south pins", faults


def scan_path_buffer(iterm):
    """True for a buffer or inverter whose output reaches only scan inputs
    or a scan_out port, as a hold buffer on a chain or the buffer at a
    chain's end does."""
    inst = iterm.getInst()
    if not inst.getMaster().getName().startswith(REPEATER_PREFIXES):
        return False
    output = inst.findITerm("Y")
    net = output.getNet() if output is not None else None
    if net is None or any(not port.getName().startswith("scan_out") for port in net.getBTerms()):
        return False
    loads = [each for each in net.getITerms() if each.isInputSignal()]
    if not loads:
        return bool(net.getBTerms())
    return all(each.getMTerm().getName() == "SI" or scan_path_buffer(each) for each in loads)


def port_register(bterm):
    """Traces an output port back to its flop, through buffers and inverters that drive nothing else."""
    net = bterm.getNet()
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        loads = len(net.getBTerms()) + sum(1 for iterm in net.getITerms()
                                           if iterm.isInputSignal() and iterm.getMTerm().getName() != "SI"
                                           and not scan_path_buffer(iterm))
        if not drivers or drivers[0].getInst().getMaster().isBlock():
            return None, f"{bterm.getName()} is not driven by a register of the level"
        inst = drivers[0].getInst()
        if loads != 1:
            return None, f"{bterm.getName()}: {inst.getName()} drives {loads} loads"
        if inst.getMaster().getName().startswith(("DFF", "SDF")):
            return inst, None
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if len(inputs) != 1:
            return None, f"{bterm.getName()} passes through logic after its register"
        net = inputs[0].getNet()
    return None, f"{bterm.getName()} has no net"


def check_port_registers(layout, settings):
    """Every matching output has a flop of its own beside its pin."""
    patterns = setting(settings, "place_port_registers")
    limit = round(number(settings, "target_port_distance") * layout.dbu)
    faults = []
    farthest = 0
    count = 0
    for bterm in layout.block.getBTerms():
        if bterm.getIoType() != "OUTPUT" or not any(fnmatch.fnmatchcase(bterm.getName(), p) for p in patterns):
            continue
        count += 1
        flop, fault = port_register(bterm)
        if fault:
            faults.append(fault)
            continue
        pin = layout.pin_boxes(bterm)[0]
        box = flop.getBBox()
        distance = (abs(centre_x(pin) - centre_x(box))
                    + abs((pin.yMin() + pin.yMax()) // 2 - (box.yMin() + box.yMax()) // 2))
        farthest = max(farthest, distance)
        if distance > limit:
            faults.append(f"{flop.getName()} stands {layout.um(distance):.1f} um from {bterm.getName()}")
    if not count:
        faults.append("no port matches place_port_registers")
    summary = (f"{count} port registers, the farthest {layout.um(farthest):.1f} um from its pin, "
               f"at most {layout.um(limit):.1f}")
    return summary, faults


def check_channels(layout, settings):
    limit = round(number(settings, "target_channel_max") * layout.dbu)
    slices = sorted((layout.block.findInst(name) for name in setting(settings, "floorplan_slices")),
                    key=lambda inst: inst.getBBox().xMin())
    faults = []
    widths = []
    for west, east in zip(slices, slices[1:]):
        gap = east.getBBox().xMin() - west.getBBox().xMax()
        widths.append(gap)
        if gap > limit or gap < 0:
            faults.append(f"channel between {west.getName()} and {east.getName()} is {layout.um(gap):.3f} um")
        if west.getBBox().yMin() != east.getBBox().yMin():
            faults.append(f"{west.getName()} and {east.getName()} are not in one row")
    summary = "channels " + ", ".join(f"{layout.um(gap):.3f}" for gap in widths) + f" um, at most {layout.um(limit):.1f}"
    return summary, faults


def check_channel_cells(layout, settings):
    slices = sorted((layout.block.findInst(name) for name in setting(settings, "floorplan_slices")),
                    key=lambda inst: inst.getBBox().xMin())
    blockages = [blockage.getBBox() for blockage in layout.block.getBlockages() if not blockage.isSoft()]
    faults = []
    channels = []
    blocked = 0
    for west, east in zip(slices, slices[1:]):
        box = (west.getBBox().xMax(), west.getBBox().yMin(), east.getBBox().xMin(), west.getBBox().yMax())
        channels.append(box)
        if any(b.xMin() <= box[0] and b.yMin() <= box[1] and b.xMax() >= box[2] and b.yMax() >= box[3]
               for b in blockages):
            blocked += 1
        else:
            faults.append(f"no placement blockage covers the channel between {west.getName()} and {east.getName()}")
    for row in layout.block.getRows():
        box = row.getBBox()
        for x0, y0, x1, y1 in channels:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                faults.append(f"row {row.getName()} reaches into a channel at {layout.um(box.yMin()):.3f}")
    kinds = {}
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for x0, y0, x1, y1 in channels:
            if cell.xMin() < x1 and cell.xMax() > x0 and cell.yMin() < y1 and cell.yMax() > y0:
                kinds[master.getName()] = kinds.get(master.getName(), 0) + 1
                if len(faults) < 40:
                    faults.append(f"{inst.getName()} ({master.getName()}) stands in a channel at "
                                  f"{layout.um(cell.xMin()):.3f} {layout.um(cell.yMin()):.3f}")
    count = sum(kinds.values())
    rows = sum(1 for fault in faults if fault.startswith("row "))
    summary = f"{blocked} of {len(channels)} channels blocked, {count} cells and {rows} rows in them"
    return summary, faults


def check_m7_reservation(layout, settings):
    layer = layout.tech.findLayer("M7")
    offset = round(number(settings, "floorplan_m7_offset") * layout.dbu)
    pitch = round(number(settings, "floorplan_m7_pitch") * layout.dbu)
    every = int(number(settings, "floorplan_m7_reserved_every"))
    first = int(number(settings, "floorplan_m7_reserved_first"))
    strap_width = round(number(settings, "floorplan_m7_width") * layout.dbu)
    half = layer.getWidth() // 2
    reserved = list(range(offset + first * pitch, layout.die.xMax() + 1, every * pitch))
    faults = []

    def hit(x0, x1):
        index = bisect.bisect_left(reserved, x0 - half)
        return index < len(reserved) and reserved[index] - half < x1

    # Tracks: a reserved track must be gone from the grid or under a blockage.
    blocked = [(obstruction.getBBox().xMin(), obstruction.getBBox().xMax())
               for obstruction in layout.block.getObstructions()
               if obstruction.getBBox().getTechLayer() is not None
               and obstruction.getBBox().getTechLayer().getName() == "M7"
               and obstruction.getBBox().yMin() <= layout.die.yMin()
               and obstruction.getBBox().yMax() >= layout.die.yMax()]
    grid = layout.block.findTrackGrid(layer)
    free_tracks = set(grid.getGridX()) if grid is not None else set()
    open_tracks = [x for x in reserved if x in free_tracks and not any(x0 <= x - half and x + half <= x1 for x0, x1 in blocked)]
    if open_tracks:
        faults.append(f"{len(open_tracks)} reserved tracks are routable, the first at x {layout.um(open_tracks[0]):.3f}")

    # Shapes: no top wire or strap may touch a reserved track.
    straps = 0
    for net in layout.block.getNets():
        for name, x0, y0, x1, y1, is_via in special_shapes(net):
            if name != "M7":
                continue
            if hit(x0, x1):
                faults.append(f"{net.getName()} M7 {'via' if is_via else 'strap'} at x {layout.um((x0 + x1) / 2):.3f} "
                              f"is on a reserved track")
            if not is_via:
                straps += 1
                track = (x0 + x1) // 2 - offset
                if x1 - x0 != strap_width or track % pitch:
                    faults.append(f"{net.getName()} M7 strap at x {layout.um(x0):.3f} is not one track wide")
        wire = net.getWire()
        if wire is not None:
            for name, x0, y0, x1, y1 in wire_shapes(wire):
                if name == "M7" and hit(x0, x1):
                    faults.append(f"{net.getName()} M7 wire at x {layout.um(x0):.3f} is on a reserved track")
    summary = f"{len(reserved)} reserved tracks, {straps} strap shapes"
    return summary, faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("setup", nargs="+")
    parser.add_argument("--edit", help="Python run on the loaded block before the checks")
    parser.add_argument("--only", help="run this check alone")
    parser.add_argument("--stage", choices=["placed", "floorplan"], default="placed")
    arguments = parser.parse_args()

    settings = read_settings(arguments.setup)
    db = odb.dbDatabase.create()
    if not os.path.exists(arguments.database):
        print(f"FAIL database: {arguments.database} does not exist")
        return 1
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    if arguments.edit:
        with open(arguments.edit) as source:
            exec(compile(source.read(), arguments.edit, "exec"), {"odb": odb, "db": db, "block": block})
    layout = Layout(block)

    level = setting(settings, "design_name")[0]
    checks = [("utilization", check_utilization), ("keep_outs", check_keep_outs),
              ("orientation", check_orientation), ("scan", check_scan), ("layers", check_layers)]
    if "design_blocks" in settings:
        checks += [("pin_sides", check_top_pins), ("south_routes", check_south_routes),
                   ("channels", check_channels), ("channel_cells", check_channel_cells),
                   ("m7_reservation", check_m7_reservation),
                   ("port_registers", check_port_registers)]
    else:
        checks += [("pin_sides", check_slice_pins)]

    if arguments.stage == "floorplan":
        for name, _ in checks:
            if name in PLACED_ONLY:
                print(f"SKIP {name}: judges placed cells, which a floorplan database does not hold")
        checks = [entry for entry in checks if entry[0] not in PLACED_ONLY]

    if arguments.only:
        checks = [entry for entry in checks if entry[0] == arguments.only]
        if not checks:
            print(f"FAIL {arguments.only}: no such check for {level}")
            return 1

    failed = 0
    for name, check in checks:
        started = time.time()
        try:
            summary, faults = check(layout, settings)
        except Exception as error:
            summary, faults = "cannot run", [f"{type(error).__name__}: {error}"]
        print(f"{'FAIL' if faults else 'PASS'} {name}: {summary} ({time.time() - started:.0f} s)")
        for fault in faults[:20]:
            print(f"    {fault}")
        if len(faults) > 20:
            print(f"    and {len(faults) - 20} more")
        failed += bool(faults)
    print(f"{level}: {len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
