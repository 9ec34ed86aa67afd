# ============================================================================
# drc_windows.py : cut a GDS into windows for flow/checks/drc_whole.py
# ============================================================================
# Usage: klayout -b -r drc_windows.py -rd gds=GDS -rd out=FOLDER
#                -rd window=UM -rd halo=UM
# Writes FOLDER/windowN.gds, each the top cell clipped to a window of the die
# grown by the halo on every side, and FOLDER/windows.txt with one line
# "windowN.gds XMIN YMIN XMAX YMAX" (um) per window, giving the window
# without its halo. The windows tile the top cell's bounding box. The clip
# keeps the original coordinates, and each window is written flat.

import os
import pya

gds = globals().get("gds")
out = globals().get("out")
if not gds or not out:
    raise RuntimeError("drc_windows.py: give -rd gds=GDS -rd out=FOLDER")
window = float(globals().get("window") or 20.0)
halo = float(globals().get("halo") or 1.0)

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError(f"drc_windows.py: {gds} has {len(tops)} top cells")
top = tops[0]
box = top.dbbox()
columns = max(1, int(-(-box.width() // window)))
rows = max(1, int(-(-box.height() // window)))
os.makedirs(out, exist_ok=True)
lines = []
for row in range(rows):
    for column in range(columns):
        x0 = box.left + column * window
        y0 = box.bottom + row * window
        core = pya.DBox(x0, y0, min(x0 + window, box.right), min(y0 + window, box.top))
        grown = core.enlarged(halo, halo)
        clipped = layout.clip(top.cell_index(), grown)
        clipped_cell = layout.cell(clipped)
        clipped_cell.name = top.name
        # Flat, so that the deck gives every marker in the die's frame and the
        # cells cut at the halo's edge, whose markers lie in the halo, are no
        # cells of their own
        clipped_cell.flatten(-1, True)
        name = f"window{len(lines)}.gds"
        options = pya.SaveLayoutOptions()
        options.select_cell(clipped)
        layout.write(os.path.join(out, name), options)
        lines.append(f"{name} {core.left:.4f} {core.bottom:.4f} {core.right:.4f} {core.top:.4f}")
        # Drop the clip and the clipped variants of its cells, which nothing else uses
        layout.prune_cell(clipped, -1)
with open(os.path.join(out, "windows.txt"), "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"drc_windows.py: {len(lines)} windows of {window} um with a halo of {halo} um")
