#!/usr/bin/env python3
# ============================================================================
# pin_spans.py : signal pins of a LEF abstract by edge and interface
# ============================================================================
"""Print the signal pins of one macro in a LEF abstract as a reStructuredText
table: for each die edge and port group, the number of pins, their layers
and their span along the edge from the south-west corner.

usage: pin_spans.py LEF [MACRO]

Every signal pin must lie on an edge of the outline, and every port must
fall in one of the groups below; anything else stops the script.
"""
import re
import sys

GROUPS = [
    ("``view_*``", r"view_"),
    ("``offs_*``", r"offs_"),
    ("``data_*``", r"data_"),
    ("``dma_*``", r"dma_"),
    ("``clk``, ``rst_n``", r"(clk|rst_n)$"),
    ("``apb_p*``, ``apb_clk``, ``apb_rst_n``", r"apb_"),
    ("``scan_*``", r"scan_"),
]


def read_macro(path, name):
    text = open(path).read()
    blocks = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    for macro, body in blocks:
        if name is None or macro == name:
            return macro, body
    sys.exit(f"pin_spans.py: no macro {name} in {path}")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    macro, body = read_macro(sys.argv[1], sys.argv[2] if len(sys.argv) == 3 else None)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    if not size:
        sys.exit("pin_spans.py: the macro has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    rows = {}
    pins = re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M)
    if not pins:
        sys.exit("pin_spans.py: the macro has no pins")
    for pin, text in pins:
        if re.search(r"USE (POWER|GROUND)", text):
            continue
        layer, rect = None, None
        for line in text.splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found and rect is None:
                rect = [float(v) for v in found.groups()]
                rect_layer = layer
        if rect is None:
            sys.exit(f"pin_spans.py: pin {pin} has no shape")
        x0, y0, x1, y1 = rect
        if x0 <= 0.001:
            edge, along = "west", (y0 + y1) / 2
        elif x1 >= width - 0.001:
            edge, along = "east", (y0 + y1) / 2
        elif y0 <= 0.001:
            edge, along = "south", (x0 + x1) / 2
        elif y1 >= height - 0.001:
            edge, along = "north", (x0 + x1) / 2
        else:
            sys.exit(f"pin_spans.py: pin {pin} is not on the outline's edge")
        base = pin.split("[")[0]
        group = next((label for label, pattern in GROUPS if re.match(pattern, base)), None)
        if group is None:
            sys.exit(f"pin_spans.py: pin {pin} is in no group")
        row = rows.setdefault((edge, group), {"pins": 0, "layers": set(), "spans": [], "names": []})
        row["pins"] += 1
        row["layers"].add(rect_layer)
        row["spans"].append(along)
        row["names"].append((pin, along))

    order = {"south": 0, "north": 1, "west": 2, "east": 3}
    lines = []
    for (edge, group), row in sorted(rows.items(), key=lambda item: (order[item[0][0]], min(item[1]["spans"]))):
        low, high = min(row["spans"]), max(row["spans"])
        if row["pins"] == 2:
            # Two single pins are given in the order of their names
            span = ", ".join(f"{along:.1f}" for _, along in sorted(row["names"]))
        else:
            span = f"{low:.1f} to {high:.1f}"
        lines.append((edge, group, str(row["pins"]), ", ".join(sorted(row["layers"])), span))
    widths = [max(len(h), *(len(line[i]) for line in lines))
              for i, h in enumerate(("Edge", "Ports", "Pins", "Layers", "Span (um)"))]
    rule = "  ".join("=" * w for w in widths)
    print(f"{macro}: {width:.3f} x {height:.3f} um, {sum(r['pins'] for r in rows.values())} signal pins")
    print()
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(("Edge", "Ports", "Pins", "Layers", "Span (um)"), widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(v.ljust(w) for v, w in zip(line, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
