#!/usr/bin/env python3
# ============================================================================
# pin_check.py : block pins and outline against a pin table
# ============================================================================

import argparse
import os
import sys
from collections import Counter
from decimal import Decimal

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_table import InputError, read_lef, read_source, read_table  # noqa: E402

SUPPLY_USES = {"POWER", "GROUND"}
FINDINGS_SHOWN = 30

# DEF pin shapes turn about the pin's own origin.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


# ---------------------------------------------------------------- DEF reader
def def_tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def def_points(words, start, where):
    points = []
    index = start
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise InputError(f"{where}: unreadable point")
        try:
            points.append((int(words[index + 1]), int(words[index + 2])))
        except ValueError:
            raise InputError(f"{where}: point ( {words[index + 1]} {words[index + 2]} ) is not in integers")
        index += 4
    return points, index


def read_def_pin(statement, units, where):
    words = def_tokens(statement)
    if len(words) < 2 or words[0] != "-":
        raise InputError(f"{where}: pin statement does not start with '- NAME'")
    name = words[1]
    where = f"{where}: pin {name}"
    pin = {"name": name, "direction": "", "use": "SIGNAL", "shapes": [], "unplaced": 0}
    ports = []
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise InputError(f"{where}: unexpected '{words[index]}'")
        keyword = words[index + 1] if index + 1 < len(words) else ""
        index += 2
        if keyword == "PORT" or (port is None and keyword in ("LAYER", "FIXED", "PLACED", "COVER")):
            port = {"shapes": [], "place": None}
            ports.append(port)
            if keyword == "PORT":
                continue
        if keyword == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
            if index < len(words) and words[index] == "TRISTATE":
                pin["direction"] += " TRISTATE"
                index += 1
        elif keyword == "USE":
            pin["use"] = words[index]
            index += 1
        elif keyword == "LAYER":
            layer = words[index]
            index += 1
            while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points, index = def_points(words, index, where)
            if len(points) != 2:
                raise InputError(f"{where}: LAYER {layer} without two corners")
            port["shapes"].append((layer, points))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            points, index = def_points(words, index, where)
            if len(points) != 1 or index >= len(words) or words[index] not in ORIENTATIONS:
                raise InputError(f"{where}: unreadable {keyword} placement")
            port["place"] = (points[0], words[index])
            index += 1
        elif keyword in ("POLYGON", "VIA"):
            raise InputError(f"{where}: {keyword} shapes are not read, only LAYER rectangles")
        else:
            while index < len(words) and words[index] != "+":
                index += 1

    for port in ports:
        if port["place"] is None:
            pin["unplaced"] += len(port["shapes"])
            continue
        (place_x, place_y), orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, corners in port["shapes"]:
            (x1, y1), (x2, y2) = (turn(*corner) for corner in corners)
            box = [place_x + min(x1, x2), place_y + min(y1, y2), place_x + max(x1, x2), place_y + max(y1, y2)]
            pin["shapes"].append((layer, *(Decimal(value) / units for value in box)))
    return pin


def read_def(path):
    """Die area and pins of a DEF file, read up to the end of its PINS section."""
    units = None
    die = None
    pins = []
    declared = None
    statement = []
    inside = False
    try:
        with open(path) as source:
            for number, line in enumerate(source, 1):
                words = line.split()
                if not inside:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = Decimal(words[3])
                    elif words[:1] == ["DIEAREA"]:
                        points, _ = def_points(def_tokens(line), 1, f"{path}:{number}")
                        if len(points) != 2:
                            raise InputError(f"{path}:{number}: DIEAREA is not a rectangle")
                        die = points
                    elif words[:1] == ["PINS"]:
                        if units is None:
                            raise InputError(f"{path}: no UNITS DISTANCE MICRONS before PINS")
                        inside = True
                        declared = int(words[1])
                    continue
                if words[:2] == ["END", "PINS"]:
                    break
                statement.append(line.split("#", 1)[0])
                if ";" in line:
                    *complete, rest = " ".join(statement).split(";")
                    statement = [rest]
                    for part in complete:
                        if part.strip():
                            pins.append(read_def_pin(part, units, f"{path}:{number}"))
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        raise InputError(f"{path}: {error}")
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if declared is None or not pins:
        raise InputError(f"{path}: no PINS section")
    if declared != len(pins):
        raise InputError(f"{path}: PINS {declared} declared, {len(pins)} read")
    die_box = tuple(Decimal(value) / units for value in (die[0][0], die[0][1], die[1][0], die[1][1]))
    return die_box, pins


# ---------------------------------------------------------------- comparison
def um(value):
    return f"{value:.3f}"


