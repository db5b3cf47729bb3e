# ============================================================================
# check_targets.py
# Finished levels against targets that sign-off does not judge
# ============================================================================

# openroad -python -exit scripts/check_targets.py [--only CHECK] [inputs]
# The inputs default to the final databases, the sign-off reports and the
# sign-off configurations of both levels.

import argparse
import json
import os
import re
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb

from check_floorplan import Layout, check_channels, check_m7_reservation, check_utilization

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

SLVT_MAX_PCT        = 32.0
UTILIZATION_PCT     = 48.0
UTILIZATION_TOL_PCT = 1.5
CHANNEL_MAX_UM      = 12.0
M7_RESERVED_EVERY   = 3
M7_RESERVED_FIRST   = 2
IR_DROP_MAX_PCT     = {"rpb_slice": 1.0, "rpb_top": 2.0}
IR_DROP_SUM_PCT     = 3.0
SRAM_MW             = 4.0
SLICE_HOLD_MIN_NS   = 0.006
# The four slices' clock pins lie within about 10 ps of each other on the
# routed wires, as in release 1.1 (10.1 ps at SS, run 022).
SLICE_PIN_SPREAD_PS = 11.0
SLICE_PIN_CORNERS   = ("SS", "FF")
# The clock slew limit of sign-off, 60 ps at TT on register and macro
# clock pins, held on every pin of the clock networks of both levels, the
# inputs of the tree's buffers and gates among them
CLOCK_NET_SLEW_PS   = 60.0
CLOCK_NET_LEVELS    = ("rpb_slice", "rpb_top")
# The slew at each slice clock pin on the routed top stays within the
# slew that the slice's constraints give its clock port (the port driver
# cell's), with which the slice is signed off and its views are written
SLICE_SLEW_CORNERS  = ("TT", "SS", "FF")

PHYSICAL_PREFIXES   = ("TAPCELL", "FILLER", "DECAP")
SLVT_SUFFIX         = "_SL"
SRAM_PREFIX         = "fakeram"
SLICE_MASTER        = "rpb_slice"
KIT_TRACKS          = "platforms/asap7/openRoad/make_tracks.tcl"


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

class Inputs:
    def __init__(self, arguments):
        self.arguments = arguments
        self.blocks = {}

    def block(self, level):
        """The level's database, read once, with its case edit applied."""
        if level not in self.blocks:
            path = getattr(self.arguments, f"{level}_db")
            if not os.path.exists(path):
                raise CannotRun(f"{path} does not exist")
            db = odb.dbDatabase.create()
            odb.read_db(db, path)
            if db.getChip() is None or db.getChip().getBlock() is None:
                raise CannotRun(f"{path} holds no block")
            block = db.getChip().getBlock()
            if block.getName() != level:
                raise CannotRun(f"{path} holds {block.getName()}, not {level}")
            edit = getattr(self.arguments, f"edit_{level}")
            if edit:
                with open(edit) as source:
                    exec(compile(source.read(), edit, "exec"), {"odb": odb, "db": db, "block": block})
            self.blocks[level] = block
        return self.blocks[level]

    def report(self, level):
        path = getattr(self.arguments, f"{level}_report")
        if not os.path.exists(path):
            raise CannotRun(f"{path} does not exist")
        try:
            with open(path) as stream:
                report = json.load(stream)
        except json.JSONDecodeError as error:
            raise CannotRun(f"{path} is no JSON report: {error}")
        if report.get("top") != level:
            raise CannotRun(f"{path} is the report of {report.get('top')}, not {level}")
        return path, report

    def config(self, level):
        return read_config(getattr(self.arguments, f"{level}_config"))


def read_config(path):
    """The sign-off configuration with its includes merged under it."""
    if not os.path.exists(path):
        raise CannotRun(f"{path} does not exist")
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    includes = config.get("include", [])
    merged = {}
    for include in [includes] if isinstance(includes, str) else includes:
        merge(merged, read_config(include))
    merge(merged, config)
    return merged


def merge(into, other):
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value


def srams(block):
    return sorted({inst.getMaster().getName() for inst in block.getInsts()
                   if inst.getMaster().isBlock() and inst.getMaster().getName().startswith(SRAM_PREFIX)})


