#!/usr/bin/env python3
# one level's rows of the sign-off record, rewritten from a run's report.json
import csv
import json
import sys

level, report = sys.argv[1], sys.argv[2]
path = sys.argv[3] if len(sys.argv) > 3 else "runs/signoff.csv"
figures = json.load(open(report))["figures"]
with open(path) as file:
    rows = list(csv.reader(file))
header, body = rows[0], rows[1:]
missing = [row[1] for row in body if row[0] == level and row[1] not in figures]
if missing:
    sys.exit("figures missing from %s: %s" % (report, ", ".join(missing)))
for row in body:
    if row[0] == level:
        row[2] = "%.6g" % figures[row[1]]
with open(path, "w", newline="") as file:
    writer = csv.writer(file, lineterminator="\n")
    writer.writerow(header)
    writer.writerows(body)
