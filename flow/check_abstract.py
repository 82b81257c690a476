#!/usr/bin/env python3
"""Abstract against the final layout."""

import argparse
import re
import sys

SUPPLY_LAYER = "M9"
TOLERANCE_UM = 0.0005


class Unparsed(Exception):
    pass


def read_lef(path, macro_name):
    """Read the outline and every pin of one macro."""
    macro = {"pins": {}, "obs_rects": []}
    pin = None
    port = None
    layer = None
    in_macro = False
    in_obs = False
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            where = f"{path}:{number}"
            if not in_macro:
                if words[:2] == ["MACRO", macro_name]:
                    in_macro = True
                elif words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                    pass
                elif words[0] == "MACRO":
                    raise Unparsed(f"{where}: another macro {words[1]}")
                else:
                    raise Unparsed(f"{where}: {line}")
                continue
            if in_obs:
                if words == ["END"]:
                    in_obs = False
                elif words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 5 and layer:
                    macro["obs_rects"].append((layer, tuple(float(value) for value in words[1:])))
                else:
                    raise Unparsed(f"{where}: {line}")
                continue
            if pin is not None:
                if port is not None:
                    if words == ["END"]:
                        port = None
                    elif words[0] == "LAYER" and len(words) == 2:
                        layer = words[1]
                    elif words[0] == "RECT" and len(words) == 5 and layer:
                        port.append((layer, tuple(float(value) for value in words[1:])))
                    else:
                        raise Unparsed(f"{where}: {line}")
                elif words == ["PORT"]:
                    port = []
                    pin["ports"].append(port)
                elif words[0] in ("DIRECTION", "USE") and len(words) == 2:
                    pin[words[0].lower()] = words[1]
                elif words[0] in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    pass
                elif words[:2] == ["END", pin["name"]]:
                    macro["pins"][pin["name"]] = pin
                    pin = None
                else:
                    raise Unparsed(f"{where}: {line}")
                continue
            if words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "ports": []}
            elif words == ["OBS"]:
                in_obs = True
                layer = None
                macro["obs"] = True
            elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "FOREIGN" and len(words) == 4:
                macro["origin"] = (float(words[2]), float(words[3]))
            elif words[0] == "ORIGIN" and len(words) == 3:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] in ("CLASS", "SYMMETRY", "SITE"):
                pass
            elif words == ["END", macro_name]:
                in_macro = False
            else:
                raise Unparsed(f"{where}: {line}")
    if "size" not in macro:
        raise Unparsed(f"{path}: no macro {macro_name} with a size")
    return macro


def read_def(path):
    """Read the die area and the pins of the final layout."""
    layout = {"pins": {}}
    units = None
    section = None
    statement = []
    with open(path) as deffile:
        for number, raw in enumerate(deffile, 1):
            line = raw.strip()
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(points) != 4:
                        raise Unparsed(f"{path}:{number}: {line}")
                    layout["die"] = points
                elif line.startswith("PINS "):
                    section = "pins"
                elif line.startswith(("COMPONENTS ", "NETS ", "SPECIALNETS ")):
                    section = "other"
                continue
            if section == "other":
                if line.startswith("END COMPONENTS") or line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                    section = None
                continue
            if line == "END PINS":
                section = None
                continue
            statement.append((number, line))
            if line.endswith(";"):
                pin = parse_def_pin(path, statement, units)
                layout["pins"][pin["name"]] = pin
                statement = []
    if units is None or "die" not in layout or not layout["pins"]:
        raise Unparsed(f"{path}: no units, die area or pins")
    return layout


def parse_def_pin(path, statement, units):
    """Turn one pin statement of a DEF into shapes in microns on the die."""
    text = " ".join(line for _, line in statement)
    where = f"{path}:{statement[0][0]}"
    match = re.match(r"- (\S+) \+ NET (\S+)(.*);$", text)
    if not match:
        raise Unparsed(f"{where}: {text[:80]}")
    pin = {"name": match.group(1), "ports": []}
    port = None
    shapes = []
    for part in match.group(3).split("+")[1:]:
        words = part.split()
        if not words:
            raise Unparsed(f"{where}: empty field")
        if words[0] == "SPECIAL":
            continue
        if words[0] in ("DIRECTION", "USE") and len(words) == 2:
            pin[words[0].lower()] = words[1]
        elif words == ["PORT"]:
            port = []
            shapes = port
            pin["ports"].append(port)
        elif words[0] == "LAYER" and len(words) == 10:
            values = [int(words[index]) for index in (3, 4, 7, 8)]
            shapes.append((words[1], values))
        elif words[0] in ("PLACED", "FIXED") and len(words) == 6:
            if words[5] != "N":
                raise Unparsed(f"{where}: pin orientation {words[5]} is not read")
            x, y = int(words[2]), int(words[3])
            placed = [(layer, (x + x1, y + y1, x + x2, y + y2)) for layer, (x1, y1, x2, y2) in shapes]
            shapes[:] = placed
        else:
            raise Unparsed(f"{where}: {part.strip()}")
    if not pin["ports"] and shapes:
        pin["ports"].append(shapes)
    for port in pin["ports"]:
        port[:] = [(layer, tuple(value / units for value in rect)) for layer, rect in port]
    return pin


