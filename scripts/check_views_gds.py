# GDS view read back

import sys

import klayout.db

usage = "usage: python3 scripts/check_views_gds.py GDS TOP X0 Y0 X1 Y1   (die in um)"
if len(sys.argv) != 7:
    print(usage)
    sys.exit(2)
path, top_name = sys.argv[1:3]
die = klayout.db.DBox(*(float(value) for value in sys.argv[3:7]))

print(f"check_views: reading {path}")
layout = klayout.db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    print(f"FAIL check_views gds: {path} does not read: {error}")
    sys.exit(1)

# Judge the top cell and its extent
# The SRAM cells are empty in the kit, so they are only counted.
tops = [cell.name for cell in layout.top_cells()]
box = layout.top_cells()[0].dbbox() if tops else klayout.db.DBox()
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
tolerance = 0.001
same = all(abs(a - b) <= tolerance for a, b in
           [(box.left, die.left), (box.bottom, die.bottom), (box.right, die.right), (box.top, die.top)])
print(f"check_views: {layout.cells()} cells, empty: {', '.join(empty) or 'none'}")
text = f"top cells {', '.join(tops) or 'none'}, extent {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f}) against the die {die.width():.3f} x {die.height():.3f} um"
if tops == [top_name] and same:
    print(f"PASS check_views gds: {text}")
else:
    print(f"FAIL check_views gds: {text}")
    sys.exit(1)
