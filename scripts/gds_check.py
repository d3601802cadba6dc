"""Read-back of a GDS in KLayout: the file must load and hold the top cell with a layout.

Run as: klayout -b -rd gds=FILE -rd top=NAME -r scripts/gds_check.py
Exit 0 when it reads, 1 when the file can't be read, the top cell is missing or empty.
"""
import sys

import pya


def main():
    path = gds  # noqa: F821 - given by klayout -rd
    name = top  # noqa: F821 - given by klayout -rd
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:  # KLayout raises its own RuntimeError kinds
        print(f"FAIL: gds {path}: {error}")
        return 1
    cell = layout.cell(name)
    if cell is None:
        print(f"FAIL: gds {path}: no top cell {name}")
        return 1
    box = cell.dbbox()
    if box.empty() or box.width() <= 0 or box.height() <= 0:
        print(f"FAIL: gds {path}: cell {name} is empty")
        return 1
    print(f"PASS: gds {path}: cell {name}, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells, {layout.layers()} layers")
    return 0


sys.exit(main())
