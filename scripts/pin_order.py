# ============================================================================
# pin_order.py
# Signal pin order of a finished level
# ============================================================================

# openroad -python -exit scripts/pin_order.py DATABASE OUTPUT

import sys

import odb

SIDES = ("north", "east", "south", "west")


def main():
    database, output = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()

    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                x = (box.xMin() + box.xMax()) // 2
                y = (box.yMin() + box.yMax()) // 2
                gaps = {"north": die.yMax() - box.yMax(), "south": box.yMin() - die.yMin(),
                        "east": die.xMax() - box.xMax(), "west": box.xMin() - die.xMin()}
                edge = min(SIDES, key=lambda side: gaps[side])
                offset = x - die.xMin() if edge in ("north", "south") else y - die.yMin()
                pins.append((edge, offset, bterm.getName(), box.getTechLayer().getName(), x, y))
    if not pins:
        print(f"FAIL {database}: no signal pins")
        return 1

    with open(output, "w") as out:
        out.write(f"{'port':<28} {'edge':<6} {'order':>6} {'layer':<6} {'offset_um':>10} {'x_um':>10} {'y_um':>10}\n")
        for side in SIDES:
            edge_pins = sorted(pin for pin in pins if pin[0] == side)
            for order, (edge, offset, name, layer, x, y) in enumerate(edge_pins):
                out.write(f"{name:<28} {edge:<6} {order:>6} {layer:<6} {offset / dbu:>10.3f} "
                          f"{x / dbu:>10.3f} {y / dbu:>10.3f}\n")
    print(f"{len(pins)} pins written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
