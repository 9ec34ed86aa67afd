# ============================================================================
# drc_cases.py : two small layouts for the whole-die DRC check
# ============================================================================
# Usage: klayout -b -r tests/cases/drc_cases.py -rd folder=FOLDER
# Writes FOLDER/drc_bad.gds and FOLDER/drc_good.gds, each a top cell "case".
#
# drc_bad.gds holds faults that the flow's deck does not mark and that
# flow/checks/drc_short_edges.drc must:
#   - two M1 wires of 18 nm x 400 nm whose long sides stand 15 nm apart
#     (M1.S.1), at (0.2, 0.0255) um;
#   - the same on M2 (M2.S.1), at (1.2, 0.0255) um;
#   - an M3 U whose arms' long sides stand 15 nm apart, a notch (M3.S.1),
#     at (2.2, 0.0255) um;
#   - an M1 wire whose line end stands 15 nm from the long side of another
#     (M1.S.1 as the project's deck names any gap under 18 nm), at
#     (3.009, 0.0255) um;
# and one that the flow's deck marks: an M6 L, a bend (M6.AUX.3).
# drc_good.gds holds the same M1 to M3 shapes with gaps of 18 nm between
# long sides and 40 nm at the line end, and no M6.

import pya as db


def write(path, gap, end_gap, bend):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("case")
    m1, m2, m3, m6 = (layout.layer(n, 0) for n in (19, 20, 30, 60))
    width, length = 0.018, 0.4
    for layer, x in ((m1, 0.0), (m2, 1.0)):
        top.shapes(layer).insert(db.DBox(x, 0.0, x + length, width))
        top.shapes(layer).insert(db.DBox(x, width + gap, x + length, 2 * width + gap))
    x, y = 2.0, 2 * width + gap
    top.shapes(m3).insert(db.DPolygon([
        db.DPoint(x, 0), db.DPoint(x + length + width, 0), db.DPoint(x + length + width, y),
        db.DPoint(x, y), db.DPoint(x, width + gap), db.DPoint(x + length, width + gap),
        db.DPoint(x + length, width), db.DPoint(x, width)]))
    top.shapes(m1).insert(db.DBox(2.8, 0.0, 3.2, width))
    top.shapes(m1).insert(db.DBox(3.0, width + end_gap, 3.0 + width, width + end_gap + length))
    if bend:
        top.shapes(m6).insert(db.DPolygon([
            db.DPoint(4.0, 0), db.DPoint(5.0, 0), db.DPoint(5.0, 0.032),
            db.DPoint(4.032, 0.032), db.DPoint(4.032, 1.0), db.DPoint(4.0, 1.0)]))
    layout.write(path)


folder = globals().get("folder")
if not folder:
    raise SystemExit("drc_cases.py: give -rd folder=FOLDER")
write(f"{folder}/drc_bad.gds", 0.015, 0.015, True)
write(f"{folder}/drc_good.gds", 0.018, 0.040, False)
