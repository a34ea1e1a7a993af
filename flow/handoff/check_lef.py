import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef import read_macro, read_rules, reserved_bands

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--rules", required=True, nargs="+", help="rules.tcl and tracks.tcl")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

for path in [arguments.lef, arguments.gds] + arguments.rules:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        print("missing input %s\nFAIL" % path)
        sys.exit(1)

# GDS layers of the kit: drawing, pin and label purposes
gds_layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
values, tracks = read_rules(arguments.rules)
signal_layers = values["signal_layers"].split()
supply_layer = "TopMetal1"

macro = read_macro(arguments.lef)
layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
dbu = layout.dbu
if top.name != macro.get("name"):
    print("GDS top cell %s is not the LEF macro %s\nFAIL" % (top.name, macro.get("name")))
    sys.exit(1)
width, height = macro["size"]
die = db.Box(0, 0, round(width / dbu), round(height / dbu))
results = []


def box(rect):
    return db.Box(*(round(value / dbu) for value in rect))


def microns(item):
    if not isinstance(item, db.Box):
        item = item.bbox()
    return "(%.3f %.3f %.3f %.3f)" % (item.left * dbu, item.bottom * dbu, item.right * dbu, item.top * dbu)


def layer_index(number, purpose):
    index = layout.find_layer(number, purpose)
    return index if index is not None else layout.layer(number, purpose)


def check(name, faults, detail=""):
    results.append((name, faults, detail))


def sample(boxes, count=5):
    return " ".join(microns(item) for item in list(boxes)[:count])


signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
supply_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}

# signal pins on the die edges, on the sides that the floorplan gives them
sides = {"link_": "west", "out_": "east", "s_axi_": "east"}
faults = []
for name, pin in sorted(signal_pins.items()):
    for layer, rect in pin["rects"]:
        shape = box(rect)
        edges = {"west": shape.left == die.left, "east": shape.right == die.right,
                 "south": shape.bottom == die.bottom, "north": shape.top == die.top}
        if not die.contains(shape.p1) or not die.contains(shape.p2) or not any(edges.values()):
            faults.append("%s %s %s off the edge" % (name, layer, microns(shape)))
        for prefix, side in sides.items():
            if name.startswith(prefix) and not edges[side]:
                faults.append("%s not on the %s edge" % (name, side))
    if not pin["rects"]:
        faults.append("%s has no shape" % name)
check("signal pins on the die edges (%d pins)" % len(signal_pins), faults)

# signal pins against the GDS pin shapes and labels
faults = []
gds_pins = {}
for layer in signal_layers:
    pins = layer_index(gds_layers[layer], 2)
    labels = layer_index(gds_layers[layer], 25)
    shapes = [shape.box for shape in top.shapes(pins).each() if shape.is_box()]
    for label in top.shapes(labels).each():
        if not label.is_text():
            continue
        point = label.text_trans.disp
        inside = [shape for shape in shapes if shape.contains(db.Point(point.x, point.y))]
        if not inside:
            faults.append("label %s on %s outside every pin shape" % (label.text_string, layer))
        for shape in inside:
            gds_pins.setdefault(label.text_string, set()).add((layer, (shape.left, shape.bottom, shape.right, shape.top)))
for name, pin in sorted(signal_pins.items()):
    lef_shapes = {(layer, tuple(getattr(box(rect), side) for side in ("left", "bottom", "right", "top"))) for layer, rect in pin["rects"]}
    if name not in gds_pins:
        faults.append("%s has no labelled pin shape in the GDS" % name)
    elif lef_shapes != gds_pins[name]:
        faults.append("%s differs: LEF %s, GDS %s" % (name, sorted(lef_shapes), sorted(gds_pins[name])))
for name in sorted(set(gds_pins) - set(signal_pins)):
    faults.append("GDS pin %s is not in the LEF" % name)
check("signal pins match the GDS pin shapes and labels (%d in the GDS)" % len(gds_pins), faults)

# supply pins on TopMetal1
faults = []
supply_index = gds_layers[supply_layer]
gds_supply = db.Region(top.shapes(layer_index(supply_index, 2)))
declared = db.Region()
for use in ("POWER", "GROUND"):
    pins = [name for name, pin in supply_pins.items() if pin["use"] == use]
    if not pins:
        faults.append("no %s pin" % use)
    for name in pins:
        rects = [box(rect) for layer, rect in supply_pins[name]["rects"] if layer == supply_layer]
        if not rects:
            faults.append("%s has no %s shape" % (name, supply_layer))
            continue
        region = db.Region()
        for rect in rects:
            region.insert(rect)
        declared += region
        outside = region - gds_supply
        if not outside.is_empty():
            faults.append("%s shapes not drawn as pins in the GDS: %s" % (name, sample(outside.each())))
        labels = [label for label in top.shapes(layer_index(supply_index, 25)).each() if label.is_text() and label.text_string == name]
        if not any(region.interacting(db.Region(db.Box(label.text_trans.disp.x, label.text_trans.disp.y,
                                                         label.text_trans.disp.x + 1, label.text_trans.disp.y + 1))).count()
                   for label in labels):
            faults.append("%s has no label on its shapes" % name)