def shapes_of(pin):
    return sorted(shape for port in pin["ports"] for shape in port)


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    for (layer_a, rect_a), (layer_b, rect_b) in zip(first, second):
        if layer_a != layer_b or any(abs(a - b) > TOLERANCE_UM for a, b in zip(rect_a, rect_b)):
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    print(f"abstract check: reading {arguments.lef}", flush=True)
    try:
        abstract = read_lef(arguments.lef, arguments.top)
        print(f"abstract check: reading {arguments.def_path}", flush=True)
        layout = read_def(arguments.def_path)
    except OSError as error:
        print(f"abstract check: FAIL, {error}")
        return 1
    except (Unparsed, ValueError, IndexError) as error:
        print(f"abstract check: FAIL, unparsed: {error}")
        return 1
    misses = []

    # Compare the outline with the die area
    x1, y1, x2, y2 = (value / 1000 for value in layout["die"])
    origin = abstract.get("origin", (0.0, 0.0))
    outline_ok = (abs(abstract["size"][0] - (x2 - x1)) <= TOLERANCE_UM and abs(abstract["size"][1] - (y2 - y1)) <= TOLERANCE_UM
                  and abs(origin[0] + x1) <= TOLERANCE_UM and abs(origin[1] + y1) <= TOLERANCE_UM)
    print(f"abstract check: {'ok  ' if outline_ok else 'MISS'}  outline {abstract['size'][0]} x {abstract['size'][1]} um, "
          f"die {x2 - x1:.3f} x {y2 - y1:.3f} um from ({x1:.3f}, {y1:.3f})")
    if not outline_ok:
        misses.append("outline")

    # Compare every pin's direction, use, layers and shapes
    names = sorted(set(abstract["pins"]) | set(layout["pins"]))
    for name in names:
        ours = abstract["pins"].get(name)
        theirs = layout["pins"].get(name)
        if ours is None or theirs is None:
            misses.append(name)
            print(f"abstract check: MISS  pin {name} only in the {'layout' if ours is None else 'abstract'}")
            continue
        for field in ("direction", "use"):
            if ours.get(field, "SIGNAL" if field == "use" else None) != theirs.get(field, "SIGNAL" if field == "use" else None):
                misses.append(name)
                print(f"abstract check: MISS  pin {name} {field} {ours.get(field)} against {theirs.get(field)}")
        if not same_shapes(shapes_of(ours), shapes_of(theirs)):
            misses.append(name)
            print(f"abstract check: MISS  pin {name} shapes {shapes_of(ours)[:2]} against {shapes_of(theirs)[:2]}")
    print(f"abstract check: {len(names)} pins compared, {len(set(misses) - {'outline'})} differ")

    # Hold the supply pins to the straps on the top layer
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = abstract["pins"].get(name)
        shapes = shapes_of(pin) if pin else []
        layers = sorted({layer for layer, _ in shapes})
        supply_ok = bool(shapes) and layers == [SUPPLY_LAYER] and pin.get("use") == use
        print(f"abstract check: {'ok  ' if supply_ok else 'MISS'}  {name} {len(shapes)} straps on {', '.join(layers) or 'nothing'}")
        if not supply_ok:
            misses.append(f"{name} supply")

    # Keep the supply straps free of obstructions, so that the chip's grid can reach them on their own layer
    for name in ("VDD", "VSS"):
        pin = abstract["pins"].get(name)
        covered = 0
        for layer, (px1, py1, px2, py2) in shapes_of(pin) if pin else []:
            for obs_layer, (ox1, oy1, ox2, oy2) in abstract["obs_rects"]:
                if obs_layer == layer and ox1 < px2 and px1 < ox2 and oy1 < py2 and py1 < oy2:
                    covered += 1
                    break
        print(f"abstract check: {'ok  ' if covered == 0 else 'MISS'}  {name} straps under an obstruction: {covered}")
        if covered:
            misses.append(f"{name} obstructed")

    if not abstract.get("obs"):
        misses.append("obstructions")
        print("abstract check: MISS  no obstructions")
    if misses:
        print(f"abstract check: FAIL, {len(set(misses))} items differ")
        return 1
    print("abstract check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
