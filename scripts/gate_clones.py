#!/usr/bin/env python3
# ============================================================================
# gate_clones.py : clock-gate clones and matched cells of a netlist
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

DEFAULT_MONITOR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "edrx_gate_check.svh")

GATE_MASTER = re.compile(r"^sky130_fd_sc_hd__sdlclkp_(1|2|4)$")
TIE_MASTER = "sky130_fd_sc_hd__conb_1"
BUFFER_MASTER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER_MASTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")

CLONE_NAME = re.compile(r"^(?P<original>.+)_r(?P<region>\d{3})$")
MATCHED_NAME = re.compile(r"^clk_match_r(?P<region>\d{3})$")
SRAM_GATE = re.compile(r"^u_(seg_[ab]\d|prof_\d)\.u_clk[01]_gate$")

TEST_PORT = "test_mode"

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------- netlist reader
def plain(name):
    return name[1:] if name.startswith("\\") else name


def net_of(tokens):
    """One net as 'name' or 'name [bit]', escaped names keeping their backslash;
    a constant, concatenation or empty connection gives None."""
    if len(tokens) == 1 and (tokens[0][0].isalpha() or tokens[0][0] in "_\\"):
        return tokens[0]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
        return f"{tokens[0]} [{tokens[2]}]"
    return None


def read_netlist(path, top):
    with open(path) as handle:
        words = [word for word in TOKEN.findall(handle.read()) if not word.startswith(("//", "/*"))]

    cells = {}
    assigns = []
    index = 0
    in_top = False
    found = False

    def skip_to(stop):
        nonlocal index
        while index < len(words) and words[index] != stop:
            index += 1
        index += 1

    while index < len(words):
        word = words[index]
        if word == "module":
            in_top = plain(words[index + 1]) == top
            found = found or in_top
            skip_to(";")
        elif word == "endmodule":
            in_top = False
            index += 1
        elif not in_top or word in ("input", "output", "inout", "wire", "supply0", "supply1"):
            skip_to(";")
        elif word == "assign":
            start = index + 1
            skip_to(";")
            statement = words[start:index - 1]
            if "=" in statement:
                split = statement.index("=")
                assigns.append((net_of(statement[:split]), net_of(statement[split + 1:])))
        else:
            master = word
            index += 1
            if words[index] == "#":
                raise NetlistError(f"cell {words[index - 1]} has parameters, which a flat netlist does not")
            name = plain(words[index])
            index += 1
            if words[index] != "(":
                raise NetlistError(f"cannot read the statement of {name} ({master})")
            index += 1
            pins = {}
            while words[index] != ")":
                if words[index] == ",":
                    index += 1
                    continue
                if words[index] != "." or words[index + 2] != "(":
                    raise NetlistError(f"cell {name} connects a pin by position")
                pin = words[index + 1]
                index += 3
                depth = 1
                start = index
                while depth:
                    depth += {"(": 1, ")": -1}.get(words[index], 0)
                    index += 1
                pins[pin] = net_of(words[start:index - 1])
            index += 1
            if words[index] != ";":
                raise NetlistError(f"no ';' after cell {name}")
            index += 1
            if name in cells:
                raise NetlistError(f"cell {name} is declared twice")
            cells[name] = (master, pins)

    if not found:
        raise NetlistError(f"no module {top} in {path}")
    return cells, assigns


# ---------------------------------------------------------------- drivers
# Only tie cells, buffers, inverters and assignments are followed; any other
# driver ends a trace.
def driver_map(cells, assigns):
    drivers = defaultdict(list)
    for name, (master, pins) in cells.items():
        if master == TIE_MASTER:
            for pin in ("HI", "LO"):
                if pins.get(pin):
                    drivers[pins[pin]].append(("tie", name, pin))
        elif BUFFER_MASTER.match(master) and pins.get("X"):
            drivers[pins["X"]].append(("buffer", name, pins.get("A")))
        elif INVERTER_MASTER.match(master) and pins.get("Y"):
            drivers[pins["Y"]].append(("inverter", name, pins.get("A")))
    for target, source in assigns:
        if target:
            drivers[target].append(("buffer", "assign", source))
    return drivers


