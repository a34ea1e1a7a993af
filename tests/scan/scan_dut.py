#!/usr/bin/env python3
import argparse
import re
import sys

STATION_CHAINS = 8
SCAN_PREFIX = "sg13g2_sdf"
PLAIN_FLOPS = ("sg13g2_dfrbp",)

module_start = re.compile(r"^\s*module\s+(\S+)\s*\(")
port_line = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
instance_line = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(")


def read_modules(paths):
    modules = {}
    for path in paths:
        current = None
        with open(path) as netlist:
            for line in netlist:
                match = module_start.match(line)
                if match:
                    current = {"ports": [], "cells": {}}
                    modules[match.group(1)] = current
                    continue
                if current is None:
                    continue
                if line.strip().startswith("endmodule"):
                    current = None
                    continue
                match = port_line.match(line)
                if match:
                    direction, msb, lsb, name = match.groups()
                    width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                    current["ports"].append((direction, name, width))
                    continue
                match = instance_line.match(line)
                if match:
                    cell = match.group(1)
                    current["cells"][cell] = current["cells"].get(cell, 0) + 1
    return modules


def flop_counts(module):
    scan = sum(count for cell, count in module["cells"].items() if cell.startswith(SCAN_PREFIX))
    plain = sum(count for cell, count in module["cells"].items() if cell.startswith(PLAIN_FLOPS))
    return scan, plain


# every clock port runs at the shift rate, resets are held released and other inputs are held low
def connection(direction, name, width):
    if name in ("scan_in", "scan_out"):
        return name
    if direction == "output":
        return ""
    if name in ("scan_en", "test_mode") or name.endswith("_rst_n"):
        return "1'b1"
    if name.endswith("_clk"):
        return "shift_clk"
    return f"{width}'d0"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module to simulate")
    parser.add_argument("--station", default="tas_station", help="station partition module")
    parser.add_argument("--out", required=True, help="folder for scan_params.svh and scan_dut.svh")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = read_modules(args.netlists)
    for name in (args.top, args.station):
        if name not in modules:
            sys.exit(f"module {name} not found in {' '.join(args.netlists)}")
    top = modules[args.top]
    ports = {name: (direction, width) for direction, name, width in top["ports"]}
    if "scan_in" not in ports or "scan_out" not in ports:
        sys.exit(f"{args.top} has no scan_in or scan_out port")

    # partition figures
    station_scan, station_plain = flop_counts(modules[args.station])
    if args.top == args.station:
        stations = 1
        own_scan, own_plain = 0, 0
    else:
        stations = top["cells"].get(args.station, 0)
        own_scan, own_plain = flop_counts(top)
    chains = ports["scan_in"][1]
    if chains < STATION_CHAINS * stations:
        sys.exit(f"{chains} scan inputs cannot carry {stations} stations of {STATION_CHAINS} chains")

    clocks = sorted(name for name in ports if name.endswith("_clk"))
    params = [
        f"localparam int CHAINS = {chains};",
        f"localparam int STATIONS = {stations};",
        f"localparam int STATION_SCAN_FLOPS = {station_scan};",
        f"localparam int STATION_PLAIN_FLOPS = {station_plain};",
        f"localparam int OWN_SCAN_FLOPS = {own_scan};",
        f"localparam int OWN_PLAIN_FLOPS = {own_plain};",
        f"localparam LEVEL = \"{args.top}\";",
        f"localparam CLOCKS = \"{' '.join(clocks)}\";",
    ]
    with open(f"{args.out}/scan_params.svh", "w") as out:
        out.write("\n".join(params) + "\n")

    pins = [f"  .{name}({connection(direction, name, width)})"
            for name, (direction, width) in ports.items()]
    with open(f"{args.out}/scan_dut.svh", "w") as out:
        out.write(f"{args.top} dut (\n" + ",\n".join(pins) + "\n);\n")

    print(f"{args.top}: {chains} chains, {stations} station instances, "
          f"station {station_scan} scan flops, own {own_scan} scan flops, clocks {' '.join(clocks)}")


if __name__ == "__main__":
    main()
