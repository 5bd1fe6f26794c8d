#!/usr/bin/env python3
import argparse
import re
import sys

# The documents give each port its edge but not its layer. Pins are placed on M5 on the north
# and south edges and on M4 on the east and west edges, as the pin placement of the flow does.
EDGE_LAYERS = {"north": "M5", "south": "M5", "east": "M4", "west": "M4"}
SUPPLY_LAYERS = ("M8", "M9")
OBSTRUCTED_LAYERS = tuple(f"M{index}" for index in range(1, 8))
TOLERANCE_UM = 0.0005


class Unreadable(Exception):
    pass


# LEF
def lef_statements(path):
    with open(path) as file:
        tokens = " ".join(line.split("#", 1)[0] for line in file).split()
    blocks = []
    statement = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if statement:
            if token == ";":
                yield statement
                statement = []
            else:
                statement.append(token)
        elif token in ("PORT", "OBS"):
            blocks.append(token)
            yield [token]
        elif token == "END" and blocks:
            blocks.pop()
            yield ["END"]
        elif token in ("MACRO", "PIN", "END") and index < len(tokens):
            yield [token, tokens[index]]
            index += 1
        else:
            statement.append(token)
    if statement or blocks:
        raise Unreadable(f"{path}: unterminated statement or block at its end")


def read_lef(path):
    macros = {}
    macro = pin = None
    shapes = None
    layer = None
    for statement in lef_statements(path):
        keyword = statement[0]
        if keyword == "MACRO":
            macro = {"name": statement[1], "pins": {}, "obstructions": [], "size": None}
            macros[statement[1]] = macro
        elif macro is None:
            continue
        elif keyword == "SIZE":
            if len(statement) != 4 or statement[2] != "BY":
                raise Unreadable(f"{path}: SIZE statement {' '.join(statement)}")
            macro["size"] = (float(statement[1]), float(statement[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][statement[1]] = pin
            shapes = pin["shapes"]
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = statement[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = statement[1]
        elif keyword == "OBS":
            pin = None
            shapes = macro["obstructions"]
        elif keyword == "LAYER" and shapes is not None:
            layer = statement[1]
        elif keyword == "RECT" and shapes is not None:
            numbers = [float(value) for value in statement[3 if statement[1] == "MASK" else 1:]]
            if len(numbers) != 4 or layer is None:
                raise Unreadable(f"{path}: RECT statement {' '.join(statement)}")
            x1, y1, x2, y2 = numbers
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif keyword == "END" and len(statement) == 2 and statement[1] == macro["name"]:
            macro = pin = shapes = None
        elif keyword == "END" and len(statement) == 2 and pin is not None:
            pin = shapes = None
    return macros


def read_die(path):
    units = None
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) < 2:
                    raise Unreadable(f"{path}: DIEAREA before UNITS, or without points")
                xs = [x / units for x, _ in points]
                ys = [y / units for _, y in points]
                return (min(xs), min(ys), max(xs), max(ys))
    raise Unreadable(f"{path}: no DIEAREA")


# DOCUMENTS
def read_ports(path):
    with open(path) as file:
        lines = file.read().splitlines()
    try:
        start = lines.index("Ports") + 2
    except ValueError:
        raise Unreadable(f"{path}: no Ports section")
    borders = [index for index in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[index])]
    if len(borders) < 3:
        raise Unreadable(f"{path}: the Ports table has no borders")
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[borders[0]])]

    def cells(line):
        return [line[begin:end if index < len(columns) - 1 else None].strip()
                for index, (begin, end) in enumerate(columns)]

    header = cells(lines[borders[0] + 1])
    needed = ["port", "dir", "width", "edge"]
    if any(name not in header for name in needed):
        raise Unreadable(f"{path}: the Ports table has no {needed} columns")
    ports = {}
    for line in lines[borders[1] + 1:borders[2]]:
        row = dict(zip(header, cells(line)))
        if not row["port"]:
            continue
        if row["dir"] not in ("in", "out") or not row["width"].isdigit():
            raise Unreadable(f"{path}: unreadable port row: {line}")
        ports[row["port"]] = (row["dir"], int(row["width"]), row["edge"])

    prose = " ".join(" ".join(lines).split())
    match = re.search(r"Cores (\d+) to (\d+) are on the north edge and cores (\d+) to (\d+) on the south edge", prose)
    if not match:
        raise Unreadable(f"{path}: no sentence that places the cores on the north and south edges")
    first_north, last_north, first_south, last_south = (int(value) for value in match.groups())
    north = range(first_north, last_north + 1)
    cores = last_south - first_south + 1 + len(north)
    return ports, north, cores