def constant_of(net, drivers):
    """1 or 0 where the net is a tie cell's output, through buffers and
    inverters, else None."""
    inverted = 0
    for _ in range(64):
        found = drivers.get(net, [])
        if len(found) != 1:
            return None
        kind, _name, source = found[0]
        if kind == "tie":
            return (1 if source == "HI" else 0) ^ inverted
        if kind == "inverter":
            inverted ^= 1
        if source is None:
            return None
        net = source
    return None


def from_test_port(net, drivers):
    inverted = 0
    for _ in range(64):
        if net == TEST_PORT:
            return inverted == 0
        found = drivers.get(net, [])
        if len(found) != 1 or found[0][0] == "tie" or found[0][2] is None:
            return False
        if found[0][0] == "inverter":
            inverted ^= 1
        net = found[0][2]
    return False


# The net a signal is repeated from: buffers and inverter pairs that the
# layout's repair put on a net with many loads are followed back to the
# first net that no buffer or inverter drives, with the count of inversions.
def source_of(net, drivers):
    inverted = 0
    for _ in range(64):
        found = drivers.get(net, [])
        if len(found) != 1 or found[0][0] == "tie" or found[0][2] is None:
            return net, inverted
        if found[0][0] == "inverter":
            inverted ^= 1
        net = found[0][2]
    return net, inverted


# ---------------------------------------------------------------- monitor's gates
def monitor_gates(path):
    with open(path) as handle:
        text = handle.read()
    block = re.search(r"GATE_NAME\s*\[\s*NUM_GATES\s*\]\s*=\s*'\{(.*?)\};", text, re.S)
    if not block:
        raise NetlistError(f"no GATE_NAME list in {path}")
    names = re.findall(r'"([^"]+)"', block.group(1))
    count = re.search(r"localparam\s+int\s+NUM_GATES\s*=\s*(\d+)\s*;", text)
    if not count or int(count.group(1)) != len(names):
        raise NetlistError(f"GATE_NAME in {path} does not hold NUM_GATES names")
    return names


# ---------------------------------------------------------------- rules
def find_taps(cells, drivers, gates):
    errors = []
    cell_gate = {f"{gate}.u_cell": index for index, gate in enumerate(gates)}
    clones = []
    matched = []

    for gate in gates:
        if f"{gate}.u_cell" not in cells:
            errors.append(f"gate cell {gate}.u_cell is missing")

    for name in sorted(cells):
        master, pins = cells[name]
        if not GATE_MASTER.match(master) or name in cell_gate:
            continue
        clone = CLONE_NAME.match(name)
        match = MATCHED_NAME.match(name)
        if match:
            gate_net = pins.get("GATE")
            level = constant_of(gate_net, drivers) if gate_net else None
            if level != 1:
                held = "tied low" if level == 0 else f"on net {gate_net}, which no tie cell holds high"
                errors.append(f"matched cell {name}: GATE is {held}")
                continue
            test_net = pins.get("SCE")
            if not test_net or not (constant_of(test_net, drivers) == 0 or from_test_port(test_net, drivers)):
                errors.append(f"matched cell {name}: SCE on net {test_net} is neither tied low nor {TEST_PORT}")
                continue
            matched.append((name, match.group("region")))
        elif clone:
            original = clone.group("original")
            if original not in cell_gate:
                errors.append(f"clone {name}: its original {original} does not exist")
                continue
            gate = gates[cell_gate[original]]
            if SRAM_GATE.match(gate):
                errors.append(f"clone {name}: SRAM clock gates are never cloned")
                continue
            original_pins = cells[original][1]
            for pin in ("GATE", "SCE"):
                if source_of(pins.get(pin), drivers) != source_of(original_pins.get(pin), drivers):
                    errors.append(f"clone {name}: {pin} on net {pins.get(pin)}, its original's on {original_pins.get(pin)}, "
                                  "which no buffer joins")
                    break
            else:
                clones.append((name, cell_gate[original], clone.group("region")))
        else:
            errors.append(f"gate cell {name} ({master}) is neither a gate of the monitor, a clone nor a matched cell")

    return clones, matched, errors


# ---------------------------------------------------------------- include
def escaped(name):
    return f"dut.\\{name} "


