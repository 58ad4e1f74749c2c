#!/usr/bin/env python3
import argparse
import re
import sys

TOP_LAYER = "M9"            # supply straps on M8 and M9
SUPPLY_LAYERS = {"M8", "M9"}
CENTRE_SLACK = 2            # nm, the pin order rounds to 1 nm


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


# LEF
def read_lef(path):
    lines = read_text(path)
    macro = {"pins": {}, "obs": [], "size": None, "scale": None}
    state = ["top"]
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        where = state[-1]
        keyword = words[0]
        try:
            if where == "top":
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                    continue
                if keyword == "UNITS":
                    state.append("units")
                    continue
                if keyword == "MACRO":
                    macro["name"] = words[1]
                    state.append("macro")
                    continue
                if words == ["END", "LIBRARY"]:
                    state.append("done")
                    continue
            elif where == "units":
                if keyword == "DATABASE" and words[1] == "MICRONS":
                    macro["scale"] = int(words[2])
                    continue
                if words == ["END", "UNITS"]:
                    state.pop()
                    continue
            elif where == "macro":
                if keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY"):
                    continue
                if keyword == "SIZE" and words[2] == "BY":
                    macro["size"] = (to_nm(words[1], macro), to_nm(words[3], macro))
                    continue
                if keyword == "PIN":
                    pin = {"name": words[1], "use": None, "direction": None, "shapes": []}
                    macro["pins"][pin["name"]] = pin
                    state.append("pin")
                    continue
                if words == ["OBS"]:
                    layer = None
                    state.append("obs")
                    continue
                if words == ["END", macro["name"]]:
                    state.pop()
                    continue
            elif where == "pin":
                if keyword == "DIRECTION":
                    pin["direction"] = words[1]
                    continue
                if keyword == "USE":
                    pin["use"] = words[1]
                    continue
                if keyword == "SHAPE":
                    continue
                if words == ["PORT"]:
                    layer = None
                    state.append("port")
                    continue
                if words == ["END", pin["name"]]:
                    state.pop()
                    continue
            elif where in ("port", "obs"):
                if keyword == "LAYER" and words[2:] == [";"]:
                    layer = words[1]
                    continue
                if keyword == "RECT" and layer and len(words) == 6 and words[5] == ";":
                    box = tuple(to_nm(word, macro) for word in words[1:5])
                    if where == "port":
                        pin["shapes"].append((layer, box))
                    else:
                        macro["obs"].append((layer, box))
                    continue
                if words == ["END"]:
                    state.pop()
                    continue
        except (IndexError, ValueError):
            pass
        raise Unreadable(f"{path}:{number}: unparsed line: {raw.strip()}")
    if state != ["top", "done"] or macro["size"] is None or macro["scale"] is None:
        raise Unreadable(f"{path}: incomplete (no MACRO with SIZE and UNITS, or no END LIBRARY)")
    return macro


def to_nm(word, macro):
    if macro["scale"] is None:
        raise ValueError
    return round(float(word) * macro["scale"])


