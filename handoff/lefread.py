import re


def read_lef(path):
    """Macros of a LEF file: size, pins with their port rectangles, and obstructions."""
    macros = {}
    macro = pin = None
    section = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = {"name": words[1], "size": None, "pins": {}, "obs": [], "foreign": None, "class": None}
            macros[words[1]] = macro
            section = "macro"
        elif macro is None:
            continue
        elif keyword == "SIZE" and section == "macro":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "FOREIGN" and section == "macro":
            macro["foreign"] = words[1]
        elif keyword == "CLASS" and section == "macro":
            macro["class"] = words[1]
        elif keyword == "PIN" and section == "macro":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "OBS" and section == "macro":
            section = "obs"
        elif keyword == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif keyword == "RECT" and section in ("pin", "obs"):
            values = [float(word) for word in words[1:5]]
            if len(values) != 4 or layer is None:
                raise ValueError(f"{path}:{number}: unreadable rectangle")
            target = pin["rects"] if section == "pin" else macro["obs"]
            target.append((layer, *values))
        elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] in macro["pins"]:
            section = "macro"
            layer = None
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = "macro"
            layer = None
        elif keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
            macro = None
            section = None
        elif keyword in ("POLYGON", "PATH", "VIA") and section in ("pin", "obs"):
            raise ValueError(f"{path}:{number}: {keyword} shapes are not read")
    return macros
