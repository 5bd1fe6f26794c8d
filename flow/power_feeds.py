#!/usr/bin/env python3
import argparse
import math
import sys
import tomllib

# PAD RULE
# Integration notes, Power: 16 um pads on a 50 um grid for each rail, VDD centred at
# (25 + 50i, 25 + 50j) um from the die's lower left corner and VSS 25 um east of them. A
# derivative on another die gives its own VDD centre with --pad-origin.
PAD_SIZE = 16.0
PAD_PITCH = 50.0
VSS_SHIFT = 25.0
PAD_ORIGIN = {"VDD": (25.0, 25.0), "VSS": (25.0 + VSS_SHIFT, 25.0)}
LAYER = "M9"

# Three feeds along each strap under a pad, at its centre and 6 um to each side, stand for the
# pad's 16 um of contact with the strap.
FEED_OFFSETS = (-6.0, 0.0, 6.0)


class DefError(Exception):
    pass


def section_statements(text, section):
    start = text.find("\n" + section + " ")
    end = text.find("\nEND " + section, start)
    if start < 0 or end < 0:
        raise DefError(f"no {section} section")
    body = text[start:end].split("\n", 2)[2]
    for statement in body.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if tokens:
            yield tokens


def read_def(path):
    """Die box and the vertical wires of each supply net on LAYER, all in um."""
    with open(path) as stream:
        text = stream.read()

    units = None
    die = None
    for line in text.splitlines():
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[:1] in (["COMPONENTS"], ["SPECIALNETS"]):
            break
    if units is None or die is None:
        raise DefError("no UNITS or DIEAREA line")
    die = tuple(value / units for value in die)

    straps = {net: [] for net in PAD_ORIGIN}
    for tokens in section_statements(text, "SPECIALNETS"):
        if tokens[0] != "-" or tokens[1] not in straps:
            continue
        net = tokens[1]
        layer = None
        points = []

        def finish_wire():
            if layer == LAYER:
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    if x1 == x2:
                        straps[net].append((x1 / units, min(y1, y2) / units, max(y1, y2) / units))

        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                finish_wire()
                offset = 2 if token == "SHIELD" else 1
                layer = tokens[index + offset]
                points = []
                index += offset + 2
            elif token == "+":
                keyword = tokens[index + 1]
                if keyword in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                elif keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    index += 1
                else:
                    finish_wire()
                    layer = None
                    points = []
                    index += 2
            elif token == "(" and layer is not None:
                close = tokens.index(")", index)
                x, y = tokens[index + 1:index + 3]
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                index = close + 1
            else:
                index += 1
        finish_wire()

    for net, wires in straps.items():
        if not wires:
            raise DefError(f"{net} has no vertical {LAYER} wires")
    return die, straps


def pad_centres(net, die):
    """Centres of the net's pads that cover part of the die."""
    x0, y0 = PAD_ORIGIN[net]
    half = PAD_SIZE / 2

    def centres(origin, low, high):
        first = math.floor((low - half - origin) / PAD_PITCH)
        last = math.ceil((high + half - origin) / PAD_PITCH)
        values = [origin + PAD_PITCH * step for step in range(first, last + 1)]
        return [value for value in values if value + half > low and value - half < high]

    return [(x, y) for x in centres(x0, die[0], die[2]) for y in centres(y0, die[1], die[3])]


def feeds(die, straps):
    """Feed points of each net, a group for each strap under each pad, and the bare pads."""
    half = PAD_SIZE / 2
    groups = {}
    bare = []
    for net in PAD_ORIGIN:
        groups[net] = []
        for cx, cy in pad_centres(net, die):
            columns = sorted({x for x, _, _ in straps[net] if cx - half <= x <= cx + half})
            found = False
            for x in columns:
                group = []
                for offset in FEED_OFFSETS:
                    y = cy + offset
                    if die[1] <= y <= die[3] and any(
                            wx == x and low <= y <= high for wx, low, high in straps[net]):
                        group.append((LAYER, x, y))
                if group:
                    groups[net].append(group)
                    found = True
            if not found:
                bare.append((net, cx, cy))
    return groups, bare


