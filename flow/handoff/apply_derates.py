#!/usr/bin/env python3
"""Adds to each setup and hold arc of a timing view what the derates take from the block's worst check.

usage: apply_derates.py VIEW.lib DERATES [--out FILE]

DERATES is the table of flow/handoff/view_derates.tcl: input, clock port, check kind, and the slack that
the derates cost, in ns. An arc without a row is left as written and listed: the reset ports, whose paths
the SDC bounds by a maximum delay instead of a check, and the test controls, which it leaves unconstrained.
"""
import argparse
import re
import sys

KINDS = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold",
         "recovery_rising": "recovery", "recovery_falling": "recovery", "removal_rising": "removal",
         "removal_falling": "removal"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view")
    parser.add_argument("derates")
    parser.add_argument("--out")
    args = parser.parse_args()

    costs = {}
    for line in open(args.derates):
        port, clock, kind, cost = line.rstrip("\n").split("\t")
        costs[(port, clock, kind)] = float(cost)
    lines = open(args.view).read().split("\n")
    pin = related = kind = None
    used, missing, shifted = set(), [], 0
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("(.+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*related_pin : "(.+)";', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r'\s*timing_type : (\w+);', line)
        if match:
            kind = KINDS.get(match.group(1))
            if kind is not None:
                key = (pin, related, kind)
                # the timer may call a setup arc's check recovery, and the reverse
                if key not in costs:
                    alternative = {"setup": "recovery", "recovery": "setup", "hold": "removal",
                                   "removal": "hold"}[kind]
                    key = (pin, related, alternative)
                if key not in costs:
                    missing.append("%s %s %s" % (pin, related, kind))
                    kind = None
                else:
                    used.add(key)
                    cost = costs[key]
            continue
        if kind is not None and re.match(r'\s*(rise|fall)_constraint', line):
            match = re.match(r'(\s*values\(")([^"]+)("\);.*)', lines[number + 1])
            if not match:
                sys.exit("%s:%d: a constraint without a one-line values table" % (args.view, number + 2))
            values = ",".join("%.5f" % (float(value) + cost) for value in match.group(2).split(","))
            lines[number + 1] = match.group(1) + values + match.group(3)
            shifted += 1
        if re.match(r'\s*timing\(\)', line):
            kind = None
    unused = sorted(set(costs) - used)
    print("%d check tables shifted, %d arcs without a row, %d rows without an arc" % (shifted, len(missing), len(unused)))
    for item in missing:
        print("  arc left as written: %s" % item)
    for item in unused[:10]:
        print("  row without an arc: %s" % " ".join(item))
    if not shifted:
        sys.exit(1)
    with open(args.out or args.view, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
