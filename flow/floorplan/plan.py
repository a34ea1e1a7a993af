"""Floorplan of both levels, found by query from the synthesized design.

Run with `openroad -python -exit plan.py --level ... --odb ... --out plan.tcl`.
The Tcl it writes is sourced by the flow's floorplan hooks.
"""

import argparse
import re
import sys

import odb

MEMORY = "RM_IHPSG13_2P_512x32_c2_bm_bist"
PARTITION = "tas_station"
RESERVED_PITCH = 2.1
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
HORIZONTAL_PITCH = 0.42
PIN_LAYER = "Metal3"
PIN_SIZE = (0.8, 0.2)

# station
PIN_EDGE_HALO = 10.0
WRITE_CHANNEL = 430.0
WRITE_PATH_MODULES = ("tas_link_fifo", "tas_crossing")

# top
WEST_CHANNEL = 29.4
STATION_PITCH = 518.7
STATION_BOTTOM = 12.6


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def snap(value, grid, up=False):
    steps = value / grid
    steps = int(steps + 0.999999) if up else int(steps + 1e-6)
    return round(steps * grid, 4)


def index_of(name):
    match = re.search(r"\[(\d+)\]", name) or re.search(r"(\d+)", name)
    if match is None:
        sys.exit(f"no index in instance name {name}")
    return int(match.group(1))


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def die_box(block):
    die = block.getDieArea()
    return [microns(block, v) for v in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]


def hierarchy(netlist, top):
    """Instance paths of every module, from the synthesized netlist."""
    text = open(netlist).read()
    children = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.M | re.S):
        name = match.group(1).lstrip("\\")
        body = match.group(2)
        cells = re.findall(r"^\s*(\\?\S+)\s+(\\\S+|\w+)\s*\(", body, re.M)
        children[name] = [(kind.lstrip("\\"), inst.lstrip("\\")) for kind, inst in cells
                          if kind not in ("module", "input", "output", "wire", "assign")]
    paths = {}

    def walk(module, prefix):
        for kind, inst in children.get(module, []):
            if kind in children:
                path = f"{prefix}{inst}"
                paths.setdefault(kind, []).append(path)
                walk(kind, path + "/")

    walk(top, "")
    return paths


def pin_lines(names, edge, die, low, high, order_key=None, metal5=()):
    """Spread the pins evenly between low and high on one edge, on horizontal tracks."""
    names = list(names)
    if order_key is not None:
        names.sort(key=order_key)
    x = die[0] if edge == "west" else die[2]
    step = (high - low) / max(len(names), 1)
    lines = []
    for number, name in enumerate(names):
        y = snap(high - (number + 0.5) * step, HORIZONTAL_PITCH)
        layer = PIN_LAYER
        if name in metal5:
            layer = "Metal5"
            if abs(y / RESERVED_PITCH - round(y / RESERVED_PITCH)) < 1e-6:
                y = round(y + HORIZONTAL_PITCH, 3)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                     f"-location {{{x:g} {y:g}}} -pin_size {{{PIN_SIZE[0]:g} {PIN_SIZE[1]:g}}} "
                     f"-force_to_die_boundary")
    return lines


