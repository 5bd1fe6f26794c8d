#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal

MACRO_KEYWORDS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY")
PIN_KEYWORDS = ("DIRECTION", "USE", "SHAPE")
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)")


class Unreadable(Exception):
    pass


# LEF
def lef_statements(path):
    tokens = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            tokens += [(number, token) for token in line.split("#", 1)[0].split()]
    blocks = []
    statement = []
    index = 0
    while index < len(tokens):
        number, token = tokens[index]
        index += 1
        if statement:
            if token == ";":
                yield statement
                statement = []
            else:
                statement.append(token)
        elif token in ("PORT", "OBS"):
            blocks.append(token)
            yield [number, token]
        elif token == "END" and blocks:
            blocks.pop()
            yield [number, "END"]
        elif token in ("MACRO", "PIN", "END") and index < len(tokens):
            yield [number, token, tokens[index][1]]
            index += 1
        else:
            statement = [number, token]
    if statement or blocks:
        raise Unreadable(f"{path}: unterminated statement or block at its end")


def value(token):
    return f"{Decimal(token).normalize():f}" if NUMBER.fullmatch(token) else token


def shape(keyword, numbers, where):
    if not all(NUMBER.fullmatch(number) for number in numbers):
        raise Unreadable(f"{where}: '{' '.join([keyword, *numbers])}' has a value that is no number")
    points = [(Decimal(x), Decimal(y)) for x, y in zip(numbers[::2], numbers[1::2])]
    if keyword == "RECT" and len(numbers) == 4:
        (x1, y1), (x2, y2) = points
        points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
    elif keyword != "POLYGON" or len(numbers) < 6 or len(numbers) % 2:
        raise Unreadable(f"{where}: '{' '.join([keyword, *numbers])}' has {len(numbers)} values")
    return keyword.lower(), " ".join(f"{x.normalize():f} {y.normalize():f}" for x, y in points)


def read_lef(path):
    macros = []
    macro = pin = layer = None
    in_port = in_obstruction = False
    for number, keyword, *rest in lef_statements(path):
        where = f"{path}:{number}"
        if keyword == "MACRO":
            macro = {"name": rest[0], "fields": {"MACRO": rest[0]}, "pins": {}}
            macros.append(macro)
        elif macro is None:
            continue
        elif in_obstruction:
            in_obstruction = keyword != "END"
        elif in_port:
            if keyword == "LAYER" and len(rest) == 1:
                layer = rest[0]
            elif keyword in ("RECT", "POLYGON") and layer is not None:
                pin["shapes"].append((layer, *shape(keyword, rest, where)))
            elif keyword == "END" and not rest:
                in_port = False
            else:
                raise Unreadable(f"{where}: '{' '.join([keyword, *rest])}' in a PORT of pin {pin['name']}")
        elif pin is not None:
            if keyword in PIN_KEYWORDS:
                pin["fields"][keyword] = " ".join(rest)
            elif keyword == "PORT":
                in_port, layer = True, None
                pin["fields"]["PORT count"] += 1
            elif keyword == "END" and rest == [pin["name"]]:
                pin = None
            else:
                raise Unreadable(f"{where}: '{' '.join([keyword, *rest])}' in pin {pin['name']}")
        elif keyword == "PIN":
            if rest[0] in macro["pins"]:
                raise Unreadable(f"{where}: pin {rest[0]} given twice")
            pin = macro["pins"][rest[0]] = {"name": rest[0], "fields": {"PORT count": 0}, "shapes": []}
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword in MACRO_KEYWORDS:
            macro["fields"][keyword] = " ".join(value(token) for token in rest)
        elif keyword == "END" and rest == [macro["name"]]:
            macro = None
    if macro is not None:
        raise Unreadable(f"{path}: MACRO {macro['name']} has no END")
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, one expected")
    if "SIZE" not in macros[0]["fields"]:
        raise Unreadable(f"{path}: no SIZE")
    if not macros[0]["pins"]:
        raise Unreadable(f"{path}: no pins")
    return macros[0]


# COMPARISON
def field_misses(what, ours, theirs):
    return [f"{what}: {key} {ours.get(key, 'none')} in reference, {theirs.get(key, 'none')} in candidate"
            for key in sorted(ours.keys() | theirs.keys()) if ours.get(key) != theirs.get(key)]


def compare(reference, candidate):
    misses = field_misses("macro", reference["fields"], candidate["fields"])
    ours, theirs = set(reference["pins"]), set(candidate["pins"])
    misses += [f"pin {name}: in reference only" for name in sorted(ours - theirs)]
    misses += [f"pin {name}: in candidate only" for name in sorted(theirs - ours)]
    differing = 0
    for name in sorted(ours & theirs):
        first, second = reference["pins"][name], candidate["pins"][name]
        pin_misses = field_misses(f"pin {name}", first["fields"], second["fields"])
        first, second = Counter(first["shapes"]), Counter(second["shapes"])
        for side, extra in (("reference", first - second), ("candidate", second - first)):
            pin_misses += [f"pin {name}: {layer} {kind} ({points}) in {side} only"
                           for layer, kind, points in sorted(extra.elements())]
        differing += bool(pin_misses)
        misses += pin_misses
    summary = (f"Pins: {len(ours)} in the reference, {len(theirs)} in the candidate, "
               f"{len(ours & theirs)} compared, {differing} of them differ")
    return misses, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    arguments = parser.parse_args()
    try:
        reference = read_lef(arguments.reference)
        candidate = read_lef(arguments.candidate)
        misses, summary = compare(reference, candidate)
    except (OSError, ValueError, ArithmeticError, Unreadable) as error:
        print(f"abstract-match: FAIL, could not run: {error}")
        return 1
    for miss in misses:
        print(f"MISS {miss}")
    print(summary)
    print("abstract-match: FAIL, missed" if misses else "abstract-match: PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
