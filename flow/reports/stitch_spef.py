#!/usr/bin/env python3
"""Boundary parasitics for flat timing: one SPEF net for each net that crosses a station's pins.

The top's SPEF carries the top's part of a boundary net, up to the station's pin, and the station's SPEF
carries the station's part, from its port. Read one after the other into a flat design, the top's net
replaces the station's on the same flat net and, having no driver of its own, leaves it with no wire at all.
This script joins the two parts at the pin: each top net that reaches a station pin is written again with
the station's port net spliced in, station pins named through the station instance, and the pin itself
turned into an internal node. Coupling capacitance is written to ground, as the timer treats it when it
reads a SPEF without keeping coupling.

usage: stitch_spef.py --top TOP.spef --station STATION.spef --instances u_station0 ... --out OUT.spef
"""
import argparse
import sys


def parse(path):
    """Header lines, unit values, name map, port nets by port name (station) and all nets in file order."""
    header, names, nets = [], {}, []
    units = {}
    section = "header"
    net = None
    with open(path) as stream:
        for raw in stream:
            line = raw.strip()
            if not line:
                continue
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "names"
                    continue
                if line.startswith("*PORTS") or line.startswith("*D_NET"):
                    section = "body"
                else:
                    header.append(line)
                    words = line.split()
                    if words[0] in ("*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER"):
                        units[words[0]] = words[1:]
                    continue
            if section == "names":
                if line.startswith("*") and not line.startswith("*PORTS") and not line.startswith("*D_NET"):
                    key, name = line.split(None, 1)
                    names[key] = name
                    continue
                section = "body"
            if line.startswith("*D_NET"):
                words = line.split()
                net = {"name": words[1], "conn": [], "cap": [], "res": []}
                nets.append(net)
                part = None
            elif net is None:
                continue
            elif line in ("*CONN", "*CAP", "*RES"):
                part = line[1:].lower()
            elif line.startswith("*END"):
                net = None
            elif part is not None:
                net[part].append(line.split())
    return header, units, names, nets


def resolve(token, names):
    """A name map reference, alone or before the delimiter, in full."""
    if not token.startswith("*"):
        return token
    head, sep, tail = token.partition(":")
    return names.get(head, head) + sep + tail


def is_own(node, key, pins):
    """Whether a node, in full, is one of the net's: an internal node of the net, or one of its pins or ports."""
    head, sep, tail = node.rpartition(":")
    return (sep and head == key and tail.isdigit()) or node in pins


