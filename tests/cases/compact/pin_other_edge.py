#!/usr/bin/env python3
import re
import sys
from decimal import Decimal

# A bad layout for the self-test of checks/abstract_order.py: one pin is mirrored across the
# middle of the die, which takes trig_irq[0] from the east edge to the west edge at the same
# height, where neither release 1.2 nor the compact derivative has another pin.
# Usage: pin_other_edge.py LAYOUT.lef|LAYOUT.def MOVED [PIN]
source, target = sys.argv[1:3]
pin = sys.argv[3] if len(sys.argv) > 3 else "trig_irq[0]"
with open(source) as file:
    text = file.read()
is_def = re.search(r"^\s*DESIGN\s", text, re.M) is not None

# DEF orientations after a mirror about a vertical line
MIRRORED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S", "W": "FE", "FE": "W", "E": "FW", "FW": "E"}

if is_def:
    area = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+-?\d+\s*\)\s*\(\s*(-?\d+)\s+-?\d+\s*\)\s*;", text, re.M)
    pins = re.search(r"^PINS\b.*?^END PINS", text, re.M | re.S)
    if not area or not pins:
        sys.exit(f"{source}: no rectangular DIEAREA or no PINS section")
    span = int(area.group(1)) + int(area.group(2))
    match = re.search(rf"^\s*-\s+{re.escape(pin)}\s[^;]*;", text[pins.start():pins.end()], re.M)
    if not match:
        sys.exit(f"{source}: no pin {pin} in PINS")
    start, end = pins.start() + match.start(), pins.start() + match.end()

    def mirror(place):
        x, y, orientation = place.group(2, 3, 4)
        return f"{place.group(1)}( {span - int(x)} {y} ) {MIRRORED[orientation]}"

    statement, count = re.subn(r"(\+\s*(?:PLACED|FIXED|COVER)\s*)\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(FN|FS|FW|FE|N|S|W|E)\b",
                               mirror, text[start:end])
else:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+[\d.]+\s*;", text, re.M)
    match = re.search(rf"^\s*PIN\s+{re.escape(pin)}\s*\n.*?^\s*END\s+{re.escape(pin)}\s*$", text, re.M | re.S)
    if not size or not match:
        sys.exit(f"{source}: no SIZE or no pin {pin}")
    width = Decimal(size.group(1))
    start, end = match.span()

    def mirror(shape):
        values = [Decimal(value) for value in shape.group(2).split()]
        values[0::2] = [width - x for x in values[0::2]]
        if shape.group(1) == "RECT":
            values = [values[2], values[1], values[0], values[3]]
        return f"{shape.group(1)}  {' '.join(f'{value.normalize():f}' for value in values)} ;"

    statement, count = re.subn(r"\b(RECT|POLYGON)\s+([-\d.\s]+?)\s*;", mirror, text[start:end])

if not count:
    sys.exit(f"{source}: pin {pin} has no place to mirror")
with open(target, "w") as file:
    file.write(text[:start] + statement + text[end:])