def string_list(values):
    return ", ".join(f'"{value}"' for value in values)


def write_include(path, source, gates, clones, matched):
    clone_slots = max(1, len(clones))
    matched_slots = max(1, len(matched))
    per_gate = [0] * len(gates)
    for _name, gate, _region in clones:
        per_gate[gate] += 1

    gate_counts = ", ".join(str(count) for count in per_gate)
    clone_gates = ", ".join(str(gate) for _, gate, _ in clones) or "0"
    clone_regions = string_list(f"r{region}" for _, _, region in clones) or '""'
    matched_names = string_list(name for name, _ in matched) or '""'

    rule = "// " + "=" * 76
    lines = [
        rule,
        f"// {os.path.basename(path)} : clock-gate clones of {os.path.basename(source)}",
        rule,
        "",
        f"  localparam int NUM_CLONES    = {len(clones)};",
        f"  localparam int NUM_MATCHED   = {len(matched)};",
        f"  localparam int CLONE_SLOTS   = {clone_slots};",
        f"  localparam int MATCHED_SLOTS = {matched_slots};",
        "",
        f"  localparam int    GATE_CLONES  [NUM_GATES]     = '{{{gate_counts}}};",
        f"  localparam int    CLONE_GATE   [CLONE_SLOTS]   = '{{{clone_gates}}};",
        f"  localparam string CLONE_REGION [CLONE_SLOTS]   = '{{{clone_regions}}};",
        f"  localparam string MATCHED_NAME [MATCHED_SLOTS] = '{{{matched_names}}};",
        "",
        "  logic [CLONE_SLOTS-1:0]   clone_clk;",
        "  logic [CLONE_SLOTS-1:0]   clone_enable;",
        "  logic [CLONE_SLOTS-1:0]   clone_out;",
        "  logic [MATCHED_SLOTS-1:0] matched_out;",
        "",
    ]
    for index, (name, _gate, _region) in enumerate(clones):
        lines.append(f"  assign clone_clk[{index}]    = {escaped(name)}.CLK;")
        lines.append(f"  assign clone_enable[{index}] = {escaped(name)}.GATE;")
        lines.append(f"  assign clone_out[{index}]    = {escaped(name)}.GCLK;")
    if not clones:
        lines.append("  assign clone_clk    = '0;")
        lines.append("  assign clone_enable = '0;")
        lines.append("  assign clone_out    = '0;")
    for index, (name, _region) in enumerate(matched):
        lines.append(f"  assign matched_out[{index}] = {escaped(name)}.GCLK;")
    if not matched:
        lines.append("  assign matched_out = '0;")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return per_gate


# ---------------------------------------------------------------- main
def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def main():
    parser = argparse.ArgumentParser(description="List the clock-gate clones and matched cells of a flat netlist for the gate monitor")
    parser.add_argument("netlist")
    parser.add_argument("include")
    parser.add_argument("--monitor", default=DEFAULT_MONITOR, help="monitor whose GATE_NAME list gives the gates and their order")
    parser.add_argument("--top", default="edrx")
    arguments = parser.parse_args()

    try:
        gates = monitor_gates(arguments.monitor)
        cells, assigns = read_netlist(arguments.netlist, arguments.top)
    except (OSError, NetlistError) as error:
        print(f"gate_clones: FAIL: {error}")
        return 1

    clones, matched, errors = find_taps(cells, driver_map(cells, assigns), gates)
    for error in errors:
        print(f"gate_clones: {error}")
    if errors:
        print(f"gate_clones: FAIL: {counted(len(errors), 'gate cell')} against the naming or pin rules, no include written")
        return 1

    per_gate = write_include(arguments.include, arguments.netlist, gates, clones, matched)
    for index, gate in enumerate(gates):
        if per_gate[index]:
            regions = ", ".join(f"r{region}" for _, owner, region in clones if owner == index)
            print(f"gate_clones: {gate:<42} {per_gate[index] + 1} copies (original, {regions})")
    for name, _region in matched:
        print(f"gate_clones: matched cell {name}")
    print(f"gate_clones: {counted(len(gates), 'gate')}, {counted(len(clones), 'clone')}, "
          f"{counted(len(matched), 'matched cell')}, written to {arguments.include}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
