#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

from abstract_match import NUMBER, Unreadable, read_lef

TOLERANCE = Decimal("0.0005")
EDGES = ("north", "east", "south", "west")
SUPPLY_USES = ("POWER", "GROUND")

# DEF orientations as the matrix (a, b, c, d) that takes (x, y) to (a x + b y, c x + d y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FW": (0, -1, -1, 0), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0),
}
PLACEMENTS = ("PLACED", "FIXED", "COVER")
IGNORED_PIN_OPTIONS = ("NET", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY")


def number(token, where):
    if not NUMBER.fullmatch(token):
        raise Unreadable(f"{where}: '{token}' is no number")
    return Decimal(token)


def text(value):
    return f"{value.normalize():f}"


# LEF
def lef_layout(path):
    macro = read_lef(path)
    size = macro["fields"]["SIZE"].split()
    if len(size) != 3 or size[1] != "BY":
        raise Unreadable(f"{path}: SIZE '{macro['fields']['SIZE']}' is no 'WIDTH BY HEIGHT'")
    origin = macro["fields"].get("ORIGIN", "0 0").split()
    if any(number(value, path) != 0 for value in origin):
        raise Unreadable(f"{path}: ORIGIN {' '.join(origin)} is not at the corner of the outline")
    pins = {}
    for name, pin in macro["pins"].items():
        if pin["fields"].get("USE", "SIGNAL") in SUPPLY_USES:
            continue
        shapes = []
        for layer, kind, points in pin["shapes"]:
            box = tuple(Decimal(value) for value in points.split()) if kind == "rect" else None
            shapes.append((layer, box))
        pins[name] = {"shapes": shapes, "placed": True}
    die = (Decimal(0), Decimal(0), number(size[0], path), number(size[2], path))
    return {"cell": macro["name"], "die": die, "pins": pins}


# DEF
def def_tokens(line):
    line = re.sub(r"(^|\s)#.*", "", line)
    return line.replace("(", " ( ").replace(")", " ) ").split()


def def_point(tokens, index, where):
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise Unreadable(f"{where}: no point '( X Y )' at '{' '.join(tokens[index:index + 4])}'")
    return (number(tokens[index + 1], where), number(tokens[index + 2], where)), index + 4


def def_pin(tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable(f"{where}: pin statement '{' '.join(tokens[:4])}' does not start with '- NAME'")
    name = tokens[1]
    options = []
    for token in tokens[2:]:
        if token == "+":
            options.append([])
        elif options:
            options[-1].append(token)
        else:
            raise Unreadable(f"{where}: pin {name} has '{token}' outside an option")
    use = None
    special = False
    ports = [{"shapes": [], "place": None}]
    for option in options:
        keyword = option[0] if option else ""
        if keyword == "USE":
            use = option[1:2]
        elif keyword == "SPECIAL":
            special = True
        elif keyword == "PORT":
            ports.append({"shapes": [], "place": None})
        elif keyword == "LAYER":
            index = 2
            while index < len(option) and option[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            first, index = def_point(option, index, where)
            second, index = def_point(option, index, where)
            if len(option) < 2 or index != len(option):
                raise Unreadable(f"{where}: pin {name} has '+ {' '.join(option)}'")
            ports[-1]["shapes"].append((option[1], (*first, *second)))
        elif keyword in ("POLYGON", "VIA"):
            ports[-1]["shapes"].append((option[1] if len(option) > 1 else "?", None))
        elif keyword in PLACEMENTS:
            point, index = def_point(option, 1, where)
            if option[index:] not in [[orientation] for orientation in ORIENTATIONS]:
                raise Unreadable(f"{where}: pin {name} has '+ {' '.join(option)}'")
            ports[-1]["place"] = (point, option[index])
        elif keyword in IGNORED_PIN_OPTIONS or keyword.startswith("ANTENNA"):
            continue
        else:
            raise Unreadable(f"{where}: pin {name} has the unknown option '+ {' '.join(option)}'")
    if use == [] or use and use[0] not in ("SIGNAL", "CLOCK", "ANALOG", "SCAN", "RESET", "TIEOFF", *SUPPLY_USES):
        raise Unreadable(f"{where}: pin {name} has USE {' '.join(use) or 'without a value'}")
    signal = use[0] not in SUPPLY_USES if use else not special
    return name, signal, [port for port in ports if port["shapes"] or port["place"]]


def absolute_shapes(ports, units):
    shapes = []
    placed = True
    for port in ports:
        if port["place"] is None:
            placed = False
            shapes += [(layer, None) for layer, _ in port["shapes"]]
            continue
        (x, y), orientation = port["place"]
        a, b, c, d = ORIENTATIONS[orientation]
        for layer, box in port["shapes"]:
            if box is None:
                shapes.append((layer, None))
                continue
            corners = [(a * px + b * py + x, c * px + d * py + y) for px, py in ((box[0], box[1]), (box[2], box[3]))]
            xs, ys = sorted(point[0] / units for point in corners), sorted(point[1] / units for point in corners)
            shapes.append((layer, (xs[0], ys[0], xs[1], ys[1])))
    return shapes, placed


def def_layout(path):
    header = {}
    pins = {}
    statement = None
    expected = None
    in_pins = False
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            tokens = def_tokens(line)
            where = f"{path}:{line_number}"
            if statement is not None:
                statement[1] += tokens
            elif in_pins and tokens[:2] == ["END", "PINS"]:
                break
            elif in_pins and tokens:
                statement = [where, tokens]
            elif tokens and tokens[0] in ("DESIGN", "UNITS", "DIEAREA", "PINS"):
                statement = [where, tokens]
            if statement is None or not statement[1] or statement[1][-1] != ";":
                continue
            where, tokens = statement
            tokens = tokens[:-1]
            statement = None
            if in_pins:
                name, signal, ports = def_pin(tokens, where)
                if name in pins:
                    raise Unreadable(f"{where}: pin {name} given twice")
                pins[name] = (signal, ports)
            elif tokens[0] == "PINS":
                if "UNITS" not in header or "DIEAREA" not in header:
                    raise Unreadable(f"{where}: PINS before UNITS and DIEAREA")
                in_pins = True
                expected = int(number(tokens[1], where)) if len(tokens) == 2 else None
            else:
                header[tokens[0]] = (where, tokens[1:])
        else:
            raise Unreadable(f"{path}: {'no END PINS' if in_pins else 'no PINS section'}")

    if len(pins) != expected:
        raise Unreadable(f"{path}: PINS gives {expected} pins, the section holds {len(pins)}")
    where, units = header["UNITS"]
    if units[:2] != ["DISTANCE", "MICRONS"] or len(units) != 3 or number(units[2], where) <= 0:
        raise Unreadable(f"{where}: UNITS '{' '.join(units)}' is no 'DISTANCE MICRONS N'")
    units = number(units[2], where)
    where, area = header["DIEAREA"]
    points = []
    index = 0
    while index < len(area):
        point, index = def_point(area, index, where)
        points.append(point)
    xs, ys = sorted({x for x, _ in points}), sorted({y for _, y in points})
    if len(xs) != 2 or len(ys) != 2 or len(points) not in (2, 4):
        raise Unreadable(f"{where}: DIEAREA is no rectangle")
    if "DESIGN" not in header or len(header["DESIGN"][1]) != 1:
        raise Unreadable(f"{path}: no DESIGN name")

    signal_pins = {}
    for name, (signal, ports) in pins.items():
        if signal:
            shapes, placed = absolute_shapes(ports, units)
            signal_pins[name] = {"shapes": shapes, "placed": placed}
    die = (xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units)
    return {"cell": header["DESIGN"][1][0], "die": die, "pins": signal_pins}


# FORMAT
def read_layout(path):
    kind = Path(path).suffix.lower()
    if kind not in (".lef", ".def"):
        with open(path) as file:
            for line in file:
                tokens = def_tokens(line)
                if tokens and tokens[0] in ("DESIGN", "MACRO"):
                    kind = ".def" if tokens[0] == "DESIGN" else ".lef"
                    break
            else:
                raise Unreadable(f"{path}: neither a DESIGN nor a MACRO, so neither DEF nor LEF")
    layout = def_layout(path) if kind == ".def" else lef_layout(path)
    if not layout["pins"]:
        raise Unreadable(f"{path}: no signal pins")
    return layout


# PLACES
def edges_touched(box, die):
    sides = {"north": (box[3], die[3]), "east": (box[2], die[2]), "south": (box[1], die[1]), "west": (box[0], die[0])}
    return [edge for edge in EDGES if abs(sides[edge][0] - sides[edge][1]) <= TOLERANCE]


# Each signal pin as (edge, layer, width, height, centre along the edge), or as the reason it
# has no such place
def pin_place(pin, die):
    if not pin["placed"]:
        return "is not placed"
    boxes = [(layer, box) for layer, box in pin["shapes"] if box is not None]
    if len(pin["shapes"]) != 1 or len(boxes) != 1:
        return f"has {len(boxes)} rectangles and {len(pin['shapes']) - len(boxes)} other shapes, one rectangle expected"
    layer, box = boxes[0]
    edges = edges_touched(box, die)
    if len(edges) != 1:
        return f"touches {' and '.join(edges) or 'no'} edge{'s' if len(edges) > 1 else ''}"
    centre = (box[0] + box[2]) / 2 if edges[0] in ("north", "south") else (box[1] + box[3]) / 2
    return edges[0], layer, box[2] - box[0], box[3] - box[1], centre


def places(layout):
    return {name: pin_place(pin, layout["die"]) for name, pin in layout["pins"].items()}


# COMPARISON
def compare(reference, candidate):
    misses = []
    if reference["cell"] != candidate["cell"]:
        misses.append(f"cell: {reference['cell']} in reference, {candidate['cell']} in candidate")
    ours, theirs = places(reference), places(candidate)
    misses += [f"pin {name}: signal pin in reference only" for name in sorted(ours.keys() - theirs.keys())]
    misses += [f"pin {name}: signal pin in candidate only" for name in sorted(theirs.keys() - ours.keys())]

    common = sorted(ours.keys() & theirs.keys())
    for name in common:
        first, second = ours[name], theirs[name]
        for side, place in (("reference", first), ("candidate", second)):
            if isinstance(place, str):
                misses.append(f"pin {name}: {place} in {side}")
        if isinstance(first, str) or isinstance(second, str):
            continue
        if first[0] != second[0]:
            misses.append(f"pin {name}: edge {first[0]} in reference, {second[0]} in candidate")
        if first[1] != second[1]:
            misses.append(f"pin {name}: layer {first[1]} in reference, {second[1]} in candidate")
        if abs(first[2] - second[2]) > TOLERANCE or abs(first[3] - second[3]) > TOLERANCE:
            misses.append(f"pin {name}: size {text(first[2])} x {text(first[3])} um in reference, "
                          f"{text(second[2])} x {text(second[3])} um in candidate")

    # Pins that left an edge are missed above, so the order is judged on the pins that both
    # sides place on the edge, and a moved pin does not shift every place after it.
    counts = []
    for edge in EDGES:
        shared = [name for name in common if not isinstance(ours[name], str) and not isinstance(theirs[name], str)
                  and ours[name][0] == theirs[name][0] == edge]
        first = sorted(shared, key=lambda name: (ours[name][4], name))
        second = sorted(shared, key=lambda name: (theirs[name][4], name))
        differing = [index for index, (one, other) in enumerate(zip(first, second)) if one != other]
        if differing:
            index = differing[0]
            misses.append(f"order {edge}: place {index + 1} of {len(first)} holds {first[index]} in reference, "
                          f"{second[index]} in candidate, {len(differing)} pins out of place")
        on_edge = [sum(1 for place in side.values() if not isinstance(place, str) and place[0] == edge)
                   for side in (ours, theirs)]
        counts.append(f"{edge} {on_edge[0]}/{on_edge[1]}")
    summary = (f"Signal pins on each edge, reference/candidate: {', '.join(counts)}, "
               f"all {len(ours)}/{len(theirs)}")
    return misses, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    arguments = parser.parse_args()
    try:
        reference = read_layout(arguments.reference)
        candidate = read_layout(arguments.candidate)
        misses, summary = compare(reference, candidate)
    except (OSError, ValueError, ArithmeticError, KeyError, IndexError, Unreadable) as error:
        print(f"abstract-order: FAIL, could not run: {error}")
        return 1
    for miss in misses:
        print(f"MISS {miss}")
    print(summary)
    print("abstract-order: FAIL, missed" if misses else "abstract-order: PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