# ----------------------------------------------------------------------------
# Layout targets
# ----------------------------------------------------------------------------

def check_slvt(inputs, level):
    counts = {}
    for inst in inputs.block(level).getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or name.startswith(PHYSICAL_PREFIXES):
            continue
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", name)
        flavour = "_" + match.group(1) if match else "other"
        counts[flavour] = counts.get(flavour, 0) + 1
    cells = sum(counts.values())
    if not cells:
        raise CannotRun("no standard cell found")
    share = 100.0 * counts.get(SLVT_SUFFIX, 0) / cells
    mix = ", ".join(f"{flavour} {100.0 * count / cells:.1f}%" for flavour, count in sorted(counts.items()))
    summary = f"{counts.get(SLVT_SUFFIX, 0)} SLVT of {cells} cells, {share:.1f}% ({mix}), at most {SLVT_MAX_PCT:.0f}%"
    faults = [f"SLVT share {share:.1f}% is over {SLVT_MAX_PCT:.0f}%"] if share > SLVT_MAX_PCT else []
    return summary, faults


def check_slice_utilization(inputs):
    targets = {"target_utilization": [str(UTILIZATION_PCT)], "target_utilization_tol": [str(UTILIZATION_TOL_PCT)]}
    return check_utilization(Layout(inputs.block("rpb_slice")), targets)


def slice_names(block):
    names = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == SLICE_MASTER]
    if len(names) != 4:
        raise CannotRun(f"{len(names)} instances of {SLICE_MASTER}, not 4")
    return names


def check_top_channels(inputs):
    block = inputs.block("rpb_top")
    targets = {"target_channel_max": [str(CHANNEL_MAX_UM)], "floorplan_slices": slice_names(block)}
    return check_channels(Layout(block), targets)


def kit_m7_grid():
    """The offset and pitch of the kit's M7 tracks in x, in um."""
    path = os.path.join(os.environ.get("FLOW_HOME", ""), KIT_TRACKS)
    if not os.path.exists(path):
        raise CannotRun(f"{path} does not exist")
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*make_tracks\s+M7\s.*-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)", line)
            if match:
                return match.group(1), match.group(2)
    raise CannotRun(f"{path} gives no M7 track grid")


def check_top_m7(inputs):
    block = inputs.block("rpb_top")
    offset, pitch = kit_m7_grid()
    layout = Layout(block)
    width = layout.tech.findLayer("M7").getWidth() / layout.dbu
    targets = {"floorplan_m7_offset": [offset], "floorplan_m7_pitch": [pitch],
               "floorplan_m7_reserved_every": [str(M7_RESERVED_EVERY)],
               "floorplan_m7_reserved_first": [str(M7_RESERVED_FIRST)],
               "floorplan_m7_width": [str(width)]}
    return check_m7_reservation(layout, targets)


# ----------------------------------------------------------------------------
# Sign-off report targets
# ----------------------------------------------------------------------------

DROP_TEXT = re.compile(r"^(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %")


def supply_drops(inputs, level, faults):
    """{net: drop in %} from the level's ir check, or None with faults."""
    try:
        path, report = inputs.report(level)
    except CannotRun as error:
        faults.append(str(error))
        return None
    check = report.get("checks", {}).get("ir")
    if check is None:
        faults.append(f"{path} has no ir check")
        return None
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        net = name[len("drop/"):]
        text = item.get("text", "")
        if item.get("status") not in ("pass", "fail"):
            faults.append(f"{path}: {name} did not run: {text}")
            continue
        match = DROP_TEXT.match(text)
        if not match:
            faults.append(f"{path}: {name} gives no drop in '{text}'")
            continue
        drops[net] = float(match.group(1))
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not drops:
        faults.append(f"{path} gives no drop for any supply net")
        return None
    if not isinstance(figure, (int, float)):
        faults.append(f"{path} has no figure ir_drop_pct")
        return None
    if abs(figure - max(drops.values())) > 1e-4 * max(1.0, abs(figure)):
        faults.append(f"{path}: ir_drop_pct {figure:.4g} is not the worst net's drop {max(drops.values()):.4g}")
    return drops


