#!/usr/bin/env python3
# ============================================================================
# sink_map.py : clock sinks of a placed layout by domain
# ============================================================================

import argparse
import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_map import write_png  # noqa: E402

CLASSES = [
    ("lane", re.compile(r"\.u_lane\.")),
    ("combiner", re.compile(r"\.u_combine\.")),
    ("group", re.compile(r"\.g_group\[")),
]

COLOURS = {
    "lane": (220, 30, 30),
    "combiner": (240, 140, 0),
    "group": (30, 60, 220),
    "other": (150, 40, 170),
    "ungated": (20, 150, 40),
    "sram": (0, 170, 190),
}

GLYPHS = {
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
}

UNGATED = "ungated"
SRAM_PINS = "sram_pins"


def fail(message):
    sys.exit(f"sink_map: FAIL, {message}")


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# LEF masters
# ----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        in_port = False
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = master
                    pin = None
                elif master is None:
                    continue
                elif key == "CLASS" and pin is None:
                    master["class"] = words[1]
                elif key == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL", "spot": None}
                    master["pins"][words[1]] = pin
                    in_port = False
                elif pin is not None and key == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and key == "USE":
                    pin["use"] = words[1]
                elif pin is not None and key == "PORT":
                    in_port = True
                elif pin is not None and in_port and key == "RECT" and pin["spot"] is None:
                    numbers = [float(n) for n in words[1:5]]
                    pin["spot"] = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] in master["pins"]:
                        pin = None
                        in_port = False
                    elif pin is None and words[1] != "PORT":
                        master = None
    return masters


def is_gate(master):
    return "GCLK" in master["pins"]


def is_macro(master):
    return master["class"].startswith("BLOCK")


