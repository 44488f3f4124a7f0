#!/usr/bin/env python3
# ============================================================================
# pin_check_bad.py : copy of an abstract or DEF with one pin moved
# ============================================================================

import argparse
import re
import sys
from decimal import Decimal

parser = argparse.ArgumentParser(description="Copy of a LEF abstract or a DEF with one pin moved")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", default="rx_data[3]")
parser.add_argument("--dx", type=Decimal, default=Decimal("0"))
parser.add_argument("--dy", type=Decimal, default=Decimal("0.68"))
arguments = parser.parse_args()

name = re.escape(arguments.pin)

# ---------------------------------------------------------------- LEF
# Every rectangle of the pin's ports moves.
LEF_PIN = re.compile(rf"^\s*PIN {name}\s*$")
LEF_END = re.compile(rf"^\s*END {name}\s*$")
LEF_RECT = re.compile(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$", re.S)


def moved_rect(line):
    match = LEF_RECT.match(line)
    if not match:
        return None
    x1, y1, x2, y2 = (Decimal(value) for value in match.groups()[1:5])
    shifted = (x1 + arguments.dx, y1 + arguments.dy, x2 + arguments.dx, y2 + arguments.dy)
    return match.group(1) + " ".join(f"{value:.3f}" for value in shifted) + match.group(6)


# ---------------------------------------------------------------- DEF
# The placement point of each of the pin's ports moves, in DEF units.
DEF_PIN = re.compile(rf"^\s*- {name} ")
DEF_PLACE = re.compile(r"^(.*\+ (?:FIXED|PLACED|COVER) \( )(-?\d+) (-?\d+)( \).*)$", re.S)


def moved_place(line, units):
    match = DEF_PLACE.match(line)
    if not match:
        return None
    x = int(match.group(2)) + int(arguments.dx * units)
    y = int(match.group(3)) + int(arguments.dy * units)
    return f"{match.group(1)}{x} {y}{match.group(4)}"


# ---------------------------------------------------------------- copy
is_def = arguments.source.endswith(".def")
units = None
in_pins = False
inside = False
moved = 0
with open(arguments.source) as source, open(arguments.target, "w") as target:
    for line in source:
        if is_def:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = Decimal(line.split()[3])
            in_pins = (in_pins or line.startswith("PINS ")) and not line.startswith("END PINS")
            if re.match(r"^\s*- ", line):
                inside = in_pins and bool(DEF_PIN.match(line))
            changed = moved_place(line, units) if inside else None
            if inside and ";" in line:
                inside = False
        else:
            inside = inside or bool(LEF_PIN.match(line))
            changed = moved_rect(line) if inside else None
            inside = inside and not LEF_END.match(line)
        if changed is not None:
            line = changed
            moved += 1
        target.write(line)

if not moved:
    sys.exit(f"pin_check_bad: no shape of pin {arguments.pin} in {arguments.source}")
kind = "placement" if is_def else "shape"
print(f"pin_check_bad: {arguments.pin} moved by {arguments.dx} {arguments.dy} um ({moved} {kind}"
      f"{'s' if moved > 1 else ''}) in {arguments.target}")
