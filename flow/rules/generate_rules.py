#!/usr/bin/env python3
"""Write the routing track file and the rule set that the flow sources at both levels.

Reads the technology and cell LEF of the installed kit. The outputs are
generated at build time under build/rules/ and are not committed.
"""

import argparse
import re
from pathlib import Path

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TRUNK_LAYERS = ("Metal4", "Metal5")
RESERVED_LAYER = "Metal5"
RESERVED_EVERY = 5
PADDING_PIN_COUNT = 5


def read_layers(text):
    layers = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        name, body = match.groups()
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        layer = {"direction": re.search(r"DIRECTION\s+(\w+)", body).group(1),
                 "pitch": float(re.search(r"PITCH\s+([\d.]+)", body).group(1)),
                 "width": float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M).group(1))}
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        table = re.search(r"SPACINGTABLE.*?WIDTH\s+0(?:\.0+)?\s+([\d.]+)", body, re.S)
        layer["spacing"] = float(spacing.group(1) if spacing else table.group(1))
        layers[name] = layer
    return layers


def read_site(text):
    match = re.search(r"^SITE\s+(\S+)\s*\n.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)
    return match.group(1), float(match.group(2)), float(match.group(3))


def signal_pin_counts(text):
    counts = {}
    for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
        name, body = match.groups()
        count = 0
        for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\b", body, re.M | re.S):
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            if use is None or use.group(1) in ("SIGNAL", "CLOCK"):
                count += 1
        counts[name] = count
    return counts


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = Path(args.tech_lef).read_text()
    cells = Path(args.cell_lef).read_text()
    layers = read_layers(tech)
    site, site_width, row_height = read_site(cells)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # tracks from the die origin on the kit's own pitches
    horizontal = min(layers[name]["pitch"] for name in SIGNAL_LAYERS
                     if layers[name]["direction"] == "HORIZONTAL")
    vertical = min(layers[name]["pitch"] for name in SIGNAL_LAYERS
                   if layers[name]["direction"] == "VERTICAL")
    lines = []
    for name, layer in layers.items():
        if name in SIGNAL_LAYERS:
            x_pitch, y_pitch = vertical, horizontal
        else:
            x_pitch = y_pitch = layer["pitch"]
        lines.append(f"make_tracks {name} -x_offset 0 -x_pitch {x_pitch:g} "
                     f"-y_offset 0 -y_pitch {y_pitch:g}")
    (out / "tracks.tcl").write_text("\n".join(lines) + "\n")

    # cells that need pin access room
    counts = signal_pin_counts(cells)
    padded = sorted(name for name, count in counts.items() if count >= PADDING_PIN_COUNT)

    reserved = layers[RESERVED_LAYER]
    if reserved["direction"] != "HORIZONTAL":
        raise SystemExit(f"{RESERVED_LAYER} is expected to run horizontally")
    reserved_pitch = RESERVED_EVERY * reserved["pitch"]
    keepout = reserved["width"] / 2 + reserved["spacing"]

    rules = f"""set ::rules_site_width {site_width:g}
set ::rules_row_height {row_height:g}
set ::rules_padded_masters {tcl_list(padded)}
set ::rules_trunk_layers {tcl_list(TRUNK_LAYERS)}
set ::rules_signal_layers {tcl_list(SIGNAL_LAYERS)}
set ::rules_reserved_layer {RESERVED_LAYER}
set ::rules_reserved_pitch {reserved_pitch:g}
set ::rules_reserved_width {reserved['width']:g}
set ::rules_reserved_keepout {keepout:g}

source [file join [file dirname [info script]] rules_procs.tcl]
"""
    (out / "rules.tcl").write_text(rules)
    procs = Path(__file__).with_name("rules_procs.tcl").read_text()
    (out / "rules_procs.tcl").write_text(procs)
    print(f"rules: {len(padded)} padded masters, reserved {RESERVED_LAYER} pitch "
          f"{reserved_pitch:g} um, keep-out {keepout:g} um")


if __name__ == "__main__":
    main()