def check_ir_split(inputs):
    faults = []
    levels = {level: supply_drops(inputs, level, faults) for level in ("rpb_slice", "rpb_top")}
    for level, drops in levels.items():
        limit = IR_DROP_MAX_PCT[level]
        for net, drop in sorted((drops or {}).items()):
            if drop > limit:
                faults.append(f"{level} {net} drops {drop:.3f}%, over {limit:.1f}%")
    if any(drops is None for drops in levels.values()):
        return "cannot read the drops of both levels", faults
    parts = []
    slice_drops, top_drops = levels["rpb_slice"], levels["rpb_top"]
    for net in sorted(slice_drops.keys() | top_drops.keys()):
        if net not in slice_drops or net not in top_drops:
            faults.append(f"{net} has a drop at one level only")
            continue
        total = slice_drops[net] + top_drops[net]
        parts.append(f"{net} {slice_drops[net]:.3f} + {top_drops[net]:.3f} = {total:.3f}%")
        if total > IR_DROP_SUM_PCT:
            faults.append(f"{net} drops {total:.3f}% over both levels, over {IR_DROP_SUM_PCT:.1f}%")
    summary = "; ".join(parts) + (f", at most {IR_DROP_MAX_PCT['rpb_slice']:.1f} + "
                                  f"{IR_DROP_MAX_PCT['rpb_top']:.1f} = {IR_DROP_SUM_PCT:.1f}%")
    return summary, faults


def check_macro_power(inputs):
    faults = []
    parts = []
    for level in ("rpb_slice", "rpb_top"):
        config = inputs.config(level)
        powers = config.get("power", {}).get("macro_mw", {})
        block = inputs.block(level)
        types = srams(block)
        if not types:
            faults.append(f"{level} holds no SRAM")
        for name in types:
            power = powers.get(name)
            if power != SRAM_MW:
                faults.append(f"{level} takes {name} at {power if power is not None else 'no'} mW, not {SRAM_MW:.1f}")
        parts.append(f"{level} {', '.join(types)}")
        for name in sorted({inst.getMaster().getName() for inst in block.getInsts()
                            if inst.getMaster().isBlock()} - set(types)):
            parts.append(f"{level} takes {name} at {powers[name]} mW" if name in powers
                         else f"{level} takes {name} at its own run's power")
    return "; ".join(parts) + f", every SRAM at {SRAM_MW:.1f} mW", faults


def check_hold_margin(inputs):
    """Hold at the slice's boundary in flat timing: every row of the flat
    table, each mode and corner, keeps the reserve on the paths between the
    top's logic and the slices' ports. Paths inside a slice see the same
    tree flat as alone and are judged by the slice's own sign-off."""
    path = inputs.arguments.flat_table
    if not os.path.exists(path):
        raise CannotRun(f"{path} does not exist")
    with open(path) as stream:
        lines = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    if not lines or "boundary_hold" not in lines[0] or "mode" not in lines[0] or "corner" not in lines[0]:
        raise CannotRun(f"{path} has no header with mode, corner and boundary_hold")
    header = lines[0]
    rows = lines[1:]
    if not rows:
        raise CannotRun(f"{path} has no rows")
    parts = []
    faults = []
    for row in rows:
        if len(row) != len(header):
            raise CannotRun(f"{path}: unparsed line {' '.join(row)}")
        fields = dict(zip(header, row))
        label = f"{fields['mode']} {fields['corner']}"
        try:
            hold = float(fields["boundary_hold"])
        except ValueError:
            raise CannotRun(f"{path}: {label} has no boundary hold ({fields['boundary_hold']})")
        if hold != hold or hold in (float("inf"), float("-inf")):
            raise CannotRun(f"{path}: {label} times no boundary path ({fields['boundary_hold']})")
        parts.append(f"{label} {hold:.1f}")
        if hold < 1e3 * SLICE_HOLD_MIN_NS:
            faults.append(f"{label}: boundary hold {hold:.1f} ps in flat timing leaves under "
                          f"{1e3 * SLICE_HOLD_MIN_NS:.0f} ps")
    modes = {dict(zip(header, row))["mode"] for row in rows}
    for mode in ("func", "shift"):
        if mode not in modes:
            raise CannotRun(f"{path} has no row of mode {mode}")
    summary = f"boundary hold in flat timing {', '.join(parts)} ps, at least {1e3 * SLICE_HOLD_MIN_NS:.0f} ps"
    return summary, faults