def shape_text(shape):
    port = f" (port {shape[0]})" if len(shape) == 6 else ""
    layer, *box = shape[-5:]
    return f"{layer} {' '.join(um(value) for value in box)}{port}"


def lef_shapes(pin):
    return sorted((index, *shape) for index, port in enumerate(pin["ports"], 1) for shape in port)


def outermost(shapes):
    """Shapes that lie inside no other shape of the same layer; duplicates once."""
    unique = sorted(set(shapes))
    kept = []
    for shape in unique:
        layer, x1, y1, x2, y2 = shape
        inside = any(other != shape and other[0] == layer and other[1] <= x1 and other[2] <= y1
                     and other[3] >= x2 and other[4] >= y2 for other in unique)
        if not inside:
            kept.append(shape)
    return kept


class Report:
    def __init__(self):
        self.lines = []
        self.findings = []
        self.failed = False
        self.pins = set()
        self.parts = set()

    def verdict(self, ok, source, name, figures):
        self.failed |= not ok
        self.lines.append(f"{'pass' if ok else 'FAIL':<4}  {source:<3}  {name:<10} {figures}")

    def finding(self, source, text, pin=None, part=None):
        self.findings.append(f"  {source:<3}  {text}")
        if pin is not None:
            self.pins.add(pin)
        if part is not None:
            self.parts.add(part)


def compare_pin_sets(report, source, expected, actual):
    expected_names = [pin["name"] for pin in expected]
    actual_names = [pin["name"] for pin in actual]
    repeated = [name for name, count in Counter(actual_names).items() if count > 1]
    missing = [name for name in expected_names if name not in actual_names]
    extra = [name for name in actual_names if name not in expected_names]
    for name in missing:
        report.finding(source, f"{name}: missing", name)
    for name in dict.fromkeys(extra):
        report.finding(source, f"{name}: not in the table", name)
    for name in repeated:
        report.finding(source, f"{name}: written {Counter(actual_names)[name]} times", name)
    ok = not (missing or extra or repeated)
    report.verdict(ok, source, "pin set", f"{len(actual_names)} pins, table {len(expected_names)}"
                   + ("" if ok else f": {len(missing)} missing, {len(set(extra))} extra, {len(repeated)} repeated"))
    return {pin["name"]: pin for pin in actual}


def compare_lef(report, table, macro):
    expected_outline = (table["name"], table["class"], table["origin"], table["size"])
    actual_outline = (macro["name"], macro["class"], macro["origin"], macro["size"])
    outline_text = "MACRO {} CLASS {} ORIGIN {} {} SIZE {} BY {}"
    actual_text = outline_text.format(macro["name"], macro["class"], *map(um, macro["origin"] + macro["size"]))
    if expected_outline != actual_outline:
        expected_text = outline_text.format(table["name"], table["class"], *map(um, table["origin"] + table["size"]))
        report.finding("LEF", f"outline {actual_text}, table {expected_text}", part="outline")
    report.verdict(expected_outline == actual_outline, "LEF", "outline", actual_text)

    actual = compare_pin_sets(report, "LEF", table["pins"], macro["pins"])
    common = set(actual) & {pin["name"] for pin in table["pins"]}
    expected_order = [pin["name"] for pin in table["pins"] if pin["name"] in common]
    actual_order = [pin["name"] for pin in macro["pins"] if pin["name"] in common]
    order_ok = expected_order == actual_order
    if not order_ok:
        pairs = list(zip(expected_order + [""], actual_order + [""]))
        position = next(index for index, pair in enumerate(pairs) if pair[0] != pair[1])
        report.finding("LEF", f"order: pin {position + 1} is {pairs[position][1] or '(none)'}, "
                       f"table {pairs[position][0] or '(none)'}", part="order")
    report.verdict(order_ok, "LEF", "pin order", f"{len(actual_order)} common pins"
                   + (" in the table's order" if order_ok else f", first out of order at {position + 1}"))

    differing = 0
    shapes = 0
    for expected in table["pins"]:
        pin = actual.get(expected["name"])
        if pin is None:
            continue
        name = pin["name"]
        differs = False
        for field in ("direction", "use"):
            if pin[field] != expected[field]:
                report.finding("LEF", f"{name}: {field} {pin[field] or '(none)'}, table {expected[field]}", name)
                differs = True
        have, want = lef_shapes(pin), lef_shapes(expected)
        shapes += len(have)
        if have != want:
            differs = True
            for shape in [shape for shape in have if shape not in want]:
                report.finding("LEF", f"{name}: shape {shape_text(shape)} not in the table", name)
            for shape in [shape for shape in want if shape not in have]:
                report.finding("LEF", f"{name}: table shape {shape_text(shape)} missing", name)
        differing += differs
    report.verdict(not differing, "LEF", "pins", f"{len(common)} common pins, {shapes} shapes: "
                   + (f"{differing} differ" if differing else "direction, use, layer and shapes equal"))