def signal_pins(master, direction):
    return [name for name, pin in master["pins"].items()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


def is_repeater(master):
    return len(signal_pins(master, "INPUT")) == 1 and len(signal_pins(master, "OUTPUT")) == 1


def is_register(master):
    return any(pin["use"] == "CLOCK" and pin["direction"] == "INPUT" for pin in master["pins"].values())


def is_tie(master):
    return not signal_pins(master, "INPUT") and bool(signal_pins(master, "OUTPUT"))


# ----------------------------------------------------------------------------
# DEF components, port and nets
# ----------------------------------------------------------------------------

def read_def(path, clock):
    units = 1000.0
    die = None
    cells = {}
    port = None
    nets = {}
    pins_of = {}
    section = None
    entry = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    place = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as channel:
        for line in channel:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    die = tuple(n / units for n in numbers[:4])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("PINS"):
                    section = "pins"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                entry = []
                continue
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []

            if section == "components":
                match = component.match(text)
                if match:
                    spot = place.search(text)
                    if spot:
                        cells[match.group(1)] = (match.group(2), int(spot.group(1)) / units,
                                                 int(spot.group(2)) / units, spot.group(3))
                    else:
                        cells[match.group(1)] = (match.group(2), None, None, "N")

            elif section == "pins":
                words = text.split()
                if len(words) > 1 and words[1] == clock:
                    match = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if match:
                        port = (int(match.group(1)) / units, int(match.group(2)) / units)

            elif section == "nets":
                words = text.split(None, 2)
                if len(words) < 2 or words[0] != "-":
                    continue
                head = re.split(r"\s\+\s", text, maxsplit=1)[0]
                members = connection.findall(head)
                nets[words[1]] = members
                for instance, pin in members:
                    if instance != "PIN":
                        pins_of.setdefault(instance, {})[pin] = words[1]
    if die is None:
        fail(f"no DIEAREA in {path}")
    if not cells or not nets:
        fail(f"no placed components or no nets in {path}")
    return die, cells, port, nets, pins_of


def pin_spot(master, pin, x, y, orient):
    width, height = master["size"]
    spot = master["pins"][pin]["spot"] or (width / 2, height / 2)
    px, py = spot
    placed = {
        "N": (px, py), "S": (width - px, height - py),
        "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px),
        "FW": (py, px), "FE": (height - py, width - px),
    }
    dx, dy = placed.get(orient, (px, py))
    return x + dx, y + dy


# ----------------------------------------------------------------------------
# Clock tree walk
# ----------------------------------------------------------------------------

def walk(clock_net, masters, cells, nets, pins_of):
    sinks = []
    gates = {}
    repeaters = {}
    strays = []
    seen = set()
    pending = [(clock_net, UNGATED)]
    while pending:
        net, domain = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets[net]:
            if instance == "PIN":
                continue
            master_name, x, y, orient = cells[instance]
            if x is None:
                fail(f"{plain(instance)} on the clock tree is not placed")
            master = masters[master_name]
            pin_data = master["pins"].get(pin)
            if pin_data is None:
                fail(f"{master_name} has no pin {pin} ({plain(instance)})")
            if pin_data["direction"] != "INPUT":
                continue
            width, height = master["size"]

            if is_macro(master):
                sx, sy = pin_spot(master, pin, x, y, orient)
                sinks.append((SRAM_PINS, sx, sy, f"{plain(instance)}/{pin}", domain))

            elif is_gate(master) and pin_data["use"] == "CLOCK":
                name = re.sub(r"\.u_cell$", "", plain(instance))
                gates[name] = (x + width / 2, y + height / 2, domain)
                output = pins_of[instance].get("GCLK")
                if output:
                    pending.append((output, name))

            elif is_register(master) and pin_data["use"] == "CLOCK":
                sinks.append((domain, x + width / 2, y + height / 2, plain(instance), domain))

            elif is_repeater(master):
                repeaters[domain] = repeaters.get(domain, 0) + 1
                output = pins_of[instance].get(signal_pins(master, "OUTPUT")[0])
                if output:
                    pending.append((output, domain))

            else:
                strays.append(f"{plain(instance)}/{pin}")
    return sinks, gates, repeaters, seen, strays


def drivers_of(net, masters, cells, nets):
    return [instance for instance, pin in nets.get(net, []) if instance != "PIN"
            and masters[cells[instance][0]]["pins"][pin]["direction"] == "OUTPUT"]


def domain_class(domain):
    if domain == SRAM_PINS:
        return "sram"
    if domain == UNGATED:
        return "ungated"
    for name, pattern in CLASSES:
        if pattern.search(domain):
            return name
    return "other"


def summary(points):
    count = len(points)
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return count, sum(xs) / count, sum(ys) / count, min(xs), min(ys), max(xs), max(ys)


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def draw(path, die, scale, tile, tiles, centroids, macros, gates, sram_pins, port):
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    legend = 28
    pixels = [[255] * (3 * width) for _ in range(height + legend)]

    def dot(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            pixels[height - 1 - y][3 * x:3 * x + 3] = list(colour)

    def box(x0, y0, x1, y1, colour, filled=True):
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if filled or x in (x0, x1) or y in (y0, y1):
                    dot(x, y, colour)

    def to_px(x, y):
        return int((x - die[0]) * scale), int((y - die[1]) * scale)

    def ink(x, y, colour):
        if 0 <= x < width and height <= y < height + legend:
            pixels[y][3 * x:3 * x + 3] = list(colour)

    def label(x, top, text):
        for character in text:
            for row, bits in enumerate(GLYPHS[character].split()):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        for dy in range(2):
                            for dx in range(2):
                                ink(x + 2 * column + dx, top + 2 * row + dy, (0, 0, 0))
            x += 12
        return x

    # tile grid and macros
    for edge in range(0, int(die[2] - die[0]) + 1, int(tile)):
        for y in range(height):
            dot(int(edge * scale), y, (225, 225, 225))
    for edge in range(0, int(die[3] - die[1]) + 1, int(tile)):
        for x in range(width):
            dot(x, int(edge * scale), (225, 225, 225))
    for x, y, w, h in macros:
        x0, y0 = to_px(x, y)
        x1, y1 = to_px(x + w, y + h)
        box(x0, y0, x1, y1, (200, 200, 200))
        box(x0, y0, x1, y1, (90, 90, 90), filled=False)

    # tile marks
    # Each mark is centred on its tile's sink centroid but held inside the
    # tile, to keep neighbouring marks apart.
    largest = max(sum(counts.values()) for counts, _ in tiles.values())
    side = tile * scale
    for (column, row), (counts, centre) in tiles.items():
        total = sum(counts.values())
        heaviest = max(counts.items(), key=lambda item: (item[1], item[0]))[0]
        x0, y0 = to_px(die[0] + column * tile, die[1] + row * tile)
        x1, y1 = to_px(min(die[0] + (column + 1) * tile, die[2]), min(die[1] + (row + 1) * tile, die[3]))
        half = min(max(1.0, 0.45 * side * math.sqrt(total / largest)), (x1 - x0) / 2 - 1, (y1 - y0) / 2 - 1)
        cx, cy = to_px(*centre)
        cx = min(max(cx, x0 + 1 + half), x1 - 1 - half)
        cy = min(max(cy, y0 + 1 + half), y1 - 1 - half)
        box(int(cx - half), int(cy - half), int(cx + half), int(cy + half), COLOURS[heaviest])

    # macro outlines over the marks
    for x, y, w, h in macros:
        x0, y0 = to_px(x, y)
        x1, y1 = to_px(x + w, y + h)
        box(x0, y0, x1, y1, (90, 90, 90), filled=False)

    # domain centroids
    for x, y, colour in centroids:
        px, py = to_px(x, y)
        box(px - 7, py - 2, px + 7, py + 2, (0, 0, 0))
        box(px - 2, py - 7, px + 2, py + 7, (0, 0, 0))
        box(px - 6, py - 1, px + 6, py + 1, colour)
        box(px - 1, py - 6, px + 1, py + 6, colour)

    # gates, SRAM pins and clock port
    for x, y in gates:
        px, py = to_px(x, y)
        box(px - 2, py - 2, px + 2, py + 2, (0, 0, 0), filled=False)
    for x, y in sram_pins:
        px, py = to_px(x, y)
        box(px - 1, py - 1, px + 1, py + 1, COLOURS["sram"])
        box(px - 2, py - 2, px + 2, py + 2, (0, 0, 0), filled=False)
    if port:
        px, py = to_px(*port)
        box(max(px, 0), py - 4, max(px, 0) + 6, py + 4, (0, 0, 0))

    # die outline
    box(0, 0, width - 1, height - 1, (0, 0, 0), filled=False)

    # legend below the die
    x = 8
    top = height + 8
    for name, colour in COLOURS.items():
        for y in range(top + 1, top + 13):
            for column in range(x, x + 12):
                ink(column, y, colour)
        x = label(x + 18, top, name.upper()) + 16
    for y in range(top + 1, top + 13):
        for column in range(x, x + 12):
            if y in (top + 1, top + 12) or column in (x, x + 11):
                ink(column, y, (0, 0, 0))
    x = label(x + 18, top, "GATE") + 16
    for y in range(top + 1, top + 13):
        for column in range(x, x + 12):
            if abs(y - top - 6.5) < 2 or abs(column - x - 5.5) < 2:
                ink(column, y, (0, 0, 0))
    label(x + 18, top, "CENTROID")
    write_png(path, width, height + legend, pixels)
    return width, height + legend


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="clock sinks of a placed DEF by domain, as counts and centroids")
    parser.add_argument("def_file", help="placed DEF taken before the clock tree")
    parser.add_argument("out", help="folder for sink_map.csv and sink_map.rpt")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--clock", default="clk", help="clock port (default clk)")
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um (default 200)")
    parser.add_argument("--png", help="picture of the map")
    parser.add_argument("--scale", type=float, default=0.3, help="picture pixels per um (default 0.3)")
    args = parser.parse_args()
    if args.tile <= 0:
        fail("tile size must be positive")

    masters = read_lef(args.lef)
    die, cells, port, nets, pins_of = read_def(args.def_file, args.clock)
    missing = sorted({master for master, _, _, _ in cells.values() if master not in masters})
    if missing:
        fail(f"no LEF for {len(missing)} masters, such as {missing[0]}")
    roots = [name for name, members in nets.items() if ("PIN", args.clock) in members]
    if not roots:
        fail(f"no net on port {args.clock} in {args.def_file}")

    sinks, gates, repeaters, tree_nets, strays = walk(roots[0], masters, cells, nets, pins_of)
    if not sinks:
        fail(f"no sinks below port {args.clock}")
    if strays:
        fail(f"{len(strays)} loads of the {args.clock} tree are neither gate, repeater, register nor macro, "
             f"such as {strays[0]}")

    # registers off the tree
    on_tree = {name for domain, _, _, name, _ in sinks if domain != SRAM_PINS}
    tied = {}
    other_clocks = {}
    for instance, (master_name, _, _, _) in cells.items():
        master = masters[master_name]
        if is_gate(master) or not is_register(master) or plain(instance) in on_tree:
            continue
        clock_pin = next(pin for pin, data in master["pins"].items() if data["use"] == "CLOCK")
        net = pins_of.get(instance, {}).get(clock_pin)
        drivers = drivers_of(net, masters, cells, nets)
        traced = set()
        while len(drivers) == 1 and drivers[0] not in traced and is_repeater(masters[cells[drivers[0]][0]]):
            traced.add(drivers[0])
            net = pins_of[drivers[0]].get(signal_pins(masters[cells[drivers[0]][0]], "INPUT")[0])
            drivers = drivers_of(net, masters, cells, nets)
        if drivers and all(is_tie(masters[cells[driver][0]]) for driver in drivers):
            key = "spare" if plain(instance).startswith("spare_") else "other"
            tied[key] = tied.get(key, 0) + 1
        else:
            other_clocks[net] = other_clocks.get(net, 0) + 1

    # domains
    by_domain = {}
    for domain, x, y, _, _ in sinks:
        by_domain.setdefault(domain, []).append((x, y))
    order = sorted(by_domain, key=lambda d: (list(COLOURS).index(domain_class(d)), d))

    # tiles
    columns = math.ceil((die[2] - die[0]) / args.tile)
    rows = math.ceil((die[3] - die[1]) / args.tile)
    tile_points = {}
    for domain, x, y, _, _ in sinks:
        column = min(max(int((x - die[0]) // args.tile), 0), columns - 1)
        row = min(max(int((y - die[1]) // args.tile), 0), rows - 1)
        tile_points.setdefault((column, row), {}).setdefault(domain, []).append((x, y))

    os.makedirs(args.out, exist_ok=True)
    csv_path = os.path.join(args.out, "sink_map.csv")
    with open(csv_path, "w", newline="") as channel:
        writer = csv.writer(channel)
        writer.writerow(["column", "row", "x0_um", "y0_um", "x1_um", "y1_um", "domain", "class",
                         "sinks", "centroid_x_um", "centroid_y_um"])
        for (column, row) in sorted(tile_points, key=lambda key: (key[1], key[0])):
            x0 = die[0] + column * args.tile
            y0 = die[1] + row * args.tile
            for domain in order:
                points = tile_points[(column, row)].get(domain)
                if not points:
                    continue
                count, cx, cy, *_ = summary(points)
                writer.writerow([column, row, f"{x0:.2f}", f"{y0:.2f}", f"{min(x0 + args.tile, die[2]):.2f}",
                                 f"{min(y0 + args.tile, die[3]):.2f}", domain, domain_class(domain),
                                 count, f"{cx:.2f}", f"{cy:.2f}"])

    # report
    lines = []
    lines.append(f"Clock sink map of {args.def_file}")
    lines.append("")
    lines.append(f"die             {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    where = f"({port[0]:.2f}, {port[1]:.2f})" if port else "(not placed)"
    lines.append(f"clock port      {args.clock} at {where}, net {plain(roots[0])}")
    lines.append(f"tree nets       {len(tree_nets)}, repeaters {sum(repeaters.values())}")
    lines.append(f"gates           {len(gates)}")
    lines.append(f"sinks           {len(sinks)} "
                 f"({len(sinks) - len(by_domain.get(SRAM_PINS, []))} registers, "
                 f"{len(by_domain.get(SRAM_PINS, []))} macro clock pins)")
    lines.append(f"tiles           {args.tile:.0f} um, {columns} x {rows}, {len(tile_points)} with sinks")
    lines.append(f"tied clocks     {tied.get('spare', 0)} spare registers, {tied.get('other', 0)} others, not sinks")
    for net, count in sorted(other_clocks.items(), key=lambda item: -item[1]):
        lines.append(f"other clock     {count} registers below net {plain(net or '(none)')}, not sinks")
    lines.append("")

    lines.append("Domains")
    lines.append("")
    header = (f"{'domain':44s} {'class':8s} {'sinks':>6s} {'cent x':>8s} {'cent y':>8s} "
              f"{'box x0':>8s} {'box y0':>8s} {'box x1':>8s} {'box y1':>8s} {'gate x':>8s} {'gate y':>8s} "
              f"{'tiles':>5s}")
    lines.append(header)
    lines.append("-" * len(header))
    for domain in order:
        count, cx, cy, x0, y0, x1, y1 = summary(by_domain[domain])
        gate = gates.get(domain)
        gx, gy = (f"{gate[0]:8.1f}", f"{gate[1]:8.1f}") if gate else (f"{'':8s}", f"{'':8s}")
        used = sum(1 for counts in tile_points.values() if domain in counts)
        lines.append(f"{domain:44s} {domain_class(domain):8s} {count:6d} {cx:8.1f} {cy:8.1f} "
                     f"{x0:8.1f} {y0:8.1f} {x1:8.1f} {y1:8.1f} {gx} {gy} {used:5d}")
    lines.append("")

    lines.append("Classes")
    lines.append("")
    header = f"{'class':8s} {'colour':14s} {'domains':>7s} {'sinks':>6s} {'cent x':>8s} {'cent y':>8s}"
    lines.append(header)
    lines.append("-" * len(header))
    names = {(220, 30, 30): "red", (240, 140, 0): "orange", (30, 60, 220): "blue",
             (150, 40, 170): "purple", (20, 150, 40): "green", (0, 170, 190): "cyan"}
    for name, colour in COLOURS.items():
        domains = [d for d in order if domain_class(d) == name]
        points = [p for d in domains for p in by_domain[d]]
        if not points:
            continue
        count, cx, cy, *_ = summary(points)
        lines.append(f"{name:8s} {names[colour]:14s} {len(domains):7d} {count:6d} {cx:8.1f} {cy:8.1f}")
    lines.append("")

    lines.append("Sinks per tile, north at the top, with the class that holds most of them")
    lines.append("")
    header = "   row " + "".join(f"{column:>7d}" for column in range(columns))
    lines.append(header)
    lines.append("-" * len(header))
    for row in reversed(range(rows)):
        cells_text = []
        for column in range(columns):
            counts = tile_points.get((column, row), {})
            total = sum(len(points) for points in counts.values())
            classes = {}
            for domain, points in counts.items():
                classes[domain_class(domain)] = classes.get(domain_class(domain), 0) + len(points)
            heaviest = max(classes.items(), key=lambda item: (item[1], item[0]))[0][0].upper() if total else " "
            cells_text.append(f"{total:>6d}{heaviest}" if total else f"{'.':>6s} ")
        lines.append(f"{row:6d} " + "".join(cells_text))
    lines.append("")
    lines.append("L lane, C combiner, G group, O other gate, U ungated, S macro clock pins")
    lines.append("")

    lines.append("Macro clock pins")
    lines.append("")
    header = f"{'pin':32s} {'gate':32s} {'x':>8s} {'y':>8s}"
    lines.append(header)
    lines.append("-" * len(header))
    for domain, x, y, name, parent in sorted(sinks, key=lambda sink: sink[3]):
        if domain == SRAM_PINS:
            lines.append(f"{name:32s} {parent:32s} {x:8.1f} {y:8.1f}")
    lines.append("")

    lines.append("Gates without sinks: " + (", ".join(sorted(set(gates) - set(by_domain) - {
        parent for domain, _, _, _, parent in sinks if domain == SRAM_PINS})) or "none"))

    report_path = os.path.join(args.out, "sink_map.rpt")
    with open(report_path, "w") as channel:
        channel.write("\n".join(line.rstrip() for line in lines) + "\n")

    if args.png:
        macros = []
        for master_name, x, y, orient in cells.values():
            master = masters[master_name]
            if is_macro(master) and x is not None:
                w, h = master["size"]
                macros.append((x, y, h, w) if orient in ("W", "E", "FW", "FE") else (x, y, w, h))
        sram_pins = [(x, y) for domain, x, y, _, _ in sinks if domain == SRAM_PINS]
        tiles = {}
        for key, counts in tile_points.items():
            classes = {}
            for domain, points in counts.items():
                classes[domain_class(domain)] = classes.get(domain_class(domain), 0) + len(points)
            tiles[key] = (classes, summary([p for points in counts.values() for p in points])[1:3])
        centroids = [summary(by_domain[d])[1:3] + (COLOURS[domain_class(d)],) for d in order if d != SRAM_PINS]
        size = draw(args.png, die, args.scale, args.tile, tiles, centroids, macros,
                    [(g[0], g[1]) for g in gates.values()], sram_pins, port)
        print(f"sink_map: {args.png}, {size[0]} x {size[1]} px")

    print(f"sink_map: {len(sinks)} sinks in {len(by_domain)} domains, {len(gates)} gates, "
          f"{len(tile_points)} tiles, {report_path}")


if __name__ == "__main__":
    main()