def read_pads(path):
    with open(path) as file:
        prose = " ".join(file.read().split())
    patterns = {
        "size": r"pads of (\d+) x (\d+) um on a (\d+) um grid",
        "vdd": r"VDD pads are centred at \((\d+) \+ (\d+)i, (\d+) \+ (\d+)j\) um",
        "vss": r"VSS pads are offset from them by (\d+) um in x",
    }
    found = {}
    for name, pattern in patterns.items():
        match = re.search(pattern, prose)
        if not match:
            raise Unreadable(f"{path}: no pad rule matching '{pattern}'")
        found[name] = [float(value) for value in match.groups()]
    width, height, grid = found["size"]
    x0, x_step, y0, y_step = found["vdd"]
    if x_step != grid or y_step != grid:
        raise Unreadable(f"{path}: the VDD pad steps differ from the {grid} um grid")
    return {"width": width, "height": height, "grid": grid, "VDD": (x0, y0), "VSS": (x0 + found["vss"][0], y0)}


# GEOMETRY
def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > TOLERANCE_UM
            and min(first[3], second[3]) - max(first[1], second[1]) > TOLERANCE_UM)


def touches(rect, edge, width, height):
    distance = {"north": height - rect[3], "south": rect[1], "east": width - rect[2], "west": rect[0]}[edge]
    return abs(distance) <= TOLERANCE_UM


def covers(rects, box):
    xs = sorted({box[0], box[2], *(x for rect in rects for x in (rect[0], rect[2]) if box[0] < x < box[2])})
    ys = sorted({box[1], box[3], *(y for rect in rects for y in (rect[1], rect[3]) if box[1] < y < box[3])})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rects):
                return False
    return True


