# ============================================================================
# compare_wires.py
# Compares the routed wires of listed nets between two databases, shape by
# shape
# ============================================================================

# openroad -python -exit scripts/compare_wires.py BEFORE.odb AFTER.odb NETS.txt
#
# NETS.txt lists one net a line; a first line that is not a net name (the
# ECO stage's title line) is skipped when no net has that name. Each net's
# wire is decoded into its shapes (segments with their layer and box, vias
# with their name and box), and the two sets are compared as sorted lists.
# Prints one line for each net that differs and a verdict line. Exits 1 if
# a net differs, is missing from either database, or has no wire in one of
# them; exits 2 if an input cannot be read or the list names no net.

import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"no block in {path}")
    return chip.getBlock()


def shapes(net):
    wire = net.getWire()
    if wire is None:
        return None
    found = []
    itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    itr.begin(wire)
    while itr.getNextPath(path):
        while itr.getNextShape(path_shape):
            shape = path_shape.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                found.append(("via", via.getName()) + box)
            else:
                found.append(("segment", shape.getTechLayer().getName()) + box)
    return sorted(found)


def main(argv):
    if len(argv) != 4:
        print("usage: compare_wires.py BEFORE.odb AFTER.odb NETS.txt")
        return 2
    try:
        before = load(argv[1])
        after = load(argv[2])
        with open(argv[3]) as handle:
            names = [line.strip() for line in handle if line.strip()]
    except Exception as error:  # any unreadable input fails the check
        print(f"WIRES FAIL: {error}")
        return 2
    if names and before.findNet(names[0]) is None and after.findNet(names[0]) is None:
        names = names[1:]
    if not names:
        print("WIRES FAIL: the list names no net")
        return 2

    differing = 0
    total_shapes = 0
    for name in names:
        old_net = before.findNet(name)
        new_net = after.findNet(name)
        if old_net is None or new_net is None:
            print(f"missing  {name}")
            differing += 1
            continue
        old_shapes = shapes(old_net)
        new_shapes = shapes(new_net)
        if old_shapes is None or new_shapes is None:
            print(f"no wire  {name}")
            differing += 1
            continue
        total_shapes += len(old_shapes)
        if old_shapes != new_shapes:
            gone = len([s for s in old_shapes if s not in new_shapes])
            added = len([s for s in new_shapes if s not in old_shapes])
            print(f"differs  {name}: {len(old_shapes)} shapes before, {len(new_shapes)} after, "
                  f"{gone} gone, {added} new")
            differing += 1
    verdict = "PASS" if differing == 0 else "FAIL"
    print(f"WIRES {verdict}: {len(names)} nets, {total_shapes} shapes before, "
          f"{differing} nets differ")
    return 0 if differing == 0 else 1


sys.exit(main(sys.argv))
