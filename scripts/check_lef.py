#!/usr/bin/env python3
import argparse
import re
import sys

failures = []


def report(passed, message):
    print(("PASS " if passed else "FAIL ") + message)
    if not passed:
        failures.append(message)


class MissingInput(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise MissingInput(f"{path}: {error.strerror}")


# LEF
def lef_tokens(path):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def skip_statement(tokens, index):
    while tokens[index] != ";":
        index += 1
    return index + 1


def skip_block(tokens, index, name):
    while not (tokens[index].upper() == "END" and tokens[index + 1] == name):
        index += 1
    return index + 2


def read_shapes(tokens, index, shapes):
    """PORT or OBS body up to its END; appends (layer, rect in microns)."""
    layer = None
    while tokens[index].upper() != "END":
        keyword = tokens[index].upper()
        if keyword == "LAYER":
            layer = tokens[index + 1]
        elif keyword == "RECT":
            values = tokens[index + 1:index + 7]
            if values[0] == "MASK":
                values = values[2:]
            shapes.append((layer, tuple(float(value) for value in values[:4])))
        elif keyword == "POLYGON":
            end = tokens.index(";", index)
            values = [float(value) for value in tokens[index + 1:end] if value != "MASK"]
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        index = skip_statement(tokens, index)
    return index + 1


def read_macro(tokens, index, name):
    macro = {"size": None, "origin": (0.0, 0.0), "foreign": None, "class": None,
             "pins": {}, "obstructions": [], "has_obs": False}
    while not (tokens[index].upper() == "END" and tokens[index + 1] == name):
        keyword = tokens[index].upper()
        if keyword == "SIZE":
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
            index = skip_statement(tokens, index)
        elif keyword == "ORIGIN":
            macro["origin"] = (float(tokens[index + 1]), float(tokens[index + 2]))
            index = skip_statement(tokens, index)
        elif keyword == "FOREIGN":
            end = tokens.index(";", index)
            point = tokens[index + 2:end]
            macro["foreign"] = (float(point[0]), float(point[1])) if len(point) >= 2 else (0.0, 0.0)
            index = end + 1
        elif keyword == "CLASS":
            macro["class"] = tokens[index + 1]
            index = skip_statement(tokens, index)
        elif keyword == "PIN":
            pin_name = tokens[index + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            index += 2
            while not (tokens[index].upper() == "END" and tokens[index + 1] == pin_name):
                if tokens[index].upper() == "PORT":
                    index = read_shapes(tokens, index + 1, pin["shapes"])
                    continue
                if tokens[index].upper() == "DIRECTION":
                    pin["direction"] = tokens[index + 1]
                elif tokens[index].upper() == "USE":
                    pin["use"] = tokens[index + 1]
                index = skip_statement(tokens, index)
            macro["pins"][pin_name] = pin
            index += 2
        elif keyword == "OBS":
            macro["has_obs"] = True
            index = read_shapes(tokens, index + 1, macro["obstructions"])
        else:
            index = skip_statement(tokens, index)
    return macro, index + 2


def read_lef(path, library):
    try:
        return read_library(lef_tokens(path) + ["END", "LIBRARY"], library)
    except (IndexError, ValueError) as error:
        raise MissingInput(f"{path}: cannot be read ({error}), a block or statement may be cut off")


def read_library(tokens, library):
    index = 0
    ended = False
    while index < len(tokens):
        keyword = tokens[index].upper()
        if keyword == "END" and tokens[index + 1] == "LIBRARY":
            ended = index < len(tokens) - 2
            break
        if keyword == "LAYER":
            name = tokens[index + 1]
            end = skip_block(tokens, index + 2, name) - 2
            body = tokens[index + 2:end]
            if "TYPE" in body and body[body.index("TYPE") + 1] == "ROUTING":
                width = 0.0
                for position, token in enumerate(body[:-2]):
                    if token == "WIDTH" and body[position + 2] == ";":
                        width = float(body[position + 1])
                        break
                library["routing"][name] = width
            index = end + 2
        elif keyword == "VIA":
            name = tokens[index + 1]
            end = skip_block(tokens, index + 2, name)
            body = tokens[index + 2:end - 2]
            library["vias"][name] = [body[position + 1] for position, token in enumerate(body) if token.upper() == "LAYER"]
            index = end
        elif keyword == "MACRO":
            name = tokens[index + 1]
            library["macros"][name], index = read_macro(tokens, index + 2, name)
        elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE"):
            index = skip_block(tokens, index + 2, tokens[index + 1])
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
            index = skip_block(tokens, index + 1, "ENDEXT" if keyword == "BEGINEXT" else keyword)
        else:
            index = skip_statement(tokens, index)
    return ended


# DEF
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)")
ORIENTED = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
            "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def placed_rect(rect, x, y, orient):
    a, b, c, d = ORIENTED[orient]
    corners = [(a * px + b * py, c * px + d * py) for px, py in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = [point[0] for point in corners]
    ys = [point[1] for point in corners]
    return (x + min(xs), y + min(ys), x + max(xs), y + max(ys))


def grow(extents, layer, x1, y1, x2, y2):
    old = extents.get(layer)
    extents[layer] = (x1, y1, x2, y2) if old is None else \
        (min(old[0], x1), min(old[1], y1), max(old[2], x2), max(old[3], y2))


def read_def(path, library):
    layout = {"units": None, "die": None, "pins": {}, "extents": {}, "sections": set(), "counts": {}}
    vias = dict(library["vias"])
    routing = library["routing"]
    extents = layout["extents"]
    section = None
    statement = ""
    pin_total = 0
    component_total = 0
    try:
        handle = open(path)
    except OSError as error:
        raise MissingInput(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "DESIGN"):
                layout["sections"].add(words[1])
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                    xs = [point[0] for point in points]
                    ys = [point[1] for point in points]
                    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    layout["counts"][section] = int(words[1])
                    statement = ""
                continue
            statement += " " + line.strip()
            if section in ("VIAS", "COMPONENTS", "PINS") and not statement.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "VIAS":
                name = text.split()[1]
                found = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", text)
                vias[name] = [found.group(1), found.group(2)] if found else re.findall(r"\+\s*RECT\s+(\S+)", text)
            elif section == "COMPONENTS":
                component_total += 1
                found = re.search(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
                if not found:
                    continue
                master = library["macros"].get(found.group(2))
                if master is None:
                    raise MissingInput(f"no LEF given for the cell {found.group(2)} of {found.group(1)}")
                width, height = (round(value * layout["units"]) for value in master["size"])
                if found.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(found.group(3)), int(found.group(4))
                if "layers" not in master:
                    master["layers"] = {layer for pin in master["pins"].values() for layer, _ in pin["shapes"]}
                    master["layers"] |= {layer for layer, _ in master["obstructions"]}
                    master["layers"] &= routing.keys()
                for layer in master["layers"]:
                    grow(extents, layer, x, y, x + width, y + height)
            elif section == "PINS":
                pin_total += 1
                read_def_pin(text, layout)
            else:
                read_wiring(text, section, routing, vias, extents, layout["units"])
    layout["counts_found"] = {"PINS": pin_total, "COMPONENTS": component_total}
    return layout


def read_def_pin(text, layout):
    name = text.split()[1]
    found = re.search(r"\+\s*DIRECTION\s+(\S+)", text)
    direction = found.group(1) if found else None
    found = re.search(r"\+\s*USE\s+(\S+)", text)
    use = found.group(1) if found else "SIGNAL"
    shapes = []
    for port in re.split(r"\+\s*PORT\b", text)[1:] or [text]:
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
        if not placed:
            continue
        x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        for layer, body in re.findall(r"\+\s*LAYER\s+(\S+)((?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)?(?:\s*\(\s*-?\d+\s+-?\d+\s*\)){2})", port):
            corners = [int(value) for value in re.findall(r"-?\d+", body.split("(", 1)[1])]
            shapes.append((layer, placed_rect(corners, x, y, orient)))
    layout["pins"][name] = {"direction": direction, "use": use, "shapes": shapes}


def read_wiring(text, section, routing, vias, extents, units):
    found = re.search(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+(\S+)(.*)", text)
    if found:
        layer, rest = found.group(1), found.group(2)
        rest = rest.split(" RECT ")[0]
        if layer in routing:
            half = round(routing[layer] * units / 2)
            if section == "SPECIALNETS":
                width = re.match(r"\s*(\d+)", rest)
                half = int(width.group(1)) // 2 if width else 0
            points = []
            x = y = None
            for px, py in POINT.findall(rest):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x, y))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if y1 == y2:
                    grow(extents, layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                else:
                    grow(extents, layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            tail = rest[rest.rfind(")") + 1:].split() if points else []
            if tail and tail[0] in vias:
                for via_layer in vias[tail[0]]:
                    if via_layer in routing:
                        grow(extents, via_layer, x, y, x, y)
    for layer in re.findall(r"\+\s*RECT\s+(\S+)", text):
        corners = [int(value) for value in re.findall(r"-?\d+", text.split("RECT " + layer, 1)[1])[:4]]
        if layer in routing and len(corners) == 4:
            grow(extents, layer, *corners)


# COVERAGE
def uncovered(region, rects):
    """A point of region that no rect covers, or None."""
    x1, y1, x2, y2 = region
    if x1 >= x2 or y1 >= y2:
        return None if any(r[0] <= x1 and r[2] >= x2 and r[1] <= y1 and r[3] >= y2 for r in rects) else (x1, y1)
    edges = sorted({x1, x2} | {r[0] for r in rects if x1 < r[0] < x2} | {r[2] for r in rects if x1 < r[2] < x2})
    for left, right in zip(edges, edges[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        reach = y1
        for low, high in spans:
            if low > reach:
                break
            reach = max(reach, high)
        if reach < y2:
            return ((left + right) / 2, reach)
    return None


def main():
    parser = argparse.ArgumentParser(description="Abstract LEF of a hardened level against its routed DEF.")
    parser.add_argument("--lef", required=True, help="the abstract to check")
    parser.add_argument("--def", dest="layout", required=True, help="the routed level's DEF")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--cells", nargs="+", required=True,
                        help="technology LEF first, then the LEFs of every cell and macro that the DEF places")
    arguments = parser.parse_args()

    try:
        library = {"routing": {}, "vias": {}, "macros": {}}
        for path in arguments.cells:
            read_lef(path, library)
        if not library["routing"]:
            raise MissingInput(f"{arguments.cells[0]}: no routing layer")
        abstract = {"routing": {}, "vias": {}, "macros": {}}
        ended = read_lef(arguments.lef, abstract)
        macro = abstract["macros"].get(arguments.macro)
        if macro is None:
            raise MissingInput(f"{arguments.lef}: no MACRO {arguments.macro}")
        for item, present in (("END LIBRARY", ended), ("SIZE", macro["size"] is not None),
                              ("PIN", bool(macro["pins"])), ("OBS", macro["has_obs"])):
            if not present:
                raise MissingInput(f"{arguments.lef}: no {item} in {arguments.macro}")
        layout = read_def(arguments.layout, library)
        for item in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "DESIGN"):
            if item not in layout["sections"]:
                raise MissingInput(f"{arguments.layout}: section {item} missing or not ended")
        for item in ("units", "die"):
            if layout[item] is None:
                raise MissingInput(f"{arguments.layout}: no {item.upper()}")
        for item, count in layout["counts_found"].items():
            if count != layout["counts"][item]:
                raise MissingInput(f"{arguments.layout}: {item} lists {count} of {layout['counts'][item]}")
    except (MissingInput, IndexError, ValueError, KeyError) as error:
        print(f"FAIL input: {error}")
        print("LEF CHECK FAIL (inputs)")
        return 1

    units = layout["units"]
    die = layout["die"]

    def to_layout(rect):
        return (round(rect[0] * units) + die[0], round(rect[1] * units) + die[1],
                round(rect[2] * units) + die[0], round(rect[3] * units) + die[1])

    def microns(value):
        return f"{value / units:.3f}"

    # OUTLINE
    size = tuple(round(value * units) for value in macro["size"])
    report(size == (die[2] - die[0], die[3] - die[1]),
           f"size: LEF {macro['size'][0]} x {macro['size'][1]} um, die {microns(die[2] - die[0])} x {microns(die[3] - die[1])} um")
    foreign = macro["foreign"] or (0.0, 0.0)
    foreign = tuple(round(value * units) for value in foreign)
    origin = tuple(round(value * units) for value in macro["origin"])
    report(origin == (0, 0) and foreign == (-die[0], -die[1]),
           f"origin: LEF origin {macro['origin']} and foreign point {macro['foreign']}, die corner ({microns(die[0])}, {microns(die[1])}) um")
    report(macro["class"] == "BLOCK", f"class: {macro['class']}")

    # PINS
    placed_pins = layout["pins"]
    abstract_pins = macro["pins"]
    for name in sorted(set(placed_pins) | set(abstract_pins)):
        if name not in abstract_pins:
            report(False, f"pin {name}: port of the DEF missing from the LEF")
            continue
        if name not in placed_pins:
            report(False, f"pin {name}: LEF pin that the DEF does not have")
            continue
        placed, pin = placed_pins[name], abstract_pins[name]
        lef_shapes = {(layer, to_layout(rect)) for layer, rect in pin["shapes"]}
        missing = [shape for shape in placed["shapes"] if shape not in lef_shapes]
        problems = []
        if not placed["shapes"]:
            problems.append("no shape in the DEF")
        if pin["direction"] != placed["direction"]:
            problems.append(f"direction {pin['direction']} in the LEF, {placed['direction']} in the DEF")
        if pin["use"] != placed["use"]:
            problems.append(f"use {pin['use']} in the LEF, {placed['use']} in the DEF")
        for layer, rect in missing[:3]:
            problems.append(f"no LEF shape on {layer} at ({', '.join(microns(value) for value in rect)}) um")
        if len(missing) > 3:
            problems.append(f"{len(missing) - 3} more shapes missing")
        if problems:
            report(False, f"pin {name}: " + "; ".join(problems))
    pin_failures = sum(message.startswith("pin ") for message in failures)
    report(pin_failures == 0, f"pins: {len(placed_pins)} ports in the DEF, {len(abstract_pins)} pins in the LEF, {pin_failures} wrong")

    # OBSTRUCTIONS
    for layer in sorted(layout["extents"], key=list(library["routing"]).index):
        region = layout["extents"][layer]
        cover = [to_layout(rect) for shape_layer, rect in macro["obstructions"] if shape_layer == layer]
        pins = [to_layout(rect) for pin in abstract_pins.values() for shape_layer, rect in pin["shapes"] if shape_layer == layer]
        hole = uncovered(region, cover + pins)
        extent = ", ".join(microns(value) for value in region)
        if hole is None:
            report(True, f"obstruction {layer}: used within ({extent}) um, covered")
        else:
            report(False, f"obstruction {layer}: used within ({extent}) um, open at ({microns(hole[0])}, {microns(hole[1])}) um"
                   + ("" if cover else ", no obstruction on the layer"))

    if failures:
        print(f"LEF CHECK FAIL ({len(failures)} failed)")
        return 1
    print("LEF CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
