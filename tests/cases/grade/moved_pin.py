#!/usr/bin/env python3
import re
import sys
from decimal import Decimal

# A bad abstract for the self-test of checks/abstract_match.py: the first rectangle of pin
# trig_irq[0] lies 0.1 um further north than in the abstract it is made from.
# Usage: moved_pin.py ABSTRACT.lef MOVED.lef
source, target = sys.argv[1:3]
with open(source) as file:
    text = file.read()
start = text.index("\n  PIN trig_irq[0]\n")
end = text.index("\n  END trig_irq[0]\n", start)


def north(match):
    x1, y1, x2, y2 = match.group(2).split()
    return f"{match.group(1)}{x1} {Decimal(y1) + Decimal('0.1')} {x2} {Decimal(y2) + Decimal('0.1')} ;"


pin, count = re.subn(r"(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", north, text[start:end], count=1)
if not count:
    sys.exit(f"no RECT in pin trig_irq[0] of {source}")
with open(target, "w") as file:
    file.write(text[:start] + pin + text[end:])
