import fnmatch
import sys

import klayout.db as db

gds, design, report = sys.argv[1:4]
allowed_empty = sys.argv[4:]

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if design not in tops:
    sys.exit(f"{gds}: no top cell {design}, top cells are {' '.join(tops) or 'none'}")
top = layout.cell(design)
box = top.dbbox()
if box.empty() or box.width() * box.height() <= 0:
    sys.exit(f"{gds}: top cell {design} has no area")

# Every cell under the top must carry shapes, apart from abstracts that the
# stream-out left empty on purpose.
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.bbox().empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed_empty):
        empty.append(cell.name)
if empty:
    sys.exit(f"{gds}: {len(empty)} cells under {design} are empty, such as {' '.join(sorted(empty)[:5])}")

with open(report, "w") as out:
    out.write(f"{gds}: top cell {design}, {box.width():.3f} x {box.height():.3f} um, "
              f"{len(top.called_cells())} cells under it, top cells {' '.join(tops)}\n")