undeclared = gds_supply - declared
if not undeclared.is_empty():
    faults.append("GDS supply pin shapes missing from the LEF: %s" % sample(undeclared.each()))
check("%s supply pins present and matching the GDS (%s)" % (supply_layer, ", ".join(sorted(supply_pins))), faults)

# the rest of TopMetal1, the stations' supply stripes among it, under obstructions
supply_blocked = declared + db.Region([box(rect) for rect in macro["obs"].get(supply_layer, [])])
hidden = db.Region(top.begin_shapes_rec(layer_index(supply_index, 0))) - supply_blocked
check("every %s shape of the layout a supply pin or obstruction" % supply_layer,
      [] if hidden.is_empty() else ["%d shapes over %.0f um2 neither pin nor obstruction, for example %s"
                                    % (hidden.count(), hidden.area() * dbu * dbu, sample(hidden.each(), 3))])

# every signal layer blocked over the stations, the cells and the top's own wiring
reserved_layer, bands = reserved_bands(values, height)
band_region = db.Region()
for low, high in bands:
    band_region.insert(db.Box(die.left, round(low / dbu), die.right, round(high / dbu)))
band_region &= db.Region(die)
footprints = db.Region()
drawn_boxes = {layer: db.Region() for layer in signal_layers}
indices = {layer: layer_index(gds_layers[layer], 0) for layer in signal_layers}
cell_boxes = {}
for instance in top.each_inst():
    cell = instance.cell
    if cell.cell_index() not in cell_boxes:
        cell_boxes[cell.cell_index()] = {layer: cell.bbox(indices[layer]) for layer in signal_layers}
    for layer, part in cell_boxes[cell.cell_index()].items():
        if not part.empty():
            drawn_boxes[layer].insert(part.transformed(instance.cplx_trans))
    if not cell.name.lower().startswith("via"):
        footprints.insert(instance.bbox() & die)
footprints.merge()
station_count = sum(1 for instance in top.each_inst() if instance.cell.name == "tas_station")
faults = []
for layer in signal_layers:
    blocked = db.Region()
    for rect in macro["obs"].get(layer, []):
        blocked.insert(box(rect))
    for pin in macro["pins"].values():
        for pin_layer, rect in pin["rects"]:
            if pin_layer == layer:
                blocked.insert(box(rect))
    needed = footprints + db.Region(top.shapes(indices[layer])) + drawn_boxes[layer]
    if layer == reserved_layer:
        needed -= band_region
    open_area = needed - blocked
    if not open_area.is_empty():
        faults.append("%s open over %.1f um2 of the block, for example %s" % (layer, open_area.area() * dbu * dbu, sample(open_area.each(), 3)))
check("every signal layer blocked over the %d stations, the cells and the wiring" % station_count, faults)

# reserved tracks open on their layer, in the LEF and in the layout
faults = []
pitch = float(values["reserved_pitch"])
layer_tracks = tracks.get(reserved_layer, {})
if not layer_tracks or abs(pitch / layer_tracks["y_pitch"] - round(pitch / layer_tracks["y_pitch"])) > 1e-6 or layer_tracks["y_offset"] != 0:
    faults.append("reserved pitch %.3f is not a whole number of %s tracks %s" % (pitch, reserved_layer, layer_tracks))
lef_blocked = db.Region()
for rect in macro["obs"].get(reserved_layer, []):
    lef_blocked.insert(box(rect))
for pin in macro["pins"].values():
    for pin_layer, rect in pin["rects"]:
        if pin_layer == reserved_layer:
            lef_blocked.insert(box(rect))
closed = band_region & lef_blocked
if not closed.is_empty():
    tracks_closed = sum(1 for low, high in bands
                        if not (db.Region(db.Box(die.left, round(low / dbu), die.right, round(high / dbu))) & lef_blocked).is_empty())
    faults.append("LEF blocks %d of %d reserved %s tracks, for example %s" % (tracks_closed, len(bands), reserved_layer, sample(closed.each(), 2)))
drawn = db.Region(top.begin_shapes_rec(layer_index(gds_layers[reserved_layer], 0))) & band_region
if not drawn.is_empty():
    faults.append("the layout has %d %s shapes within %.2f um of a reserved track, for example %s"
                  % (drawn.count(), reserved_layer, float(values["reserved_keepout"]), sample(drawn.each(), 3)))
check("%s open on the %d reserved tracks (pitch %.2f um, keep-out %.2f um)" % (reserved_layer, len(bands), pitch, float(values["reserved_keepout"])), faults)

# verdict
failed = False
lines = []
for name, faults, detail in results:
    lines.append("%s: %s" % ("FAIL" if faults else "PASS", name))
    lines.extend("  " + fault for fault in faults[:10])
    if len(faults) > 10:
        lines.append("  and %d more" % (len(faults) - 10))
    failed = failed or bool(faults)
lines.append("FAIL" if failed else "PASS")
with open(arguments.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