def check_slice_clock_pins(inputs):
    """Spread of the top's four slice clock pins on the routed wires, from
    the clock report's row of slice pins at SS and FF."""
    parts = []
    faults = []
    for corner in SLICE_PIN_CORNERS:
        path = os.path.join(inputs.arguments.clock_dir, f"rpb_top_{corner}.tsv")
        if not os.path.exists(path):
            raise CannotRun(f"{path} does not exist")
        with open(path) as stream:
            lines = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
        if not lines or "sinks" not in lines[0] or "skew_ps" not in lines[0] or "count" not in lines[0]:
            raise CannotRun(f"{path} has no header with sinks, count and skew_ps")
        header = lines[0]
        found = []
        for row in lines[1:]:
            if len(row) != len(header):
                raise CannotRun(f"{path}: unparsed line {' '.join(row)}")
            fields = dict(zip(header, row))
            if fields["sinks"] == "slice pins" and fields["clock"] == "clk":
                found.append(fields)
        if len(found) != 1:
            raise CannotRun(f"{path} has {len(found)} rows of clk slice pins, not 1")
        fields = found[0]
        if fields["count"] != "4":
            raise CannotRun(f"{path}: {fields['count']} slice pins, not 4")
        try:
            spread = float(fields["skew_ps"])
        except ValueError:
            raise CannotRun(f"{path}: slice pins have no spread ({fields['skew_ps']})")
        parts.append(f"{corner} {spread:.1f}")
        if spread > SLICE_PIN_SPREAD_PS:
            faults.append(f"{corner}: slice clock pins spread over {spread:.1f} ps, more than {SLICE_PIN_SPREAD_PS:.0f} ps")
    return f"slice clock pins spread {', '.join(parts)} ps, at most {SLICE_PIN_SPREAD_PS:.0f} ps", faults


def read_table(path, columns):
    """Rows of a tab-separated table as dicts, with the named columns."""
    if not os.path.exists(path):
        raise CannotRun(f"{path} does not exist")
    with open(path) as stream:
        lines = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    if not lines or any(column not in lines[0] for column in columns):
        raise CannotRun(f"{path} has no header with {', '.join(columns)}")
    rows = []
    for row in lines[1:]:
        if len(row) != len(lines[0]):
            raise CannotRun(f"{path}: unparsed line {' '.join(row)}")
        rows.append(dict(zip(lines[0], row)))
    if not rows:
        raise CannotRun(f"{path} has no rows")
    return rows


def slew_of(path, row, name):
    try:
        value = float(row["slew_ps"])
    except ValueError:
        raise CannotRun(f"{path}: {name} has no slew ({row['slew_ps']})")
    if value != value or value in (float("inf"), float("-inf")):
        raise CannotRun(f"{path}: {name} has no slew ({row['slew_ps']})")
    return value


def check_clock_net_slew(inputs):
    """Clock slew at TT on every clock-net pin of both levels, from the
    worst row of make clock-slew's table of all kinds of pins."""
    parts = []
    faults = []
    for level in CLOCK_NET_LEVELS:
        path = os.path.join(inputs.arguments.slew_dir, f"{level}_TT_all.tsv")
        rows = read_table(path, ("rank", "pin", "slew_ps", "kind", "net"))
        worst = max(rows, key=lambda row: slew_of(path, row, row["pin"]))
        slew = slew_of(path, worst, worst["pin"])
        parts.append(f"{level} {slew:.1f} ps at {worst['pin']} ({worst['kind']})")
        for row in rows:
            value = slew_of(path, row, row["pin"])
            if value > CLOCK_NET_SLEW_PS:
                faults.append(f"{level}: {row['pin']} ({row['kind']} on {row['net']}) at {value:.1f} ps, "
                              f"more than {CLOCK_NET_SLEW_PS:.0f} ps at TT")
    return f"worst clock-net pin at TT: {'; '.join(parts)}, at most {CLOCK_NET_SLEW_PS:.0f} ps", faults