def compare_def(report, table, die, pins):
    expected_die = (Decimal(0), Decimal(0), *table["size"])
    die_text = " ".join(um(value) for value in die)
    if die != expected_die:
        report.finding("DEF", f"DIEAREA {die_text}, table outline {' '.join(um(value) for value in expected_die)}",
                       part="outline")
    report.verdict(die == expected_die, "DEF", "die area", f"{die_text} um")

    actual = compare_pin_sets(report, "DEF", table["pins"], pins)
    report.lines.append(f"{'skip':<4}  DEF  {'pin order':<10} listed by name in the DEF, so the LEF holds the order")
    differing = 0
    shapes = 0
    for expected in table["pins"]:
        pin = actual.get(expected["name"])
        if pin is None:
            continue
        name = pin["name"]
        differs = False
        if pin["direction"] != expected["direction"]:
            report.finding("DEF", f"{name}: direction {pin['direction'] or '(none)'}, table {expected['direction']}",
                           name)
            differs = True
        # The DEF writes the clock pins as USE SIGNAL, the abstract as CLOCK.
        if (pin["use"] in SUPPLY_USES or expected["use"] in SUPPLY_USES) and pin["use"] != expected["use"]:
            report.finding("DEF", f"{name}: use {pin['use']}, table {expected['use']}", name)
            differs = True
        if pin["unplaced"]:
            report.finding("DEF", f"{name}: {pin['unplaced']} shapes in a port without placement", name)
            differs = True
        # Each supply strap comes in the DEF with its two edge stubs inside it.
        have = outermost(pin["shapes"])
        want = outermost([shape[1:] for shape in lef_shapes(expected)])
        shapes += len(have)
        if have != want:
            differs = True
            for shape in [shape for shape in have if shape not in want]:
                report.finding("DEF", f"{name}: shape {shape_text(shape)} not in the table", name)
            for shape in [shape for shape in want if shape not in have]:
                report.finding("DEF", f"{name}: table shape {shape_text(shape)} missing", name)
        differing += differs
    report.verdict(not differing, "DEF", "pins", f"{len(actual)} pins, {shapes} outer shapes: "
                   + (f"{differing} differ" if differing else "direction, layer and shapes equal"))


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Pins and outline of a block against a pin table")
    parser.add_argument("table")
    parser.add_argument("lef", help="LEF file or a git object REV:PATH")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--macro")
    arguments = parser.parse_args()

    try:
        table, comments = read_table(arguments.table)
        macro = read_lef(read_source(arguments.lef), arguments.lef, arguments.macro or table["name"])
        layout = read_def(arguments.def_file) if arguments.def_file else None
    except InputError as error:
        print(f"pin_check: FAIL, cannot check: {error}")
        sys.exit(2)

    sources = arguments.lef + (f" and {arguments.def_file}" if layout else "")
    print(f"\nPins of {sources} against {arguments.table}")
    if comments:
        print(f"  {comments[0]}")
    print()

    report = Report()
    compare_lef(report, table, macro)
    if layout:
        compare_def(report, table, *layout)
    print("\n".join(report.lines))
    if report.findings:
        print(f"\nDifferences ({len(report.findings)}):")
        print("\n".join(report.findings[:FINDINGS_SHOWN]))
        if len(report.findings) > FINDINGS_SHOWN:
            print(f"  and {len(report.findings) - FINDINGS_SHOWN} more")
    if not layout:
        print("\nNo DEF given, so only the abstract was compared.")
    print()

    against = f"{os.path.basename(arguments.table)} ({'LEF and DEF' if layout else 'LEF only'})"
    if report.failed:
        table_order = [pin["name"] for pin in table["pins"]]
        names = sorted(report.pins, key=lambda name: (name not in table_order, table_order.index(name)
                                                      if name in table_order else 0, name))
        parts = [f"{part} differs" for part in sorted(report.parts)]
        if names:
            listed = ", ".join(names[:6]) + (", ..." if len(names) > 6 else "")
            parts.append(f"{len(names)} pin{'s differ' if len(names) > 1 else ' differs'} ({listed})")
        print(f"pin_check: FAIL {against}: {', '.join(parts)}")
        sys.exit(1)
    print(f"pin_check: PASS {against}: {len(table['pins'])} pins, their order and the outline equal")


if __name__ == "__main__":
    main()
