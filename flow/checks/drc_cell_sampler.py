# ============================================================================
# drc_cell_sampler.py : every cell of the kit's libraries, each on its own
# ============================================================================
# Usage: klayout -b -r drc_cell_sampler.py -rd gds=LIB1.gds,LIB2.gds,... -rd out=GDS
# Writes GDS with a top cell "sampler" that holds one instance of every top
# cell of the given libraries, 2 um apart, so that a deck run on it marks
# what the kit's cell layouts alone break (flow/checks/drc_stock_rules.sh).

import pya

libraries = [path for path in (globals().get("gds") or "").split(",") if path]
out = globals().get("out")
if not libraries or not out:
    raise RuntimeError("drc_cell_sampler.py: give -rd gds=LIB.gds,... -rd out=GDS")

layout = pya.Layout()
for path in libraries:
    layout.read(path)
cells = sorted(layout.top_cells(), key=lambda cell: cell.name)
sampler = layout.create_cell("sampler")
x, y, row_height, columns = 0.0, 0.0, 0.0, 20
for count, cell in enumerate(cells):
    box = cell.dbbox()
    sampler.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(x - box.left, y - box.bottom)))
    x += box.width() + 2.0
    row_height = max(row_height, box.height())
    if (count + 1) % columns == 0:
        x, y, row_height = 0.0, y + row_height + 2.0, 0.0
options = pya.SaveLayoutOptions()
options.select_cell(sampler.cell_index())
layout.write(out, options)
print(f"drc_cell_sampler.py: {len(cells)} cells from {len(libraries)} libraries")
