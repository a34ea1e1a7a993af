"""Reads the report of the GDS antenna check (flow/reports/antenna/antenna_check.sh) and judges it.

Each marker is a gate whose net, summed over the layers up to the one named, has more metal (or via) area per
gate area than the limit without a diode. A marker whose ratio is at most --stand is listed as standing; any
other marker, a marker without its ratio, or a report that lacks a category of the deck fails.

usage: antenna_markers.py REPORT.lyrdb --gds GDS --top CELL [--stand 220] [--markers OUT.tsv]
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO = {f"Ant.b_{m}": s for m, s in zip(METALS, METAL_SUMS)}
RATIO.update({f"Ant.d_{v}": s for v, s in zip(VIAS, VIA_SUMS)})
# the categories that the deck copy writes; the with-diode ones stay empty, since every gate is judged without
EXPECTED = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + list(RATIO) + \
    [f"Ant.e_{m}" for m in METALS] + [f"Ant.f_{v}" for v in VIAS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--stand", type=float, default=220.0)
    parser.add_argument("--markers")
    args = parser.parse_args()

    def fail(text):
        print(f"FAIL antenna: {text}")
        sys.exit(1)

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"can't read {args.report}: {error}")
    categories = root.find("categories")
    if categories is None:
        fail(f"{args.report} has no categories")
    names = [c.findtext("name") for c in categories.findall("category")]
    missing = [n for n in EXPECTED if n not in names]
    if missing:
        fail(f"the report lacks the categories {', '.join(missing)}")
    unknown = [n for n in names if n not in EXPECTED]
    if unknown:
        fail(f"the report has categories that this reader does not know: {', '.join(unknown)}")

    rows = []
    items = root.find("items")
    if items is None:
        fail(f"{args.report} has no items section")
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: "):
                points = [tuple(float(c) for c in p.split(","))
                          for p in text[len("polygon: ("):-1].split(";")]
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                polygon = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            elif text:
                fail(f"unparsed value in {category}: {text}")
        if category not in EXPECTED:
            fail(f"a marker in an unknown category {category}")
        name = RATIO.get(category)
        ratio = values.get(name) if name else None
        if name and ratio is None:
            fail(f"a marker in {category} has no value {name}")
        rows.append((category, cell, polygon, ratio))

    failing = [r for r in rows if r[3] is None or r[3] > args.stand]
    standing = [r for r in rows if r[3] is not None and r[3] <= args.stand]
    if args.markers:
        with open(args.markers, "w") as out:
            out.write("category\tcell\tx_um\ty_um\tratio\tverdict\n")
            for category, cell, at, ratio in sorted(rows, key=lambda r: -(r[3] or 1e9)):
                x, y = at if at else (float("nan"), float("nan"))
                verdict = "stands" if ratio is not None and ratio <= args.stand else "fails"
                out.write(f"{category}\t{cell}\t{x:.3f}\t{y:.3f}\t{'' if ratio is None else f'{ratio:.1f}'}\t{verdict}\n")

    print(f"antenna check of {args.gds} (top cell {args.top}): {len(rows)} gate markers over the limits without a "
          f"diode (metal 200, via 20), {len(standing)} at a ratio of at most {args.stand:g}")
    for category in EXPECTED:
        these = [r for r in rows if r[0] == category]
        if these:
            worst = max((r[3] for r in these if r[3] is not None), default=None)
            print(f"  {category}: {len(these)} markers" + (f", worst ratio {worst:.1f}" if worst is not None else ""))
    for category, cell, at, ratio in sorted(failing, key=lambda r: -(r[3] or 1e9))[:20]:
        where = f"({at[0]:.2f}, {at[1]:.2f}) um in {cell}" if at else f"in {cell}"
        print(f"  fails: {category} ratio {'unknown' if ratio is None else f'{ratio:.1f}'} at the gate {where}")
    if failing:
        print(f"FAIL antenna: {len(failing)} markers over {args.stand:g} or without a ratio")
        sys.exit(1)
    print(f"PASS antenna: no marker over {args.stand:g}"
          + (f"; {len(standing)} markers stand between the limit and {args.stand:g}" if standing else ""))


if __name__ == "__main__":
    main()
