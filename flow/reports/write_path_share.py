"""Share of the write path's cell area that lies in the area planned for it (west column and channel below SRAM 0)."""

import argparse
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--plan", required=True)
args = parser.parse_args()

boxes = []
for line in open(args.plan):
    if line.startswith("set ::plan_region_boxes"):
        boxes = [[float(value) for value in box.split()] for box in re.findall(r"\{([\d. ]+)\}", line)]
if not boxes:
    raise SystemExit("no planned write-path area in " + args.plan)

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

inside = 0.0
total = 0.0
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    if ".u_fifo/" not in name and ".u_crossing/" not in name:
        continue
    box = inst.getBBox()
    area = box.getDX() * box.getDY() / dbu / dbu
    centre_x = (box.xMin() + box.xMax()) / 2 / dbu
    centre_y = (box.yMin() + box.yMax()) / 2 / dbu
    total += area
    if any(x1 <= centre_x <= x2 and y1 <= centre_y <= y2 for x1, y1, x2, y2 in boxes):
        inside += area

if total == 0:
    raise SystemExit("no write-path cells found")
planned = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in boxes)
print(f"write path cell area {total:.0f} um2, {100 * inside / total:.1f}% inside the planned {planned:.0f} um2")
