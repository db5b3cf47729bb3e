# ============================================================================
# pin_order.py
# Signal pin order of a finished level
# ============================================================================

# openroad -python -exit scripts/pin_order.py DATABASE OUTPUT [--edit CASE]

import argparse
import os
import sys

import odb

SIDES = ("north", "east", "south", "west")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("output")
    parser.add_argument("--edit", help="Python run on the loaded block before the pins are read")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.database):
        print(f"FAIL {arguments.database}: no such database")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    if arguments.edit:
        with open(arguments.edit) as source:
            exec(compile(source.read(), arguments.edit, "exec"), {"odb": odb, "db": db, "block": block})
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()

    # Pins by edge
    pins, faults = [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            faults.append(f"{bterm.getName()} has no pin shape")
        for box in boxes:
            gaps = {"north": die.yMax() - box.yMax(), "south": box.yMin() - die.yMin(),
                    "east": die.xMax() - box.xMax(), "west": box.xMin() - die.xMin()}
            edge = min(SIDES, key=lambda side: gaps[side])
            if gaps[edge] != 0:
                faults.append(f"{bterm.getName()} lies {gaps[edge] / dbu:.3f} um inside the {edge} edge")
                continue
            x = (box.xMin() + box.xMax()) // 2
            y = (box.yMin() + box.yMax()) // 2
            offset = x - die.xMin() if edge in ("north", "south") else y - die.yMin()
            pins.append((edge, offset, bterm.getName(), box.getTechLayer().getName(), x, y))
    if not pins:
        faults.append("no signal pins")
    for fault in faults:
        print(f"FAIL {arguments.database}: {fault}")
    if faults:
        return 1

    # Order along each edge, from its west or south end
    with open(arguments.output, "w") as out:
        out.write(f"{'port':<28} {'edge':<6} {'order':>6} {'layer':<6} {'offset_um':>10} {'x_um':>10} {'y_um':>10}\n")
        for side in SIDES:
            edge_pins = sorted(pin for pin in pins if pin[0] == side)
            for order, (edge, offset, name, layer, x, y) in enumerate(edge_pins):
                out.write(f"{name:<28} {edge:<6} {order:>6} {layer:<6} {offset / dbu:>10.3f} "
                          f"{x / dbu:>10.3f} {y / dbu:>10.3f}\n")
    print(f"{len(pins)} pins written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