def check_slice_pin_slew(inputs):
    """Slew at the top's four slice clock pins against the slew that the
    slice's constraints give its clock port, at each corner."""
    parts = []
    faults = []
    for corner in SLICE_SLEW_CORNERS:
        port_path = os.path.join(inputs.arguments.slew_dir, f"rpb_slice_{corner}_clock_port.tsv")
        ports = read_table(port_path, ("port", "slew_ps"))
        if len(ports) != 1:
            raise CannotRun(f"{port_path}: {len(ports)} rows, not 1")
        limit = slew_of(port_path, ports[0], ports[0]["port"])
        pin_path = os.path.join(inputs.arguments.slew_dir, f"rpb_top_{corner}_slice_pins.tsv")
        pins = read_table(pin_path, ("pin", "slew_ps"))
        if len(pins) != 4:
            raise CannotRun(f"{pin_path}: {len(pins)} slice clock pins, not 4")
        values = [slew_of(pin_path, row, row["pin"]) for row in pins]
        parts.append(f"{corner} {min(values):.1f} to {max(values):.1f} ps (port {limit:.1f})")
        for row, value in zip(pins, values):
            if value > limit:
                faults.append(f"{corner}: {row['pin']} at {value:.1f} ps, more than the {limit:.1f} ps "
                              "that the slice's constraints give its clock port")
    return f"slice clock pins' slew {', '.join(parts)}", faults


CHECKS = [
    ("slvt_slice",     lambda inputs: check_slvt(inputs, "rpb_slice")),
    ("slvt_top",       lambda inputs: check_slvt(inputs, "rpb_top")),
    ("utilization",    check_slice_utilization),
    ("channels",       check_top_channels),
    ("m7_reservation", check_top_m7),
    ("ir_split",       check_ir_split),
    ("macro_power",    check_macro_power),
    ("hold_margin",    check_hold_margin),
    ("slice_clock_pins", check_slice_clock_pins),
    ("clock_net_slew", check_clock_net_slew),
    ("slice_pin_slew", check_slice_pin_slew),
]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rpb-slice-db", dest="rpb_slice_db", default="build/rpb_slice/7_final.odb")
    parser.add_argument("--rpb-top-db", dest="rpb_top_db", default="build/rpb_top/7_final.odb")
    parser.add_argument("--rpb-slice-report", dest="rpb_slice_report", default="build/signoff/rpb_slice/report.json")
    parser.add_argument("--rpb-top-report", dest="rpb_top_report", default="build/signoff/rpb_top/report.json")
    parser.add_argument("--rpb-slice-config", dest="rpb_slice_config", default="signoff/rpb_slice.toml")
    parser.add_argument("--rpb-top-config", dest="rpb_top_config", default="signoff/rpb_top.toml")
    parser.add_argument("--clock-dir", dest="clock_dir", default="build/clock_report")
    parser.add_argument("--flat-table", dest="flat_table", default="build/flat_sta/flat_sta.tsv")
    parser.add_argument("--slew-dir", dest="slew_dir", default="build/clock_slew")
    parser.add_argument("--edit-rpb-slice", dest="edit_rpb_slice", help="Python run on the loaded slice block")
    parser.add_argument("--edit-rpb-top", dest="edit_rpb_top", help="Python run on the loaded top block")
    parser.add_argument("--only", help="run these checks alone, separated by commas")
    arguments = parser.parse_args()

    checks = CHECKS
    if arguments.only:
        wanted = arguments.only.split(",")
        checks = [entry for entry in CHECKS if entry[0] in wanted]
        unknown = set(wanted) - {name for name, _ in checks}
        if unknown:
            print(f"FAIL {','.join(sorted(unknown))}: no such check")
            return 1

    inputs = Inputs(arguments)
    failed = 0
    for name, check in checks:
        started = time.time()
        try:
            summary, faults = check(inputs)
        except CannotRun as error:
            summary, faults = "cannot run", [str(error)]
        except Exception as error:
            summary, faults = "cannot run", [f"{type(error).__name__}: {error}"]
        print(f"{'FAIL' if faults else 'PASS'} {name}: {summary} ({time.time() - started:.0f} s)")
        for fault in faults[:20]:
            print(f"    {fault}")
        if len(faults) > 20:
            print(f"    and {len(faults) - 20} more")
        failed += bool(faults)
    print(f"targets: {len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
