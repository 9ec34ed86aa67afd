#!/usr/bin/env python3
# ============================================================================
# handoff_excerpt.py : LEF header, pin count and one Liberty arc
# ============================================================================

import re
import sys
from pathlib import Path

LEVELS = ("gather_bank", "decode_pack", "svd_top")
CORNERS = ("slow", "typical", "fast")
ARC_PIN = {"gather_bank": "ret_valid", "decode_pack": "data_tvalid", "svd_top": "data_tvalid"}
FILES = ("{0}.gds", "{0}.lef", "{0}.v", "{0}.spef", "{0}.scan_chains.txt",
         "{0}.func.sdc", "{0}.shift.sdc") + tuple("{0}_%s.lib" % corner for corner in CORNERS)


def fail(message):
    print("handoff_excerpt: " + message, file=sys.stderr)
    sys.exit(1)


def port_bits(netlist, level):
    text = netlist.read_text()
    start = re.search(r"^module\s+%s\b" % level, text, re.M)
    if not start:
        fail("%s has no module %s" % (netlist, level))
    body = text[start.end():text.index("endmodule", start.end())]
    bits = 0
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        bits += width * len(match.group(5).split(","))
    return bits


def lef_summary(lef, level):
    lines = lef.read_text().splitlines()
    header = []
    for line in lines:
        header.append(line)
        if line.strip().startswith("SIZE"):
            break
    else:
        fail("%s has no SIZE" % lef)
    if not any(line.strip() == "MACRO %s" % level for line in header):
        fail("%s holds no macro %s" % (lef, level))
    uses = [line.split()[1] for line in lines if line.strip().startswith("USE ")]
    signal = uses.count("SIGNAL")
    supply = uses.count("POWER") + uses.count("GROUND")
    return header, signal, supply


def liberty_arc(library, pin):
    text = library.read_text()
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    start = text.find('pin("%s")' % pin)
    if start < 0 or not voltage or not temperature:
        fail("%s has no pin %s or no operating point" % (library, pin))
    start = text.rfind("\n", 0, start) + 1
    block = text[start:text.index("\n    }", start) + 6]
    arc = re.search(r'related_pin : "(\w+)";\s*timing_type : (\w+);\s*cell_rise\(\w+\) \{\s*'
                    r'index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', block)
    if not arc:
        fail("%s has no clock-to-output arc at %s" % (library, pin))
    lines = block.splitlines()
    end = next(number for number, line in enumerate(lines) if "values(" in line)
    return lines[:end + 1], float(voltage.group(1)), float(temperature.group(1)), \
        float(arc.group(3).split(",")[0]), float(arc.group(4).split(",")[0])


def main():
    if len(sys.argv) != 2:
        fail("usage: handoff_excerpt.py HANDOFF/REVISION")
    folder = Path(sys.argv[1])

    for level in LEVELS:
        for name in FILES:
            path = folder / level / name.format(level)
            if not path.is_file() or path.stat().st_size == 0:
                fail("%s is missing or empty" % path)

    out = []
    rows = []
    for level in LEVELS:
        base = folder / level
        header, signal, supply = lef_summary(base / ("%s.lef" % level), level)
        bits = port_bits(base / ("%s.v" % level), level)
        if signal != bits:
            fail("%s.lef has %d signal pins, its netlist %d port bits" % (level, signal, bits))

        out.append("``{}`` abstract, {:,} signal pins (the netlist's {:,} port bits) and {} "
                   "supply pins:".format(level, signal, bits, supply))
        out.append("")
        out.append(".. code-block:: text")
        out.append("")
        out.extend(("    " + line).rstrip() for line in header)
        out.append("")

        arcs = {}
        for corner in CORNERS:
            arcs[corner] = liberty_arc(base / ("%s_%s.lib" % (level, corner)), ARC_PIN[level])
        lines = arcs["slow"][0]
        out.append("``%s_slow.lib``, clock-to-output arc of ``%s``:" % (level, ARC_PIN[level]))
        out.append("")
        out.append(".. code-block:: text")
        out.append("")
        out.extend(line for line in lines)
        out.append("")
        for corner in CORNERS:
            _, voltage, temperature, load, delay = arcs[corner]
            rows.append((level, ARC_PIN[level], corner, voltage, temperature, load, delay))

    out.append("The table gives the arc's rising delay at the smallest load in each corner.")
    out.append("")
    rule = "===============  ===============  =======  =======  ===========  =========  =========="
    out.append(rule)
    out.append("Level            Pin              Corner   Voltage  Temperature  Load (fF)  Delay (ps)")
    out.append(rule)
    for level, pin, corner, voltage, temperature, load, delay in rows:
        out.append("%-15s  %-15s  %-7s  %-7s  %-11s  %-9s  %s" % (
            "``%s``" % level, "``%s``" % pin, corner,
            "%.2f V" % voltage, "%g C" % temperature, "%.2f" % load, "{:,.1f}".format(delay)))
    out.append(rule)
    print("\n".join(out))


if __name__ == "__main__":
    main()