def pads(rule, rail, width, height):
    x0, y0 = rule[rail]
    grid = rule["grid"]
    half_x, half_y = rule["width"] / 2, rule["height"] / 2
    found = []
    column = -int((x0 + half_x) // grid) - 1
    while x0 + column * grid - half_x < width:
        row = -int((y0 + half_y) // grid) - 1
        while y0 + row * grid - half_y < height:
            x, y = x0 + column * grid, y0 + row * grid
            footprint = (x - half_x, y - half_y, x + half_x, y + half_y)
            if overlap(footprint, (0.0, 0.0, width, height)):
                found.append(((x, y), footprint))
            row += 1
        column += 1
    return found


# CHECKS
def check(lef_path, def_path, interface_path, integration_path, pad_origin=None):
    misses = []
    macros = read_lef(lef_path)
    if len(macros) != 1:
        raise Unreadable(f"{lef_path}: {len(macros)} macros, one expected")
    macro = next(iter(macros.values()))
    if macro["size"] is None:
        raise Unreadable(f"{lef_path}: no SIZE")
    width, height = macro["size"]
    die = read_die(def_path)
    print(f"Abstract {macro['name']} of {width:g} x {height:g} um, die of the layout "
          f"{die[2] - die[0]:g} x {die[3] - die[1]:g} um")

    # SIZE
    if die[0] != 0 or die[1] != 0:
        misses.append(f"the die of {def_path} does not start at the origin")
    if abs(width - (die[2] - die[0])) > TOLERANCE_UM or abs(height - (die[3] - die[1])) > TOLERANCE_UM:
        misses.append(f"SIZE {width:g} x {height:g} um differs from the die {die[2] - die[0]:g} x {die[3] - die[1]:g} um")

    # SIGNAL PINS
    ports, north, cores = read_ports(interface_path)
    expected = {}
    for name, (direction, width_bits, edge) in ports.items():
        for bit in range(width_bits):
            pin = f"{name}[{bit}]" if width_bits > 1 else name
            pin_edge = edge
            if edge == "N/S":
                pin_edge = "north" if bit // (width_bits // cores) in north else "south"
            if pin_edge not in EDGE_LAYERS:
                raise Unreadable(f"{interface_path}: port {name} has edge '{edge}'")
            expected[pin] = ("INPUT" if direction == "in" else "OUTPUT", pin_edge)
    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signal_pins) - set(expected)):
        misses.append(f"pin {name} is no port of the interface specification")
    placed = 0
    for name, (direction, edge) in sorted(expected.items()):
        pin = signal_pins.get(name)
        if pin is None:
            misses.append(f"port {name} has no pin")
            continue
        if pin["direction"] != direction:
            misses.append(f"pin {name} is {pin['direction']}, the port is {direction}")
        layer = EDGE_LAYERS[edge]
        on_edge = [rect for shape_layer, rect in pin["shapes"] if shape_layer == layer and touches(rect, edge, width, height)]
        if not on_edge:
            where = ", ".join(f"{shape_layer} {rect}" for shape_layer, rect in pin["shapes"]) or "no shapes"
            misses.append(f"pin {name} is not on the {edge} edge on {layer} ({where})")
        else:
            placed += 1
    print(f"Signal pins: {placed} of {len(expected)} ports on their edge and layer, {len(signal_pins)} pins in all")

    # OBSTRUCTIONS
    block = (0.0, 0.0, width, height)
    for layer in OBSTRUCTED_LAYERS:
        rects = [rect for shape_layer, rect in macro["obstructions"] if shape_layer == layer]
        if not covers(rects, block):
            misses.append(f"the obstruction on {layer} does not cover the whole block")
    print(f"Obstructions on {', '.join(sorted({layer for layer, _ in macro['obstructions']}))}")

    # SUPPLY PINS
    rule = read_pads(integration_path)
    if pad_origin:
        offset = rule["VSS"][0] - rule["VDD"][0]
        rule["VDD"] = pad_origin
        rule["VSS"] = (pad_origin[0] + offset, pad_origin[1])
    supply = {}
    for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(rail)
        if pin is None or pin["use"] != use:
            misses.append(f"no {rail} pin of use {use}")
            supply[rail] = []
            continue
        supply[rail] = pin["shapes"]
        for layer in SUPPLY_LAYERS:
            if not any(shape_layer == layer for shape_layer, _ in pin["shapes"]):
                misses.append(f"{rail} has no pin shape on {layer}")
        for shape_layer, rect in pin["shapes"]:
            if shape_layer not in SUPPLY_LAYERS:
                misses.append(f"{rail} has a pin shape on {shape_layer}")
            for obstruction_layer, obstruction in macro["obstructions"]:
                if obstruction_layer == shape_layer and overlap(rect, obstruction):
                    misses.append(f"an obstruction on {shape_layer} covers the {rail} pin at {rect}")
                    break
    # A pad centred off the die only grazes its edge, where no strap of the block may lie, so only
    # a pad centred on the die must land on its own rail. No pad may land on the other rail.
    top = SUPPLY_LAYERS[-1]
    for rail, other in (("VDD", "VSS"), ("VSS", "VDD")):
        rail_pads = pads(rule, rail, width, height)
        centred = landed = 0
        for (x, y), footprint in rail_pads:
            own = [rect for layer, rect in supply[rail] if layer == top and overlap(rect, footprint)]
            foreign = [rect for layer, rect in supply[other] if layer == top and overlap(rect, footprint)]
            if foreign:
                misses.append(f"the {rail} pad at ({x:g}, {y:g}) um lands on a {other} pin on {top}")
            if 0 <= x <= width and 0 <= y <= height:
                centred += 1
                if not own:
                    misses.append(f"the {rail} pad at ({x:g}, {y:g}) um lands on no {rail} pin on {top}")
                elif not foreign:
                    landed += 1
        print(f"{rail}: {landed} of {centred} pads centred on the die land on {rail} pins on {top} and on no {other} pin, "
              f"{len(rail_pads) - centred} more graze the die")

    for miss in misses:
        print(f"MISS {miss}")
    return not misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--integration", default="doc/integration.rst")
    parser.add_argument("--pad-origin", metavar="X,Y",
                        help="a derivative's VDD pad centre from the die's lower left corner, um; the rest of the rule stands")
    arguments = parser.parse_args()
    try:
        origin = tuple(float(value) for value in arguments.pad_origin.split(",")) if arguments.pad_origin else None
        if origin is not None and len(origin) != 2:
            raise ValueError(f"--pad-origin {arguments.pad_origin} is not X,Y")
        passed = check(arguments.lef, arguments.def_file, arguments.interface, arguments.integration, origin)
    except (OSError, ValueError, Unreadable) as error:
        print(f"abstract: cannot check: {error}")
        return 2
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
