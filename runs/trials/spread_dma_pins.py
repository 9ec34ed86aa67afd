#!/usr/bin/env python3
# ============================================================================
# spread_dma_pins.py : the bank abstract with its DMA pins spread (top-18)
# ============================================================================
"""usage: spread_dma_pins.py IN.lef OUT.lef

Writes a copy of the bank's LEF abstract in which the DMA pins (dma_data,
dma_row, dma_half, dma_valid) keep their order, layer and shape but stand
evenly over the DMA band of the north edge, 38.3 to 107.5 um, on the M5
tracks that no other pin is within 0.1 um of. Trial top-18 only: it judges
the top's floorplan with the pins spread before the bank's own pin plan is
changed; the bank's layout and timing views are not rebuilt."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(  PIN (\S+)\n.*?LAYER M5 ;\n\s+RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)( ;)",
                     re.S)
pins = [(match.group(2), (float(match.group(3)) + float(match.group(5))) / 2)
        for match in pattern.finditer(text)]
dma = sorted((x, name) for name, x in pins if name.startswith("dma_"))
others = [x for name, x in pins if not name.startswith("dma_")]
if len(dma) != 266:
    sys.exit(f"spread_dma_pins.py: {len(dma)} DMA pins on M5, expected 266")

# M5 tracks of the bank: 0.060 + 0.048 k
low, high = 38.3, 107.5
tracks = [round(0.060 + 0.048 * k, 3) for k in range(int(low / 0.048) - 2, int(high / 0.048) + 2)]
tracks = [t for t in tracks if low - 0.01 <= t <= high and all(abs(t - o) > 0.1 for o in others)]
step = (len(tracks) - 1) / (len(dma) - 1)
chosen = [tracks[round(i * step)] for i in range(len(dma))]
if len(set(chosen)) != len(dma):
    sys.exit("spread_dma_pins.py: two pins on one track")
new_x = {name: chosen[i] for i, (x, name) in enumerate(dma)}


def replace(match):
    name = match.group(2)
    if name not in new_x:
        return match.group(0)
    x0, x1 = float(match.group(3)), float(match.group(5))
    half, centre = (x1 - x0) / 2, new_x[name]
    return (f"{match.group(1)}{centre - half:.3f} {match.group(4)} "
            f"{centre + half:.3f} {match.group(6)}{match.group(7)}")


text, count = pattern.subn(replace, text)
open(target, "w").write(text)
print(f"spread_dma_pins.py: {len(dma)} DMA pins from {chosen[0]:.3f} to {chosen[-1]:.3f} um, "
      f"about {(chosen[-1] - chosen[0]) / (len(dma) - 1):.3f} um apart")
