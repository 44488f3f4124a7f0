#!/usr/bin/env python3
# ============================================================================
# pin_table.py : pin table and antenna areas of a block abstract
# ============================================================================

import argparse
import csv
import io
import os
import subprocess
import sys
from decimal import Decimal, InvalidOperation

COLUMNS = ["record", "name", "direction", "use", "port", "layer", "x1", "y1", "x2", "y2"]
GEOMETRY_UNSUPPORTED = {"POLYGON", "PATH", "VIA"}
ANTENNA_LABELS = {"ANTENNAGATEAREA": "gate", "ANTENNADIFFAREA": "diffusion"}


class InputError(Exception):
    pass


# ---------------------------------------------------------------- sources
def read_source(source):
    """Text of a file, of standard input (-) or of a git object REV:PATH."""
    if source == "-":
        return sys.stdin.read()
    if os.path.exists(source):
        try:
            with open(source) as handle:
                return handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(f"{source}: {error}")
    if ":" in source:
        result = subprocess.run(["git", "show", source], capture_output=True, text=True)
        if result.returncode != 0:
            raise InputError(f"{source}: {result.stderr.strip() or 'git show failed'}")
        return result.stdout
    raise InputError(f"{source}: no such file")


def full_commit(revision):
    result = subprocess.run(["git", "rev-parse", "--verify", f"{revision}^{{commit}}"],
                            capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else ""


# ---------------------------------------------------------------- LEF reader
def tokens_of(text):
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        yield from line.replace(";", " ; ").split()


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise InputError(f"{where}: '{text}' is not a number")


class Tokens:
    def __init__(self, text, name):
        self.items = list(tokens_of(text))
        self.index = 0
        self.name = name

    def next(self):
        if self.index >= len(self.items):
            raise InputError(f"{self.name}: ends inside a block")
        self.index += 1
        return self.items[self.index - 1]

    def statement(self, first):
        words = [first]
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, end):
        while self.next() != end:
            pass


def read_port(tokens, pin):
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        words = tokens.statement(word)
        if word == "LAYER":
            layer = words[1]
        elif word == "RECT":
            values = [value for value in words[1:] if value != "MASK"]
            if words[1:2] == ["MASK"]:
                values = values[1:]
            if len(values) != 4 or layer is None:
                raise InputError(f"{tokens.name}: pin {pin}: unreadable RECT {' '.join(words[1:])}")
            x1, y1, x2, y2 = (number(value, f"{tokens.name}: pin {pin}") for value in values)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif word in GEOMETRY_UNSUPPORTED:
            raise InputError(f"{tokens.name}: pin {pin}: {word} shapes are not read, only RECT")


def read_pin(tokens, name):
    pin = {"name": name, "direction": "", "use": "", "ports": [], "antenna": {}}
    model = ""
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                raise InputError(f"{tokens.name}: pin {name} ends with another name")
            return pin
        if word == "PORT":
            pin["ports"].append(read_port(tokens, name))
            continue
        words = tokens.statement(word)
        if word == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif word == "USE":
            pin["use"] = words[1]
        elif word == "ANTENNAMODEL":
            model = words[1] if words[1] != "OXIDE1" else ""
        elif word.startswith("ANTENNA") and len(words) >= 2:
            key = " ".join([model, word] + words[2:]).strip()
            value = number(words[1], f"{tokens.name}: pin {name}")
            pin["antenna"][key] = pin["antenna"].get(key, 0) + value


