#!/usr/bin/env python3
"""Takes out of a timing view's clock arcs the delay that the chip's driver gives into each lumped clock pin.

usage: clock_drivers.py VIEW.lib --liberty CELLS.lib --driver CELL [--out FILE]

The view is written with the driver on each clock port, so that its arcs hold the driver's delay into the
port's extracted net, as the block's own timing does. Where the view is used, the driver is timed again into
the pin's lumped capacitance, and that delay is taken out here: from clock-to-output arcs and clock tree
paths, and from hold and removal checks, and added to setup and recovery checks. The driver's delay is its
delay into that capacitance less its delay with no load, as OpenSTA counts a driving cell.
"""
import argparse
import os
import re
import subprocess
import sys
import tempfile

DOWN = ("rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path", "hold_rising",
        "hold_falling", "removal_rising", "removal_falling")
UP = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")


def clock_pins(lines):
    pins, pin, clock = {}, None, False
    for line in lines:
        match = re.match(r'\s*pin\("(.+)"\)\s*\{', line)
        if match:
            pin, clock = match.group(1), False
        elif re.match(r'\s*clock : true;', line):
            clock = True
        elif pin and clock and re.match(r'\s*capacitance : ', line):
            pins[pin] = float(line.split(":")[1].strip().rstrip(";"))
            pin = None
    return pins


def driver_delays(pins, liberty, driver):
    with tempfile.TemporaryDirectory() as work:
        names = sorted(pins)
        with open(os.path.join(work, "drivers.v"), "w") as stream:
            stream.write("module drivers (%s);\n" % ", ".join("in_%d, out_%d" % (i, i) for i in range(len(names))))
            for i in range(len(names)):
                stream.write("  input in_%d;\n  output out_%d;\n  %s u_%d (.A(in_%d), .X(out_%d));\n"
                             % (i, i, driver, i, i, i))
            stream.write("endmodule\n")
        script = ["read_liberty %s" % liberty, "read_verilog %s/drivers.v" % work, "link_design drivers",
                  "set_input_transition 0 [all_inputs]"]
        for load in ("pin", "none"):
            for i, name in enumerate(names):
                script.append("set_load %.5f [get_ports out_%d]" % (pins[name] if load == "pin" else 0.0, i))
            for i in range(len(names)):
                script.append("report_dcalc -from u_%d/A -to u_%d/X -digits 5" % (i, i))
        with open(os.path.join(work, "drivers.tcl"), "w") as stream:
            stream.write("\n".join(script) + "\n")
        result = subprocess.run(["sta", "-no_splash", "-exit", os.path.join(work, "drivers.tcl")],
                                capture_output=True, text=True)
    delays = re.findall(r"^Delay = (\S+)$", result.stdout, re.M)
    if result.returncode or len(delays) != 4 * len(names):
        sys.exit("sta gave %d driver delays, not %d (exit %d)\n%s%s"
                 % (len(delays), 4 * len(names), result.returncode, result.stdout[-2000:], result.stderr[-2000:]))
    delays = [float(delay) for delay in delays]
    half = 2 * len(names)
    return {name: {"rise": delays[2 * i] - delays[half + 2 * i], "fall": delays[2 * i + 1] - delays[half + 2 * i + 1]}
            for i, name in enumerate(names)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--driver", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = open(args.view).read().split("\n")
    pins = clock_pins(lines)
    if not pins:
        sys.exit("%s: no clock pin" % args.view)
    shifts = driver_delays(pins, args.liberty, args.driver)

    pin = related = kind = None
    shifted = {name: 0 for name in pins}
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("(.+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r'\s*timing\(\)', line):
            related = kind = None
            continue
        match = re.match(r'\s*related_pin : "(.+)";', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r'\s*timing_type : (\w+);', line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r'\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\b', line)
        if not match or kind not in DOWN + UP:
            continue
        clock = pin if kind.endswith("clock_tree_path") else related
        if clock not in pins:
            continue
        if kind.endswith("clock_tree_path"):
            edge = "rise" if match.group(1) == "cell_rise" else "fall"
        else:
            edge = "fall" if kind.endswith("falling") or kind == "falling_edge" else "rise"
        shift = shifts[clock][edge] * (-1 if kind in DOWN else 1)
        row = number + 1
        while row < len(lines) and re.match(r'\s*index_\d\(', lines[row]):
            row += 1
        values = re.match(r'(\s*values\(")([^"]+)("\);.*)', lines[row]) if row < len(lines) else None
        if not values:
            sys.exit("%s:%d: a table without a one-line values list" % (args.view, row + 1))
        lines[row] = (values.group(1) + ",".join("%.5f" % (float(value) + shift)
                                                 for value in values.group(2).split(",")) + values.group(3))
        shifted[clock] += 1

    for name in sorted(pins):
        print("%s: %.4f pF, driver %.4f ns rise, %.4f ns fall, %d tables shifted"
              % (name, pins[name], shifts[name]["rise"], shifts[name]["fall"], shifted[name]))
    if not all(shifted.values()):
        sys.exit("a clock pin without a shifted table")
    with open(args.out or args.view, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
