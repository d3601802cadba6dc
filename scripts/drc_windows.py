"""Windows of a sign-off drc run, by their place in the die.

Usage: drc_windows.py DRC_FOLDER [COLUMNS ROWS]

Sign-off's drc check clips the layout into windows, the die cut into a grid (800 windows: 32 columns and 25 rows on
this die), and runs the deck on a sample of them (window<N>.gds and its report window<N>.lyrdb in the drc/ folder of
its out folder). A window's GDS keeps shapes that cross its edge whole on some layers (rails, straps), so its place is
taken as the centre of the box around its layers' boxes that are smaller than two grid cells; that centre gives the
window's column and row (counted from 0 at the south-west corner). Prints one line per window and the sorted list of
(column, row). Fails on a missing folder, a folder without windows, a window without its report, a GDS that does not
read, a window with no small layer box, or two windows in one grid cell.
Run with a Python that has the klayout module (python3 or $PYTHON_EXE here).
"""

import glob
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL: drc windows: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (2, 4):
        fail("usage: drc_windows.py DRC_FOLDER [COLUMNS ROWS]")
    folder = sys.argv[1]
    columns, rows = (int(sys.argv[2]), int(sys.argv[3])) if len(sys.argv) == 4 else (32, 25)
    if not os.path.isdir(folder):
        fail(f"no folder {folder}")
    paths = glob.glob(os.path.join(folder, "window*.gds"))
    if not paths:
        fail(f"no window GDS in {folder}")
    paths.sort(key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    cells = {}
    for path in paths:
        name = os.path.basename(path)[:-len(".gds")]
        if not os.path.isfile(os.path.join(folder, name + ".lyrdb")):
            fail(f"{name}: no report {name}.lyrdb")
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fail(f"{name}: {error}")
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{name}: {len(tops)} top cells")
        top = tops[0]
        die = top.dbbox()
        pitch_x = die.width() / columns
        pitch_y = die.height() / rows
        around = db.DBox()
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if not box.empty() and box.width() < 2 * pitch_x and box.height() < 2 * pitch_y:
                around += box
        if around.empty():
            fail(f"{name}: no layer box smaller than two grid cells")
        x = around.center().x
        y = around.center().y
        cell = (int((x - die.left) // pitch_x), int((y - die.bottom) // pitch_y))
        if cell in cells:
            fail(f"{name}: same grid cell {cell} as {cells[cell]}")
        cells[cell] = name
        print(f"{name}: column {cell[0]}, row {cell[1]} (centre {x:.1f}, {y:.1f} um)")
    print(f"windows {len(cells)} of {columns * rows}: " + " ".join(f"{c},{r}" for c, r in sorted(cells)))


if __name__ == "__main__":
    main()