def read_lef(text, name, macro_name=None):
    tokens = Tokens(text, name)
    macros = []
    while tokens.index < len(tokens.items):
        word = tokens.next()
        if word == "MACRO":
            macros.append(read_macro(tokens, tokens.next()))
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.skip_block("END")
            tokens.next()
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            block = tokens.next()
            while not (tokens.next() == "END" and tokens.next() == block):
                pass
        elif word == "END":
            tokens.next()
        elif word != ";":
            tokens.statement(word)
    if macro_name is not None:
        macros = [macro for macro in macros if macro["name"] == macro_name]
    if len(macros) != 1:
        wanted = f"macro {macro_name}" if macro_name else "macro"
        raise InputError(f"{name}: {len(macros)} {wanted} definitions, one expected")
    macro = macros[0]
    if macro["size"] is None:
        raise InputError(f"{name}: macro {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise InputError(f"{name}: macro {macro['name']} has no pins")
    return macro


def read_macro(tokens, name):
    macro = {"name": name, "class": "", "origin": (Decimal(0), Decimal(0)), "size": None, "pins": []}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                raise InputError(f"{tokens.name}: macro {name} ends with another name")
            return macro
        if word == "PIN":
            macro["pins"].append(read_pin(tokens, tokens.next()))
        elif word == "OBS":
            tokens.skip_block("END")
        else:
            words = tokens.statement(word)
            where = f"{tokens.name}: macro {name}"
            if word == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif word == "ORIGIN" and len(words) == 3:
                macro["origin"] = (number(words[1], where), number(words[2], where))
            elif word == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (number(words[1], where), number(words[3], where))


# ---------------------------------------------------------------- pin table
def um(value):
    return f"{value:.3f}"


def table_rows(macro):
    origin, size = macro["origin"], macro["size"]
    yield ["outline", macro["name"], "", macro["class"], "", "",
           um(origin[0]), um(origin[1]), um(size[0]), um(size[1])]
    for pin in macro["pins"]:
        for port_index, port in enumerate(pin["ports"], 1):
            for layer, x1, y1, x2, y2 in port:
                yield ["pin", pin["name"], pin["direction"], pin["use"], str(port_index), layer,
                       um(x1), um(y1), um(x2), um(y2)]


def read_table(path):
    """Macro of a pin table, in the form read_lef returns, and its comment lines."""
    try:
        with open(path, newline="") as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}")
    comments = [line[1:].strip() for line in lines if line.startswith("#")]
    rows = list(csv.reader(line for line in lines if not line.startswith("#")))
    if not rows or rows[0] != COLUMNS:
        raise InputError(f"{path}: header is not {','.join(COLUMNS)}")
    macro = None
    pins = {}
    for number_in_file, row in enumerate(rows[1:], 2):
        where = f"{path}: row {number_in_file}"
        if len(row) != len(COLUMNS):
            raise InputError(f"{where}: {len(row)} fields")
        record = dict(zip(COLUMNS, row))
        values = [number(record[key], where) for key in ("x1", "y1", "x2", "y2")]
        if record["record"] == "outline":
            if macro is not None:
                raise InputError(f"{where}: a second outline row")
            macro = {"name": record["name"], "class": record["use"], "origin": tuple(values[:2]),
                     "size": tuple(values[2:]), "pins": []}
        elif record["record"] == "pin" and macro is not None:
            name = record["name"]
            if name not in pins:
                pins[name] = {"name": name, "direction": record["direction"], "use": record["use"],
                              "ports": [], "antenna": {}}
                macro["pins"].append(pins[name])
            elif macro["pins"][-1]["name"] != name:
                raise InputError(f"{where}: the rows of pin {name} are not together")
            if not record["port"].isdigit() or int(record["port"]) < 1:
                raise InputError(f"{where}: port '{record['port']}' is not a number from 1")
            port = int(record["port"])
            while len(pins[name]["ports"]) < port:
                pins[name]["ports"].append([])
            pins[name]["ports"][port - 1].append((record["layer"], *values))
        else:
            raise InputError(f"{where}: unexpected record '{record['record']}'")
    if macro is None or not macro["pins"]:
        raise InputError(f"{path}: no outline or no pins")
    return macro, comments