def number(value):
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def render(groups, die, command):
    lines = [
        "# Generated by flow/power_feeds.py from the floorplan DEF, do not edit. Regenerate with:",
        f"#   {command}",
        f"# Feed points on the {LAYER} straps under each supply pad that covers part of the "
        f"{number(die[2] - die[0])} x {number(die[3] - die[1])} um die.",
        "[power]",
    ]
    for net, net_groups in groups.items():
        lines.append(f"sources.{net} = [")
        for group in net_groups:
            lines.append("    " + ", ".join(f'["{layer}", {number(x)}, {number(y)}]' for layer, x, y in group) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def compare(groups, path):
    """Differences between the generated points and those of a committed file."""
    points = {net: [point for group in net_groups for point in group] for net, net_groups in groups.items()}
    with open(path, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources")
    if not sources:
        raise DefError(f"{path} has no [power] sources")
    problems = []
    for net in sorted(set(points) | set(sources)):
        wanted = {(layer, round(x, 3), round(y, 3)) for layer, x, y in points.get(net, [])}
        given = {(layer, round(float(x), 3), round(float(y), 3)) for layer, x, y in sources.get(net, [])}
        for label, differing in (("missing", sorted(wanted - given)), ("extra", sorted(given - wanted))):
            if differing:
                listed = ", ".join(f"({layer} {number(x)} {number(y)})" for layer, x, y in differing[:4])
                more = f" and {len(differing) - 4} more" if len(differing) > 4 else ""
                problems.append(f"{net}: {len(differing)} points {label}: {listed}{more}")
    return problems


def main():
    parser = argparse.ArgumentParser(
        description="Write or check the sign-off supply feeds from the floorplan DEF and the pad rule.")
    parser.add_argument("def_file", metavar="DEF", help="floorplan DEF with the supply straps")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--out", metavar="FILE", help="write the [power] sources table to FILE")
    action.add_argument("--check", metavar="FILE", help="fail when FILE differs from what DEF gives")
    parser.add_argument("--pad-origin", metavar="X,Y", help="centre of a VDD pad from the die's lower left corner, um")
    args = parser.parse_args()
    if args.pad_origin:
        x, y = (float(value) for value in args.pad_origin.split(","))
        PAD_ORIGIN.update(VDD=(x, y), VSS=(x + VSS_SHIFT, y))

    try:
        die, straps = read_def(args.def_file)
        groups, bare = feeds(die, straps)
        counts = ", ".join(f"{net} {sum(map(len, net_groups))} points" for net, net_groups in groups.items())
        for net, cx, cy in bare:
            inside = die[0] <= cx <= die[2] and die[1] <= cy <= die[3]
            if inside:
                raise DefError(f"the {net} pad at ({number(cx)}, {number(cy)}) um has no {LAYER} strap under it")
            print(f"feeds: the {net} pad at ({number(cx)}, {number(cy)}) um overhangs the die with no strap under it")
        if args.out:
            origin = f" --pad-origin {args.pad_origin}" if args.pad_origin else ""
            command = f"python3 flow/power_feeds.py {args.def_file}{origin} --out {args.out}"
            with open(args.out, "w") as stream:
                stream.write(render(groups, die, command))
            print(f"feeds: wrote {args.out}, {counts}")
            return 0
        problems = compare(groups, args.check)
    except (OSError, DefError, tomllib.TOMLDecodeError, ValueError, TypeError, IndexError) as error:
        print(f"feeds: ERROR {error}")
        return 2

    if problems:
        print(f"feeds: FAIL {args.check} does not match {args.def_file}")
        for problem in problems:
            print("  " + problem)
        origin = f" --pad-origin {args.pad_origin}" if args.pad_origin else ""
        print(f"  regenerate: python3 flow/power_feeds.py {args.def_file}{origin} --out {args.check}")
        return 1
    print(f"feeds: PASS {args.check} matches {args.def_file}, {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
