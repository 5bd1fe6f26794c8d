#!/usr/bin/env python3
import re
import sys

# A bad layout for the self-test of checks/abstract_order.py: two pins trade their shapes and
# places, so that two neighbours on one edge stand in each other's place.
# Usage: swapped_pins.py LAYOUT.lef|LAYOUT.def SWAPPED FIRST_PIN SECOND_PIN
source, target, first, second = sys.argv[1:5]
with open(source) as file:
    text = file.read()
is_def = re.search(r"^\s*DESIGN\s", text, re.M) is not None

# Each pin splits into its head (name, direction, use) and its geometry with its place.
if is_def:
    section = re.search(r"^PINS\b.*?^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"{source}: no PINS section")
    offset = section.start()
    section = section.group(0)
    pattern = r"^\s*-\s+{}\s[^;]*?(?=\+\s*(?:PORT|LAYER|POLYGON|VIA|PLACED|FIXED|COVER)\b)"
    ending = ";"
else:
    offset = 0
    section = text
    pattern = r"^\s*PIN\s+{}\s*\n.*?(?=^\s*PORT\s*$)"
    ending = r"^\s*END\s+{}\s*$"

pins = []
for pin in (first, second):
    head = re.search(pattern.format(re.escape(pin)), section, re.M | re.S)
    if not head:
        sys.exit(f"{source}: pin {pin} has no geometry")
    tail = re.compile(ending.format(re.escape(pin)), re.M).search(section, head.end())
    pins.append((offset + head.end(), offset + tail.start()))

(first_start, first_end), (second_start, second_end) = sorted(pins)
with open(target, "w") as file:
    file.write(text[:first_start] + text[second_start:second_end] + text[first_end:second_start]
               + text[first_start:first_end] + text[second_end:])