def station(block, args):
    die = die_box(block)
    width = die[2] - die[0]
    height = die[3] - die[1]
    memories = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == MEMORY),
                      key=lambda inst: index_of(inst.getName()))
    if len(memories) != 4:
        sys.exit(f"expected four {MEMORY}, found {len(memories)}")
    master = memories[0].getMaster()
    memory_width = microns(block, master.getWidth())
    memory_height = microns(block, master.getHeight())

    # SRAM row, flush north and east, link 0 westmost
    west_column = width - len(memories) * memory_width
    bottom = height - memory_height
    lines = []
    for number, inst in enumerate(memories):
        x = round(west_column + number * memory_width, 3)
        lines.append(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:g} {bottom:g}}} "
                     f"-orientation R0 -exact")
    channel_top = bottom - PIN_EDGE_HALO
    lines.append(f"set ::plan_macro_halo {{0 {PIN_EDGE_HALO:g}}}")

    # write path region: west column and the channel below SRAM 0
    paths = hierarchy(args.netlist, block.getName())
    prefixes = sorted(path for module, found in paths.items() for path in found
                      if any(re.search(rf"(^|\W){name}(\W|$)", module) for name in WRITE_PATH_MODULES))
    if not prefixes:
        print("plan: no write-path module found; the region is left out", file=sys.stderr)
    lines.append("set ::plan_region_boxes {" + " ".join(
        f"{{{box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g}}}"
        for box in ((0, 0, west_column, height),
                    (west_column, 0, west_column + WRITE_CHANNEL, channel_top))) + "}")
    lines.append("set ::plan_region_prefixes {" + " ".join(f"{{{p}}}" for p in prefixes) + "}")

    # pins
    west, east = [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        (west if name.startswith(("link_", "rx_")) else east).append(name)

    def link_order(name):
        if name.startswith("link_valid"):
            return (bit_of(name), 0, 0)
        if name.startswith("link_data"):
            bit = bit_of(name)
            return (bit // 44, 1, -bit)
        return (1.5, 0, name != "rx_clk")

    # The clock pins are on Metal5, where the top's trunks arrive. On Metal3, under the abstract's
    # obstruction of every layer, a trunk could reach them only by a Metal3 run from outside the station,
    # and the via stack that the trunk rule allows at a pin shorted with the obstruction (run top-trunk-1).
    clocks = ("core_clk", "rx_clk")
    lines += pin_lines(west, "west", die, die[1], die[3], link_order, clocks)

    def east_order(name):
        groups = ("result_", "event_", "wake_", "core_", "timer_", "cfg_", "scan_", "test_mode")
        group = next(number for number, prefix in enumerate(groups) if name.startswith(prefix))
        return (group, re.sub(r"\[\d+\]$", "", name), bit_of(name))

    lines += pin_lines(east, "east", die, die[1], channel_top, east_order, clocks)
    return lines


def top(block, args):
    die = die_box(block)
    stations = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION),
                      key=lambda inst: index_of(inst.getName()))
    if len(stations) != 4:
        sys.exit(f"expected four {PARTITION}, found {len(stations)}")
    master = stations[0].getMaster()
    station_width = microns(block, master.getWidth())
    station_height = microns(block, master.getHeight())
    if STATION_PITCH - station_height > 30:
        sys.exit("channels between stations would exceed 30 um")

    # stations north to south in station order, origins on the reserved grid
    lines = []
    origins = {}
    for number, inst in enumerate(stations):
        y = round(STATION_BOTTOM + (len(stations) - 1 - number) * STATION_PITCH, 3)
        if abs(y / RESERVED_PITCH - round(y / RESERVED_PITCH)) > 1e-6:
            sys.exit(f"station origin {y} is off the {RESERVED_PITCH} um grid")
        origins[inst.getName()] = (WEST_CHANNEL, y)
        lines.append(f"place_macro -macro_name {{{inst.getName()}}} -location {{{WEST_CHANNEL:g} {y:g}}} "
                     f"-orientation R0 -exact")
    east_column = WEST_CHANNEL + station_width
    lines.append(f"set ::plan_east_column {east_column:g}")
    lines.append(f"set ::plan_macro_halo {{0 0}}")

    # link ports level with the station's own link pins
    pin_y = {}
    for mterm in master.getMTerms():
        box = mterm.getBBox()
        pin_y[mterm.getName()] = microns(block, (box.yMin() + box.yMax()) / 2)
    west, east = [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        (west if name.startswith(("link_", "rx_")) else east).append(name)
    for name in west:
        if name.startswith(("link_valid", "link_data")):
            bit = bit_of(name)
            width = 1 if name.startswith("link_valid") else 44
            link = bit // width
            station_number, local = divmod(link, 4)
            local_name = re.sub(r"\[\d+\]$", f"[{local * width + bit % width}]", name)
            y = snap(origins[stations[station_number].getName()][1] + pin_y[local_name], HORIZONTAL_PITCH)
        else:
            y = snap((die[1] + die[3]) / 2 + (0 if name == "rx_clk" else 10), HORIZONTAL_PITCH)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} -location {{{die[0]:g} {y:g}}} "
                     f"-pin_size {{{PIN_SIZE[0]:g} {PIN_SIZE[1]:g}}} -force_to_die_boundary")

    def east_order(name):
        groups = ("out_", "s_axi_", "axi_", "core_", "orbit_", "scan_", "test_mode")
        group = next(number for number, prefix in enumerate(groups) if name.startswith(prefix))
        return (group, re.sub(r"\[\d+\]$", "", name), bit_of(name))

    lines += pin_lines(east, "east", die, die[1] + 20, die[3] - 20, east_order)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("station", "top"), required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--die", required=True, help="die width and height in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    width, height = (float(v) for v in args.die.split())
    dbu = block.getDbUnitsPerMicron()
    block.setDieArea(odb.Rect(0, 0, round(width * dbu), round(height * dbu)))

    lines = station(block, args) if args.level == "station" else top(block, args)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"plan: {len(lines)} lines to {args.out}")


if __name__ == "__main__":
    main()