# DEF, TECHNOLOGY LEF, SETTINGS, PIN ORDER
def read_def_header(path):
    scale = die = None
    tracks = {}
    for line in read_text(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            break
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            scale = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = tuple(numbers[:4])
        elif words[0] == "TRACKS" and words[1] == "X":
            start, count, step = int(words[2]), int(words[4]), int(words[6])
            for name in words[8:]:
                if name != ";":
                    tracks[name] = [start + index * step for index in range(count)]
    if scale is None or die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA before COMPONENTS")
    return scale, die, tracks


def read_layer_rules(path, name):
    width = spacing = current = None
    inside = False
    routing = []
    for line in read_text(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            inside = words[1] == name
            current = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and current not in routing:
            routing.append(current)
        elif inside and words[:1] == ["WIDTH"] and width is None:
            width = float(words[1])
        elif inside and words[:1] == ["SPACING"] and len(words) == 3 and spacing is None:
            spacing = float(words[1])
    if width is None or spacing is None:
        raise Unreadable(f"{path}: no WIDTH or SPACING for {name}")
    return width, spacing, routing


def read_settings(path):
    text = "\n".join(read_text(path))
    found = {}
    for key in ("reserved_layer", "reserved_every", "reserved_phase"):
        match = re.search(rf"^set {key} (\S+)", text, re.M)
        if not match:
            raise Unreadable(f"{path}: no {key}")
        found[key] = match.group(1)
    return found["reserved_layer"], int(found["reserved_every"]), int(found["reserved_phase"])


def read_pin_order(path, scale):
    order = {}
    for number, line in enumerate(read_text(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5 or words[1] not in ("west", "east", "north", "south"):
            raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
        order[words[0]] = (words[1], words[2], round(float(words[3]) * scale), round(float(words[4]) * scale))
    if not order:
        raise Unreadable(f"{path}: no pins")
    return order


# GEOMETRY
def side_of(box, width, height):
    x0, y0, x1, y1 = box
    if x0 == 0:
        return "west"
    if x1 == width:
        return "east"
    if y1 == height:
        return "north"
    if y0 == 0:
        return "south"
    return "inside"


def union_area(boxes):
    edges = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
    area = 0
    for xa, xb in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= xa and box[2] >= xb)
        covered = 0
        top = None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        area += covered * (xb - xa)
    return area


def clip(box, width, height):
    x0, y0, x1, y1 = box
    return (max(x0, 0), max(y0, 0), min(x1, width), min(y1, height))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pin-order", dest="pin_order", required=True)
    args = parser.parse_args()

    try:
        macro = read_lef(args.lef)
        scale, die, tracks = read_def_header(args.def_file)
        reserved_layer, every, phase = read_settings(args.settings)
        width_um, spacing_um, routing = read_layer_rules(args.tech, reserved_layer)
        order = read_pin_order(args.pin_order, macro["scale"])
    except Unreadable as error:
        print(f"LEF FAIL: cannot read {error}")
        return 1
    if scale != macro["scale"]:
        print(f"LEF FAIL: the DEF counts {scale} units a micron and the LEF {macro['scale']}")
        return 1

    problems = []
    width, height = macro["size"]
    if (die[2] - die[0], die[3] - die[1]) != (width, height) or die[:2] != (0, 0):
        problems.append(f"SIZE {width} x {height} nm differs from the die {die}")

    # SIGNAL PINS
    misplaced = 0
    for name, (side, layer, x, y) in sorted(order.items()):
        pin = macro["pins"].get(name)
        if pin is None:
            problems.append(f"pin {name} is missing")
            misplaced += 1
            continue
        if pin["use"] not in ("SIGNAL", "CLOCK") or len(pin["shapes"]) != 1:
            problems.append(f"pin {name} has use {pin['use']} and {len(pin['shapes'])} shapes")
            misplaced += 1
            continue
        found_layer, box = pin["shapes"][0]
        found_side = side_of(box, width, height)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if (found_layer, found_side) != (layer, side):
            print(f"LEF pin {name}: {found_layer} {found_side}, pin order {layer} {side}")
            misplaced += 1
        elif abs(centre[0] - x) > CENTRE_SLACK or abs(centre[1] - y) > CENTRE_SLACK:
            print(f"LEF pin {name}: centre ({centre[0] / scale:.3f}, {centre[1] / scale:.3f}), "
                  f"pin order ({x / scale:.3f}, {y / scale:.3f})")
            misplaced += 1
    extra = sorted(name for name, pin in macro["pins"].items()
                   if pin["use"] in ("SIGNAL", "CLOCK") and name not in order)
    for name in extra:
        problems.append(f"pin {name} is not in the pin order")

    # SUPPLY PINS
    supplies = {}
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({layer for layer, _ in pin["shapes"]})
            supplies[pin["use"]] = name
            counts = " ".join(f"{layer} {sum(1 for shape in pin['shapes'] if shape[0] == layer)}" for layer in layers)
            print(f"LEF supply {name} ({pin['use']}): {counts}")
            if set(layers) != SUPPLY_LAYERS:
                problems.append(f"{name} has shapes on {' '.join(layers)}, not on M8 and M9 alone")
    for use in ("POWER", "GROUND"):
        if use not in supplies:
            problems.append(f"no {use} pin")

    # RESERVED TRACKS
    if reserved_layer not in tracks or len(tracks[reserved_layer]) < 2:
        problems.append(f"the DEF has no vertical {reserved_layer} tracks")
        reserved = []
    else:
        grid = tracks[reserved_layer]
        reserved = grid[phase::every]
        half = round(width_um * scale) // 2
        pitch = grid[1] - grid[0]
        if grid[0] - pitch - half >= 0 or grid[-1] + pitch + half <= width:
            problems.append(f"the {reserved_layer} tracks do not span the die")
    reach = round((width_um / 2 + spacing_um) * scale)
    shapes = [(layer, box) for layer, box in macro["obs"]]
    shapes += [(layer, box) for pin in macro["pins"].values() for layer, box in pin["shapes"]]
    on_layer = sorted(box for layer, box in shapes if layer == reserved_layer)
    blocked = set()
    for x in reserved:
        for box in on_layer:
            if box[0] < x + reach and box[2] > x - reach and box[1] < height and box[3] > 0:
                blocked.add(x)
                if len(blocked) <= 10:
                    print(f"LEF {reserved_layer} track at x {x / scale:.3f} under "
                          f"({', '.join(f'{value / scale:.3f}' for value in box)})")
    print(f"LEF {reserved_layer}: {len(reserved)} reserved tracks, {len(blocked)} under an obstruction or pin")
    if blocked:
        problems.append(f"{len(blocked)} reserved {reserved_layer} tracks under an obstruction or pin")

    # COVER
    # Every layer up to the top supply layer is covered by obstructions and
    # pins, except the bands of the reserved tracks.
    bands = [(x - reach, 0, x + reach, height) for x in reserved]
    layers = routing[:routing.index(TOP_LAYER) + 1] if TOP_LAYER in routing else routing
    for layer in layers:
        boxes = [clip(box, width, height) for name, box in shapes if name == layer]
        if layer == reserved_layer:
            boxes += [clip(box, width, height) for box in bands]
        boxes = [box for box in boxes if box[0] < box[2] and box[1] < box[3]]
        open_area = width * height - union_area(boxes)
        if open_area > 0:
            problems.append(f"{layer}: {open_area / scale / scale:.4f} um2 left open")

    # VERDICT
    print(f"LEF {args.lef}: {len(macro['pins'])} pins, {len(macro['obs'])} obstruction rectangles")
    print(f"LEF pins: {len(order)} in the pin order, {misplaced} off their side, layer or place")
    if misplaced:
        problems.append(f"{misplaced} pins off their side, layer or place")
    for problem in problems[:20]:
        print(f"LEF problem: {problem}")
    if problems:
        print(f"LEF FAIL: {len(problems)} problems")
        return 1
    print("LEF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