def unit(units, key, path):
    words = units.get(key)
    if not words:
        sys.exit("%s: no %s line" % (path, key))
    scale = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}
    return float(words[0]) * scale[words[1].upper()]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--station", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top_header, top_units, top_names, top_nets = parse(args.top)
    _, station_units, station_names, station_nets = parse(args.station)
    for key in ("*DIVIDER", "*DELIMITER"):
        if top_units.get(key) != station_units.get(key) or top_units.get(key) is None:
            sys.exit("%s differs or is missing: top %s, station %s" % (key, top_units.get(key), station_units.get(key)))
    divider = top_units["*DIVIDER"][0]
    cap_scale = unit(station_units, "*C_UNIT", args.station) / unit(top_units, "*C_UNIT", args.top)
    res_scale = unit(station_units, "*R_UNIT", args.station) / unit(top_units, "*R_UNIT", args.top)

    # the station's port nets, by port name, with every name in full
    ports = {}
    for net in station_nets:
        port_conns = [conn for conn in net["conn"] if conn[0] == "*P"]
        if len(port_conns) == 1:
            ports[resolve(port_conns[0][1], station_names)] = net
        elif len(port_conns) > 1:
            sys.exit("station net %s joins %d ports" % (resolve(net["name"], station_names), len(port_conns)))

    instances = set(args.instances)
    stitched, missing, foreign = [], [], 0
    for net in top_nets:
        name = resolve(net["name"], top_names)
        splices = []
        for conn in net["conn"]:
            if conn[0] != "*I":
                continue
            instance, _, pin = resolve(conn[1], top_names).rpartition(":")
            if instance in instances:
                splices.append((instance, pin))
        if not splices:
            continue

        caps = {}
        resistors = []
        conns = []

        # the station pins become internal nodes numbered past the top's own
        hier_nodes, splice_nets = {}, []
        for index, (instance, pin) in enumerate(splices):
            node = "%s:%d" % (name, 1000000 * (index + 1) - 1)
            hier_nodes["%s:%s" % (instance, pin)] = node
            station_net = ports.get(pin)
            if station_net is None:
                missing.append("%s:%s" % (instance, pin))
            splice_nets.append((instance, pin, node, station_net))

        def add_cap(node, value, scale):
            caps[node] = caps.get(node, 0.0) + float(value) * scale

        # the top's part: its internal nodes keep their names, since the net keeps the top's name
        for conn in net["conn"]:
            full = resolve(conn[1], top_names)
            if conn[0] == "*I" and full in hier_nodes:
                continue
            conns.append([conn[0], full] + conn[2:])
        top_key = name
        top_pins = {resolve(conn[1], top_names) for conn in net["conn"]}
        for entry in net["cap"]:
            full = resolve(entry[1], top_names)
            if len(entry) == 4:
                foreign += 1
                if not is_own(full, top_key, top_pins):
                    full = resolve(entry[2], top_names)
            add_cap(hier_nodes.get(full, full), entry[-1], 1.0)
        for entry in net["res"]:
            first, second = (resolve(token, top_names) for token in entry[1:3])
            resistors.append((hier_nodes.get(first, first), hier_nodes.get(second, second), float(entry[3])))

        # each station's part, with its port as the joining node
        for index, (instance, pin, node, station_net) in enumerate(splice_nets):
            if station_net is None:
                continue
            prefix = instance + divider
            station_key = resolve(station_net["name"], station_names)
            offset = 1000000 * (index + 1)
            for conn in station_net["conn"]:
                if conn[0] == "*P":
                    continue
                full = prefix + resolve(conn[1], station_names)
                conns.append([conn[0], full] + conn[2:])
            station_pins = {resolve(conn[1], station_names) for conn in station_net["conn"]}
            for entry in station_net["cap"]:
                first = resolve(entry[1], station_names)
                if len(entry) == 4 and not is_own(first, station_key, station_pins):
                    first = resolve(entry[2], station_names)
                head, sep, tail = first.rpartition(":")
                if first == pin:
                    target = node
                elif sep and head == station_key and tail.isdigit():
                    target = "%s:%d" % (name, offset + int(tail))
                else:
                    target = prefix + first
                if len(entry) == 4:
                    foreign += 1
                add_cap(target, entry[-1], cap_scale)
            for entry in station_net["res"]:
                ends = []
                for token in entry[1:3]:
                    full = resolve(token, station_names)
                    head, sep, tail = full.rpartition(":")
                    if full == pin:
                        ends.append(node)
                    elif sep and head == station_key and tail.isdigit():
                        ends.append("%s:%d" % (name, offset + int(tail)))
                    else:
                        ends.append(prefix + full)
                resistors.append((ends[0], ends[1], float(entry[3]) * res_scale))
        stitched.append((name, conns, caps, resistors, len(splices)))

    if missing:
        print("%d station pins reached by a top net have no port net in the station's SPEF: %s"
              % (len(missing), " ".join(missing[:20])))
    with open(args.out, "w") as out:
        out.write("\n".join(top_header) + "\n\n")
        for name, conns, caps, resistors, count in stitched:
            out.write("*D_NET %s %.6g\n*CONN\n" % (name, sum(caps.values())))
            for conn in conns:
                out.write(" ".join(conn) + "\n")
            out.write("*CAP\n")
            for number, (node, value) in enumerate(caps.items(), 1):
                out.write("%d %s %.6g\n" % (number, node, value))
            out.write("*RES\n")
            for number, (first, second, value) in enumerate(resistors, 1):
                out.write("%d %s %s %.6g\n" % (number, first, second, value))
            out.write("*END\n\n")
    spliced = sum(count for *_, count in stitched)
    print("%d boundary nets, %d station pins joined, %d without a station net, %d coupling capacitors grounded"
          % (len(stitched), spliced - len(missing), len(missing), foreign))
    if not stitched:
        sys.exit("no top net reaches a station pin")


if __name__ == "__main__":
    main()
