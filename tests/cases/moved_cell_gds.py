#!/usr/bin/env python3
# ============================================================================
# moved_cell_gds.py
# Layout copy with one standard cell moved
# ============================================================================

# Copies a layout with its first logic cell instance moved four placement
# sites east, so that the mask comparison must find base layers changed.

import sys

import klayout.db as db

SHIFT_UM = 0.216
PHYSICAL_CELLS = ("FILLER", "DECAP", "TAPCELL")


def main():
    if len(sys.argv) != 4:
        print("usage: moved_cell_gds.py GDS CASE_GDS TOP")
        return 1
    source, case, top_name = sys.argv[1:]

    layout = db.Layout()
    try:
        layout.read(source)
    except RuntimeError as error:
        print(f"moved_cell_gds.py: {error}")
        return 1
    top = layout.cell(top_name)
    if top is None:
        print(f"moved_cell_gds.py: {source} has no cell {top_name}")
        return 1

    # First logic cell of the library
    for instance in top.each_inst():
        name = instance.cell.name
        if "_ASAP7_75t_" in name and not name.startswith(PHYSICAL_CELLS):
            break
    else:
        print(f"moved_cell_gds.py: {top_name} has no standard cell")
        return 1

    # The instance name is the DEF component name, kept as property 1.
    instance_name = instance.property(1) or "unnamed"
    old = instance.dcplx_trans.disp
    instance.transform(db.DTrans(SHIFT_UM, 0.0))
    layout.write(case)
    print(f"moved_cell_gds.py: {instance_name} ({name}) moved {SHIFT_UM} um east "
          f"from ({old.x:.3f}, {old.y:.3f}) in {case}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
