import re


def read_rules(paths):
    """Tcl 'set ::name value' lines and make_tracks lines of the generated rule set."""
    values, tracks = {}, {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set ::rules_(\w+) (.*)$", line)
            if match:
                values[match.group(1)] = match.group(2).strip().strip("{}")
            match = re.match(r"\s*make_tracks (\S+) (.*)$", line)
            if match:
                words = match.group(2).split()
                tracks[match.group(1)] = {words[i].lstrip("-"): float(words[i + 1]) for i in range(0, len(words), 2)}
    return values, tracks


def reserved_bands(values, height):
    """Reserved track centres from 0 to the top edge, as rules_reserved_positions gives them, with the keep-out."""
    pitch = float(values["reserved_pitch"])
    keepout = float(values["reserved_keepout"])
    bands = []
    index = 0
    while index * pitch <= height + 1e-6:
        centre = index * pitch
        bands.append((round(centre - keepout, 4), round(centre + keepout, 4)))
        index += 1
    return values["reserved_layer"], bands


def read_macro(path):
    """The first macro of an abstract LEF: name, size, pins and obstructions, with rectangles in microns."""
    macro = {"pins": {}, "obs": {}}
    pin = None
    layer = None
    section = None
    for raw in open(path):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.replace(";", " ").split()
        keyword = words[0]
        if keyword == "MACRO" and "name" not in macro:
            macro["name"] = words[1]
        elif keyword == "SIZE" and section is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            rect = tuple(float(word) for word in words[-4:])
            if section == "pin":
                pin["rects"].append((layer, rect))
            elif section == "obs":
                macro["obs"].setdefault(layer, []).append(rect)
        elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] in macro["pins"]:
            section = None
        elif keyword == "END" and len(words) == 1 and section == "obs":
            section = None
    return macro
