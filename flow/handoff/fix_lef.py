import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef import read_macro, read_rules, reserved_bands

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--rules", required=True, nargs="+", help="rules.tcl and tracks.tcl")
parser.add_argument("--macro", default="drumlin_tas")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

for path in [arguments.lef, arguments.gds] + arguments.rules:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit("missing input %s" % path)

macro = read_macro(arguments.lef)
if macro.get("name") != arguments.macro:
    sys.exit("%s holds macro %s, not %s" % (arguments.lef, macro.get("name"), arguments.macro))
values, tracks = read_rules(arguments.rules)
width, height = macro["size"]
reserved_layer, bands = reserved_bands(values, height)
text = open(arguments.lef).read()
if len(re.findall(r"^\s*OBS\b", text, re.M)) != 1:
    sys.exit("%s has no single OBS section" % arguments.lef)

# The abstract blocks the reserved layer over the whole die. The chip routes its link-status and slow-control
# nets on the reserved tracks, so each track is opened by its keep-out on both sides.
obstructions = {layer: list(rects) for layer, rects in macro["obs"].items()}
opened = []
for rect in obstructions.get(reserved_layer, []):
    pieces = [rect]
    for low, high in bands:
        kept = []
        for x1, y1, x2, y2 in pieces:
            if high <= y1 or low >= y2:
                kept.append((x1, y1, x2, y2))
                continue
            if low > y1:
                kept.append((x1, y1, x2, low))
            if high < y2:
                kept.append((x1, high, x2, y2))
        pieces = kept
    opened.extend(pieces)
obstructions[reserved_layer] = opened

# The abstract leaves TopMetal1 to the pins, as the station needs. The top's own TopMetal1 outside its supply
# pins (the stations' supply stripes among it) is blocked instead, so that the chip's grid can't short to it.
layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
if top.name != arguments.macro:
    sys.exit("%s holds top cell %s, not %s" % (arguments.gds, top.name, arguments.macro))
dbu = layout.dbu
supply_layer = "TopMetal1"
drawn = db.Region(top.begin_shapes_rec(layout.layer(126, 0)))
pins = db.Region()
for pin in macro["pins"].values():
    for layer, rect in pin["rects"]:
        if layer == supply_layer:
            pins.insert(db.Box(*(round(value / dbu) for value in rect)))
blocked = (drawn - pins).merged()
supply_obstructions = []
for trapezoid in blocked.decompose_trapezoids_to_region().each():
    box = trapezoid.bbox()
    supply_obstructions.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
obstructions[supply_layer] = obstructions.get(supply_layer, []) + supply_obstructions

lines = ["  OBS"]
for layer in sorted(obstructions, key=lambda name: (name.startswith("TopMetal"), name)):
    lines.append("    LAYER %s ;" % layer)
    for rect in obstructions[layer]:
        lines.append("     RECT  %s ;" % " ".join("%.3f" % value for value in rect))
lines.append("  END")
text = re.sub(r"^\s*OBS\b.*?^\s*END\s*$", "\n".join(lines), text, count=1, flags=re.S | re.M)
with open(arguments.out, "w") as stream:
    stream.write(text)
print("%s: %s opened on %d reserved tracks in %d obstructions, %d %s obstructions added"
      % (arguments.out, reserved_layer, len(bands), len(opened), len(supply_obstructions), supply_layer))