def write_table(macro, source, output):
    revision, _, path = source.rpartition(":") if not os.path.exists(source) else ("", "", source)
    command = " ".join(["python3", "scripts/pin_table.py"] + sys.argv[1:])
    if revision:
        origin = f"{path} at commit {revision} ({full_commit(revision) or 'unresolved'})"
    else:
        origin = "standard input" if path == "-" else path
    output.write(f"# Generated by '{command}' from {origin}. Do not edit.\n")
    output.write("# The outline row holds CLASS in use, ORIGIN in x1 y1 and SIZE in x2 y2 (um). Each pin row is one\n"
                 "# RECT of a PORT (um), with the pins in the abstract's order.\n")
    writer = csv.writer(output, lineterminator="\n")
    writer.writerow(COLUMNS)
    writer.writerows(table_rows(macro))


# ---------------------------------------------------------------- antenna areas
def antenna_keys(*macros):
    keys = []
    for macro in macros:
        for pin in macro["pins"]:
            keys += [key for key in pin["antenna"] if key not in keys]
    ordered = [key for key in ANTENNA_LABELS if key in keys]
    return ordered + [key for key in keys if key not in ordered]


def area(value):
    return "-" if value is None else f"{value:.4f}"


def write_antenna(macro, output):
    keys = antenna_keys(macro)
    writer = csv.writer(output, lineterminator="\n")
    writer.writerow(["pin"] + keys)
    for pin in macro["pins"]:
        writer.writerow([pin["name"]] + [area(pin["antenna"].get(key)) for key in keys])


def antenna_changes(old, new):
    keys = antenna_keys(old, new)
    new_pins = {pin["name"]: pin for pin in new["pins"]}
    old_names = {pin["name"] for pin in old["pins"]}
    rows = []
    for pin in old["pins"] + [pin for pin in new["pins"] if pin["name"] not in old_names]:
        before = pin["antenna"] if pin["name"] in old_names else {}
        after = new_pins[pin["name"]]["antenna"] if pin["name"] in new_pins else {}
        if any(before.get(key) != after.get(key) for key in keys):
            rows.append([pin["name"]] + [area(side.get(key)) for key in keys for side in (before, after)])
    return keys, rows


def write_changes(old, new, labels, output):
    keys, rows = antenna_changes(old, new)
    header = ["Pin"]
    for key in keys:
        kind = ANTENNA_LABELS.get(key, key)
        header += [f"{kind.capitalize()} {labels[0]}", f"{kind.capitalize()} {labels[1]}"]
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()

    total = len({pin["name"] for pin in old["pins"]} | {pin["name"] for pin in new["pins"]})
    output.write(f"Antenna areas (um2) of {len(rows)} of {total} pins differ between {labels[0]} and {labels[1]}.\n")
    if rows:
        output.write("\n" + "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n")


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Pin table or antenna areas of a block abstract")
    parser.add_argument("lef", nargs="+", help="LEF file, - for standard input, or a git object REV:PATH")
    parser.add_argument("--macro")
    parser.add_argument("-o", "--out")
    parser.add_argument("--antenna", action="store_true",
                        help="antenna areas per pin; with two abstracts, the pins whose areas differ")
    parser.add_argument("--labels", nargs=2, metavar=("OLD", "NEW"))
    arguments = parser.parse_args()
    if len(arguments.lef) > 2 or (len(arguments.lef) == 2 and not arguments.antenna):
        parser.error("two abstracts only with --antenna")

    try:
        macros = [read_lef(read_source(source), source, arguments.macro) for source in arguments.lef]
    except InputError as error:
        sys.exit(f"pin_table: {error}")

    text = io.StringIO()
    if len(macros) == 2:
        write_changes(*macros, arguments.labels or arguments.lef, text)
    elif arguments.antenna:
        write_antenna(macros[0], text)
    else:
        write_table(macros[0], arguments.lef[0], text)
    if arguments.out:
        with open(arguments.out, "w") as output:
            output.write(text.getvalue())
    else:
        sys.stdout.write(text.getvalue())


if __name__ == "__main__":
    main()
