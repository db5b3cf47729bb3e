# ============================================================================
# make_cases.py
# Small GDS pairs for the mask layer comparison
# ============================================================================

# $PYTHON_EXE tests/cases/gds_layers/make_cases.py FOLDER

import os
import sys

import klayout.db as db

ACTIVE  = (11, 0)
M1      = (19, 0)
M2      = (20, 0)
V1      = (21, 0)
UNNAMED = (222, 0)
TOP     = "rpb_top"


# ----------------------------------------------------------------------------
# Revision A
# ----------------------------------------------------------------------------

def box(cell, layer, left, bottom, right, top):
    layout = cell.layout()
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def place(parent, child, x, y):
    parent.insert(db.DCellInstArray(child.cell_index(), db.DTrans(db.DVector(x, y))))


def revision_a():
    layout = db.Layout()
    layout.dbu = 0.00025

    tap = layout.create_cell("TAPCELL")
    box(tap, ACTIVE, 0.0, 0.0, 0.216, 0.27)
    box(tap, M1, 0.0, 0.0, 0.216, 0.018)

    via = layout.create_cell("VIA12")
    box(via, M1, -0.009, -0.009, 0.009, 0.009)
    box(via, V1, -0.009, -0.009, 0.009, 0.009)
    box(via, M2, -0.018, -0.009, 0.018, 0.009)

    spare = layout.create_cell("SPARE")
    box(spare, ACTIVE, 0.0, 0.0, 0.1, 0.1)

    top = layout.create_cell(TOP)
    place(top, tap, 0.0, 0.0)
    place(top, tap, 1.08, 0.0)
    top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(db.DVector(0.5, 0.5)),
                                 db.DVector(0.144, 0.0), db.DVector(0.0, 0.144), 3, 2))
    box(top, M2, 0.0, 0.5, 2.0, 0.518)
    path = db.DPath([db.DPoint(0.0, 1.0), db.DPoint(1.0, 1.0), db.DPoint(1.0, 1.5)], 0.018)
    top.shapes(layout.layer(*M2)).insert(path)
    top.shapes(layout.layer(*M2)).insert(db.DText("data_in", db.DTrans(db.DVector(0.0, 0.509))))
    return layout


# ----------------------------------------------------------------------------
# Revision B edits
# ----------------------------------------------------------------------------

def metal_shape(layout):
    box(layout.cell(TOP), M2, 0.0, 0.7, 1.5, 0.718)


def child_via(layout):
    via = layout.cell("VIA12")
    via.shapes(layout.layer(*V1)).clear()
    box(via, V1, -0.009, -0.009, 0.009, 0.0)


def added_cell(layout):
    fill = layout.create_cell("ACTIVE_FILL")
    box(fill, ACTIVE, 0.0, 0.0, 0.054, 0.27)
    box(fill, M1, 0.0, 0.0, 0.054, 0.018)
    place(layout.cell(TOP), fill, 2.16, 0.0)


def moved_instance(layout):
    top = layout.cell(TOP)
    for instance in top.each_inst():
        if instance.cell.name == "TAPCELL" and instance.dcplx_trans.disp.x > 1.0:
            instance.transform(db.DTrans(db.DVector(0.054, 0.0)))


def unreachable(layout):
    box(layout.cell("SPARE"), ACTIVE, 0.2, 0.0, 0.3, 0.1)


def unknown_layer(layout):
    box(layout.cell(TOP), UNNAMED, 0.0, 0.0, 0.1, 0.1)


def missing_top(layout):
    layout.rename_cell(layout.cell(TOP).cell_index(), "rpb_top_old")


# None writes no revision B file, and a cut file stops halfway through
CASES = {
    "identical":      lambda layout: None,
    "metal_shape":    metal_shape,
    "child_via":      child_via,
    "added_cell":     added_cell,
    "moved_instance": moved_instance,
    "unreachable":    unreachable,
    "missing_file":   None,
    "cut_file":       lambda layout: None,
    "unknown_layer":  unknown_layer,
    "missing_top":    missing_top,
}
CUT = {"cut_file"}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    # Timestamps are left out so that unchanged pairs are equal byte for byte
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False

    for name, edit in CASES.items():
        revision_a().write(os.path.join(folder, f"{name}.before.gds"), options)
        after = os.path.join(folder, f"{name}.after.gds")
        if os.path.exists(after):
            os.remove(after)
        if edit is None:
            continue
        layout = revision_a()
        edit(layout)
        layout.write(after, options)
        if name in CUT:
            os.truncate(after, os.path.getsize(after) // 2)
    print(f"{len(CASES)} cases written to {folder}")


if __name__ == "__main__":
    main()
