#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power by unit, clock and register group
# ============================================================================

import argparse
import collections
import json
import math
import re
import sys
import textwrap
from pathlib import Path

STDCELL = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "Z"}
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)_\d+$")
FLIP_FLOP = re.compile(r"__s?e?df\w*_\d+$")
LATCH = re.compile(r"__(dl[rx]\w*|lpflow_inputisolatch)_\d+$")
TIE = re.compile(r"__conb_\d+$")
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SUM_TOLERANCE = 0.001
PAIRED = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def short(cell):
    return cell[len(STDCELL):] if cell.startswith(STDCELL) else cell


# ---------------------------------------------------------------- inputs
def read_power(path):
    power = {}
    with path.open() as source:
        if source.readline().rstrip("\n").split("\t") != TABLE_HEADER:
            fail(f"{path}: header is not {' '.join(TABLE_HEADER)}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(value) for value in fields[2:]]
                if len(fields) != 6 or not all(math.isfinite(value) for value in values):
                    raise ValueError
                power[fields[0]] = (fields[1], *values)
            except ValueError:
                fail(f"{path}:{number}: unparsed instance line: {line.strip()[:120]}")
    if not power:
        fail(f"{path}: no instances")
    return power


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with path.open() as source:
        for number, line in enumerate(source, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            try:
                if not match:
                    raise ValueError
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: unparsed activity line: {line.strip()[:120]}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    text = path.read_text()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1 or "endmodule" not in text:
        fail(f"{path}: not a flat netlist of one module")
    text = text[: text.index("endmodule")]
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    cells = {}
    inputs = set()
    outputs = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("module", "wire"):
            continue
        if head in ("input", "output", "inout"):
            declaration = statement.split()
            ports = inputs if head == "input" else outputs
            if len(declaration) == 3 and declaration[1].startswith("["):
                high, low = (int(bound) for bound in declaration[1][1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{declaration[2]}[{bit}]")
            else:
                ports.add(net_name(declaration[-1]))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        if CONNECTION.sub("", body).replace(",", "").strip():
            fail(f"{path}: unparsed connections of {name}: {body[:120]}")
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if net.startswith("{"):
                bits = [net_name(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net_name(net)
        cells[name] = (cell, pins)
    if not cells:
        fail(f"{path}: no instances")
    return cells, inputs, outputs


def is_output(cell, pin):
    if cell.startswith(STDCELL):
        return pin in OUTPUT_PINS
    return pin.startswith("dout")


def classify(cell, pins):
    if not cell.startswith(STDCELL):
        return "macro"
    if "dlclkp" in cell:
        return "gate"

    # A flip-flop is known by its master, since a spare one has no output
    # connected and the sign-off still counts it as sequential.
    if FLIP_FLOP.search(cell):
        return "flop"
    if LATCH.search(cell):
        fail(f"latch master {short(cell)} is not handled")
    if not any(is_output(cell, pin) for pin in pins):
        return "load"
    if set(pins) == {"A", "X"}:
        return "buffer"
    if set(pins) == {"A", "Y"}:
        return "inverter"
    return "logic"


# ---------------------------------------------------------------- names
def register_base(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def hierarchy(name):
    return re.split(r"\.(?![^\[]*\])", name)


def register_unit(name):
    levels = hierarchy(name)[:-1]
    if not levels:
        return "edrx"
    kept = []
    modules = 0
    for level in levels:
        kept.append(level)
        if not level.startswith("g_"):
            modules += 1
            if modules == 2:
                break
    while kept and kept[-1].startswith("g_"):
        kept.pop()
    return ".".join(kept)


def enable_register(name):
    match = re.search(r"\$_([A-Z]+)_", name)
    return bool(match) and match.group(1).endswith("E")


# ---------------------------------------------------------------- tables
def mw(watts):
    return f"{round(watts * 1e3, 3) + 0.0:.3f}"


def percent(fraction, digits=1):
    return f"{round(fraction * 100, digits) + 0.0:.{digits}f}%"


def table(caption, header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()

    text = [textwrap.fill(caption, 78, break_on_hyphens=False), "", rule, line(cells[0]), rule]
    text += [line(row) for row in cells[1:]]
    text += [rule, "", ""]
    return "\n".join(text)


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a sign-off run")
    parser.add_argument("run", type=Path, help="sign-off run folder of the level")
    parser.add_argument("netlist", type=Path, help="final netlist (.v)")
    parser.add_argument("--out", type=Path, help="file for the tables")
    parser.add_argument("--clocks", default="clk,pclk", help="clock ports")
    parser.add_argument("--macro-mw", type=float, default=6.0,
                        help="power that the limits add for each macro")
    parser.add_argument("--rare", type=float, default=0.05,
                        help="largest D toggles a cycle of a register that rarely changes")
    parser.add_argument("--smallest", type=int, default=8,
                        help="fewest flip-flops of a register listed on its own")
    parser.add_argument("--group", type=int, default=16,
                        help="fewest flip-flops of an enable listed")
    arguments = parser.parse_args()

    power_path = arguments.run / "power" / "instances.tsv"
    activity_path = arguments.run / "activity" / "activity.tcl"
    report_path = arguments.run / "report.json"
    for path in (power_path, activity_path, report_path, arguments.netlist):
        if not path.is_file():
            fail(f"missing file {path}")

    try:
        figures = json.loads(report_path.read_text())["figures"]
        report = {key: figures[key] / 1e3 for key in (
            "power_mw", "clock_power_mw", "sequential_power_mw",
            "combinational_power_mw", "macro_power_mw")}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{report_path}: no power figure {error}")

    power = read_power(power_path)
    activity = read_activity(activity_path)
    cells, input_ports, output_ports = read_netlist(arguments.netlist)
    clock_ports = arguments.clocks.split(",")

    # ------------------------------------------------------------ instances
    physical = collections.Counter()
    physical_power = [0.0, 0.0, 0.0, 0.0]
    for name, (cell, *values) in power.items():
        if name in cells:
            if cells[name][0] != cell:
                fail(f"{name} is {cell} in the power table and {cells[name][0]} in the netlist")
            continue
        if not PHYSICAL.search(cell):
            fail(f"instance {name} ({cell}) of the power table is not in the netlist")
        physical[short(cell)] += 1
        physical_power = [total + value for total, value in zip(physical_power, values)]
    for name in cells:
        if name not in power:
            fail(f"instance {name} of the netlist has no power")

    kinds = {name: classify(cell, pins) for name, (cell, pins) in cells.items()}
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(cell, pin):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for net, users in loads.items():
        if net not in driver and net not in input_ports:
            fail(f"net {net} has no driver (load {users[0][0]}.{users[0][1]})")

    def watts(name):
        return power[name][4]

    def pin_activity(name, pin):
        key = f"{name}.{pin}"
        if key not in activity:
            fail(f"no activity for {key}")
        return activity[key]

    for port in clock_ports:
        if port not in activity:
            fail(f"no activity for clock port {port}")
    frequency = activity[clock_ports[0]][0] / 2

    # ------------------------------------------------------------ clock network
    def output_nets(name):
        cell, pins = cells[name]
        return [net for pin, net in pins.items() if is_output(cell, pin)]

    def input_net(name):
        cell, pins = cells[name]
        return pins["CLK"] if "CLK" in pins else next(
            net for pin, net in pins.items() if not is_output(cell, pin))

    clock_cells = []
    clock_set = set()
    sinks = []
    stray = []
    queue = collections.deque(clock_ports)
    while queue:
        net = queue.popleft()
        for name, pin in loads.get(net, ()):
            kind = kinds[name]
            if (kind == "flop" and pin == "CLK") or (kind == "macro" and pin.startswith("clk")):
                sinks.append((name, pin))
            elif kind in ("buffer", "inverter", "load") or (kind == "gate" and pin == "CLK"):
                if name not in clock_set:
                    clock_set.add(name)
                    clock_cells.append(name)
                    queue.extend(output_nets(name))
            else:
                stray.append(f"{name}.{pin}")
    if stray:
        fail(f"{len(stray)} clock loads are not clock pins, first {stray[0]}")

    root_of_net = {}

    def clock_root(net):
        path = []
        while net not in root_of_net:
            path.append(net)
            if net not in driver:
                root = net
                break
            name = driver[net][0]
            if kinds[name] not in ("buffer", "inverter"):
                root = name
                break
            net = cells[name][1]["A"]
        else:
            root = root_of_net[net]
        for step in path:
            root_of_net[step] = root
        return root

    # A port's own sinks are split into registers and macro clock pins, so a
    # gate put in front of a macro pin gets a domain of its own.
    def sink_domain(name, pin):
        root = clock_root(cells[name][1][pin])
        if root in clock_ports:
            return f"{root}, macro clock pins" if kinds[name] == "macro" else f"{root}, registers"
        return root

    # A flip-flop that no clock reaches must be a spare, with CLK on a tie cell.
    clocked = {name for name, pin in sinks if kinds[name] == "flop"}
    flops = [name for name, kind in kinds.items() if kind == "flop" and name in clocked]
    tied = [name for name, kind in kinds.items() if kind == "flop" and name not in clocked]
    for name in tied:
        source = driver.get(cells[name][1].get("CLK"), (None,))[0]
        if source is None or not TIE.search(cells[source][0]):
            fail(f"flip-flop {name} is clocked neither from {arguments.clocks} nor by a tie cell")
    units = {name: register_unit(name) for name in flops}
    units.update((name, "tied flip-flops") for name in tied)
    register_units = set(units.values())

    def owner_unit(name):
        levels = hierarchy(name)[:-1]
        for count in range(len(levels), 0, -1):
            candidate = ".".join(levels[:count])
            if candidate in register_units:
                return candidate
        return levels[0] if levels else "edrx"

    def sink_unit(name):
        return units[name] if name in units else owner_unit(name)

    leaf_units = collections.defaultdict(collections.Counter)
    below_units = {name: set() for name in clock_cells}
    below_domains = {name: set() for name in clock_cells}
    sink_leaf = {}
    domain_of = {}
    for name, pin in sinks:
        domain = sink_domain(name, pin)
        domain_of[(name, pin)] = domain
        leaf = driver.get(cells[name][1][pin], (None,))[0]
        if leaf in clock_set:
            sink_leaf[(name, pin)] = leaf
            leaf_units[leaf][sink_unit(name)] += 1
            below_units[leaf].add(sink_unit(name))
            below_domains[leaf].add(domain)
    for name in reversed(clock_cells):
        for net in output_nets(name):
            for load, _ in loads.get(net, ()):
                if load in clock_set:
                    below_units[name] |= below_units[load]
                    below_domains[name] |= below_domains[load]

    def leaf_share(name):
        leaf = sink_leaf.get((name, "CLK"))
        return watts(leaf) / sum(leaf_units[leaf].values()) if leaf else 0.0

    # ------------------------------------------------------------ sums
    macros = [name for name, kind in kinds.items() if kind == "macro"]
    gates = sorted(name for name in clock_cells if kinds[name] == "gate")
    logic = [name for name, kind in kinds.items()
             if kind not in ("flop", "macro") and name not in clock_set]
    limits = arguments.macro_mw * 1e-3 * len(macros)
    parts = {
        "clock_power_mw": sum(watts(name) for name in clock_cells),
        "sequential_power_mw": sum(watts(name) for name in flops + tied),
        "combinational_power_mw": sum(watts(name) for name in logic) + physical_power[3],
        "macro_power_mw": sum(watts(name) for name in macros) + limits,
    }
    parts["power_mw"] = sum(parts.values())
    for key, value in parts.items():
        if not abs(value - report[key]) <= SUM_TOLERANCE * abs(report[key]):
            fail(f"{key}: the instances sum to {value * 1e3:.3f} mW, "
                 f"report.json reads {report[key] * 1e3:.3f} mW")

    # ------------------------------------------------------------ logic to units
    unit_names = sorted(register_units | {owner_unit(name) for name in macros + gates})
    unit_names += ["output ports", "unloaded"]
    unit_bit = {unit: 1 << index for index, unit in enumerate(unit_names)}
    logic_set = set(logic)
    direct = {}
    successors = {}
    for name in logic:
        mask = 0
        following = set()
        for net in output_nets(name):
            if net in output_ports:
                mask |= unit_bit["output ports"]
            for load, _ in loads.get(net, ()):
                if load in logic_set:
                    following.add(load)
                else:
                    mask |= unit_bit[sink_unit(load)]
        if not mask and not following:
            mask = unit_bit["unloaded"]
        direct[name] = mask
        successors[name] = following

    # Masks are settled from the sinks backwards, a cell once all the cells
    # it drives are known.
    waiting = {name: len(following) for name, following in successors.items()}
    predecessors = collections.defaultdict(list)
    for name, following in successors.items():
        for load in following:
            predecessors[load].append(name)
    ready = collections.deque(name for name, count in waiting.items() if count == 0)
    reach = {}
    while ready:
        name = ready.popleft()
        mask = direct[name]
        for load in successors[name]:
            mask |= reach[load]
        reach[name] = mask
        for previous in predecessors[name]:
            waiting[previous] -= 1
            if waiting[previous] == 0:
                ready.append(previous)
    if len(reach) != len(logic):
        fail(f"{len(logic) - len(reach)} logic cells lie on combinational loops")

    # ------------------------------------------------------------ table: units
    tables = {}
    unit_rows = {unit: [0, 0.0, 0.0, 0.0] for unit in unit_names + ["clock trunk"]}
    for name in flops + tied:
        unit_rows[units[name]][0] += 1
        unit_rows[units[name]][1] += watts(name)
    for name in logic:
        members = [unit for unit in unit_names if reach[name] & unit_bit[unit]]
        for unit in members:
            unit_rows[unit][2] += watts(name) / len(members)
    for name in clock_cells:
        pins_driven = sum(leaf_units[name].values())
        if pins_driven:
            for unit, count in leaf_units[name].items():
                unit_rows[unit][3] += watts(name) * count / pins_driven
        elif len(below_units[name]) == 1:
            unit_rows[next(iter(below_units[name]))][3] += watts(name)
        else:
            unit_rows["clock trunk"][3] += watts(name)

    rows = []
    for unit, (count, flop_watts, logic_watts, clock_watts) in sorted(
            unit_rows.items(), key=lambda item: -sum(item[1][1:])):
        if count or abs(flop_watts) + abs(logic_watts) + abs(clock_watts) > 0:
            rows.append([unit, count, mw(flop_watts), mw(logic_watts), mw(clock_watts),
                         mw(flop_watts + logic_watts + clock_watts)])
    totals = [sum(row[index] for row in unit_rows.values()) for index in range(4)]
    rows.append(["Total", totals[0], mw(totals[1]), mw(totals[2]), mw(totals[3]),
                 mw(sum(totals[1:]))])
    tables["units"] = table(
        "The cells' power by unit is listed below, in mW.",
        ["Unit", "Flip-flops", "Flip-flops mW", "Logic mW", "Clock mW", "Total mW"], rows)

    # ------------------------------------------------------------ table: domains
    domains = gates + [f"{port}, {sink}" for port in clock_ports
                       for sink in ("registers", "macro clock pins")]
    domain_rows = {domain: [0, 0, 0.0, 0, 0.0, 0, 0.0] for domain in domains}
    trunk = {port: [0, 0.0] for port in clock_ports}
    load_cells = [0, 0.0]
    for (name, pin), domain in domain_of.items():
        row = domain_rows[domain]
        if kinds[name] == "flop":
            row[0] += 1
            row[2] += watts(name)
        else:
            row[1] += 1
    for name in clock_cells:
        if len(below_domains[name]) == 1:
            row = domain_rows[next(iter(below_domains[name]))]
            if leaf_units[name]:
                row[3] += 1
                row[4] += watts(name)
            else:
                row[5] += 1
                row[6] += watts(name)
        elif not below_domains[name]:
            # load cell of a designed tree: a clock cell with no sink below it
            load_cells[0] += 1
            load_cells[1] += watts(name)
        else:
            port = clock_root(input_net(name))
            trunk[port][0] += 1
            trunk[port][1] += watts(name)

    rows = []
    for domain, row in domain_rows.items():
        if not row[0] and not row[1]:
            continue
        if domain in cells:
            label = f"{domain} ({short(cells[domain][0])})"
            duty = percent(pin_activity(domain, "GATE")[1])
        else:
            label = domain
            duty = "ungated"
        rows.append([label, row[0], row[1], mw(row[2]), row[3], mw(row[4]), row[5], mw(row[6]),
                     duty])
    for port, (count, port_watts) in trunk.items():
        if count:
            rows.append([f"{port}, shared tree", "", "", "", "", "", count, mw(port_watts), ""])
    if load_cells[0]:
        rows.append(["load cells", "", "", "", "", "", load_cells[0], mw(load_cells[1]), ""])
    sums = [sum(row[index] for row in domain_rows.values()) for index in range(7)]
    rows.append(["Total", sums[0], sums[1], mw(sums[2]), sums[3], mw(sums[4]),
                 sums[5] + sum(count for count, _ in trunk.values()) + load_cells[0],
                 mw(sums[6] + sum(port_watts for _, port_watts in trunk.values()) + load_cells[1]), ""])
    tables["domains"] = table(
        "Flip-flops and clock power by clock domain are listed below, in mW. Open is the time "
        "the gate's GATE pin is high.",
        ["Domain", "Flip-flops", "Macro pins", "Flip-flops mW", "Leaves", "Leaves mW",
         "Tree cells", "Tree mW", "Open"], rows)

    # ------------------------------------------------------------ table: kinds
    def kind_sum(names):
        return [sum(power[name][index] for name in names) for index in range(1, 5)]

    rows = []
    dummies = sum(kinds[name] == "load" for name in clock_cells)
    clock_label = "Clock buffers and inverters"
    if dummies:
        clock_label += f" ({dummies} dummy load{'s' if dummies > 1 else ''})"
    for label, names in (
            (clock_label, [name for name in clock_cells if kinds[name] != "gate"]),
            ("Clock gates", gates),
            ("Flip-flops", flops),
            ("Flip-flops with CLK tied", tied),
            ("Other logic", logic),
            ("Macros (view)", macros)):
        if not names and label.endswith("tied"):
            continue
        internal, switching, leakage, total = kind_sum(names)
        rows.append([label, len(names), mw(internal), mw(switching), mw(leakage), mw(total),
                     percent(total / parts["power_mw"])])
    internal, switching, leakage, total = physical_power
    rows.append(["Physical cells", sum(physical.values()), mw(internal), mw(switching),
                 mw(leakage), mw(total), percent(total / parts["power_mw"])])
    rows.append([f"Macros (limits, {arguments.macro_mw:g} mW each)", len(macros), "", "", "",
                 mw(limits), percent(limits / parts["power_mw"])])
    rows.append(["Total", len(power), "", "", "", mw(parts["power_mw"]), "100.0%"])
    tables["kinds"] = table(
        "The power by kind of cell is listed below, in mW. Physical cells are in the power "
        "table but not in the netlist ("
        + ", ".join(f"{count} {cell}" for cell, count in physical.most_common()) + ").",
        ["Kind", "Instances", "Internal", "Switching", "Leakage", "Total", "Share"], rows)

    # ------------------------------------------------------------ enables
    def trace_back(net):
        while net in driver and kinds[driver[net][0]] == "buffer":
            net = cells[driver[net][0]][1]["A"]
        return net

    def trace_enable(net):
        inverted = False
        while net in driver:
            name = driver[net][0]
            if kinds[name] not in ("buffer", "inverter") or name in clock_set:
                break
            inverted ^= kinds[name] == "inverter"
            net = cells[name][1]["A"]
        return net, inverted

    # An enable is the DE pin, the select of a mux2 or an a22o that feeds the
    # register's own Q back, or nothing that this can read. The a22o counts
    # only where its two select inputs come from one net, one inverted.
    def enable_of(name):
        pins = cells[name][1]
        if "DE" in pins:
            return pins["DE"], pin_activity(name, "DE")[1], False
        if pins.get("D") not in driver:
            return None
        source = driver[pins["D"]][0]
        cell, source_pins = cells[source]
        holding = [pin for pin, net in source_pins.items()
                   if not is_output(cell, pin) and trace_back(net) == pins.get("Q")]
        if re.search(r"__mux2_\d+$", cell) and holding in (["A0"], ["A1"]):
            duty = pin_activity(source, "S")[1]
            if holding == ["A0"]:
                return source_pins["S"], duty, False
            return source_pins["S"], 1 - duty, True
        if re.search(r"__a22o_\d+$", cell) and len(holding) == 1 and holding[0] in PAIRED:
            select = PAIRED[holding[0]]
            root, inverted = trace_enable(source_pins[select])
            others = [pin for pin in PAIRED if pin[0] != select[0]]
            if any(trace_enable(source_pins[pin]) == (root, not inverted) for pin in others):
                return source_pins[select], 1 - pin_activity(source, select)[1], True
        return None

    def describe(net, inverted):
        prefix = "not " if inverted else ""
        if net not in driver:
            return prefix + net
        name = driver[net][0]
        if kinds[name] == "flop":
            return f"{prefix}{register_base(name)} (Q)"
        if re.fullmatch(r"_\d+_|net\d+", net):
            return f"{prefix}{name} ({short(cells[name][0])})"
        return prefix + net

    ungated = [name for name in flops if domain_of[(name, "CLK")] == f"{clock_ports[0]}, registers"]
    groups = {}
    enabled = set()
    for name in ungated:
        enable = enable_of(name)
        if enable is None and not enable_register(name):
            continue
        enabled.add(name)
        if enable is None:
            key = (register_base(name), None)
        else:
            root, inverted = trace_enable(enable[0])
            key = (register_base(name), (root, inverted ^ enable[2]))
        group = groups.setdefault(key, [0, 0.0, 0.0, []])
        group[0] += 1
        group[1] += watts(name)
        group[2] += leaf_share(name)
        if enable is not None:
            group[3].append(enable[1])

    def mean(values):
        return sum(values) / len(values)

    def saving(group):
        return (group[1] + group[2]) * (1 - mean(group[3]))

    # ------------------------------------------------------------ table: enable registers
    traced = sorted(((key, group) for key, group in groups.items() if group[3]),
                    key=lambda item: -saving(item[1]))
    untraced = sorted(((key, group) for key, group in groups.items() if not group[3]),
                      key=lambda item: -item[1][1])
    rows = []
    small = {"traced": [0, 0, 0.0, 0.0, 0.0], "not traced": [0, 0, 0.0, 0.0, 0.0]}
    for (register, enable), group in traced + untraced:
        if group[0] < arguments.smallest:
            entry = small["traced" if enable else "not traced"]
            entry[0] += 1
            entry[1] += group[0]
            entry[2] += group[1]
            entry[3] += group[2]
            entry[4] += saving(group) if enable else 0.0
        elif enable:
            rows.append([register, describe(*enable), group[0], percent(mean(group[3]), 2),
                         mw(group[1]), mw(group[2]), mw(saving(group))])
        else:
            rows.append([register, "not traced (and-or logic)", group[0], "",
                         mw(group[1]), mw(group[2]), ""])
    for label, entry in small.items():
        if entry[0]:
            rows.append([f"{entry[0]} smaller registers", label, entry[1], "", mw(entry[2]),
                         mw(entry[3]), mw(entry[4]) if label == "traced" else ""])
    rows.append(["Total", "", sum(group[0] for group in groups.values()), "",
                 mw(sum(group[1] for group in groups.values())),
                 mw(sum(group[2] for group in groups.values())),
                 mw(sum(saving(group) for _, group in traced))])
    tables["registers"] = table(
        f"Enable registers on ungated {clock_ports[0]} are listed below by register and enable, "
        "in mW, in the order of the saving if they were gated. Registers of fewer than "
        f"{arguments.smallest} flip-flops are summed.",
        ["Register", "Enable", "Flip-flops", "Enable duty", "Flip-flops mW", "Leaf share mW",
         "Saving mW"], rows)

    # ------------------------------------------------------------ table: enables
    shared = collections.defaultdict(lambda: [0, 0.0, 0.0, [], []])
    for (register, enable), group in traced:
        entry = shared[enable]
        for index in range(4):
            entry[index] += group[index]
        entry[4].append(register)
    rows = []
    for enable, entry in sorted(shared.items(), key=lambda item: -saving(item[1])):
        if entry[0] < arguments.group:
            continue
        prefix = ".".join(hierarchy(entry[4][0])[:-1])
        names = [register[len(prefix) + 1:] if register.startswith(prefix + ".") else register
                 for register in entry[4]]
        listed = f"{prefix}: {', '.join(names)}" if prefix else ", ".join(names)
        rows.append([describe(*enable), listed, entry[0], percent(mean(entry[3]), 2), mw(entry[1]),
                     mw(entry[2]), mw(saving(entry))])
    tables["enables"] = table(
        f"Enables that load {arguments.group} or more of these flip-flops are listed below, "
        "with every register that they load.",
        ["Enable", "Registers", "Flip-flops", "Enable duty", "Flip-flops mW", "Leaf share mW",
         "Saving mW"], rows)

    # ------------------------------------------------------------ table: quiet registers
    plain = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in ungated:
        if name in enabled:
            continue
        group = plain[re.sub(r"(\.g_\w+)\[\d+\]", r"\1[*]", register_base(name))]
        group[0] += 1
        group[1] += watts(name)
        group[2] += leaf_share(name)
        group[3] += pin_activity(name, "D")[0] / frequency
    quiet = sorted(((register, group) for register, group in plain.items()
                    if group[3] / group[0] <= arguments.rare),
                   key=lambda item: -(item[1][1] + item[1][2]))
    rows = []
    rest = [0, 0, 0.0, 0.0]
    for register, group in quiet:
        if group[0] < arguments.smallest:
            rest[0] += 1
            rest[1] += group[0]
            rest[2] += group[1]
            rest[3] += group[2]
            continue
        rows.append([register, group[0], mw(group[1]), mw(group[2]),
                     f"{group[3] / group[0] * 1000:.1f}"])
    if rest[0]:
        rows.append([f"{rest[0]} smaller registers", rest[1], mw(rest[2]), mw(rest[3]), ""])
    rows.append(["Total", sum(group[0] for _, group in quiet),
                 mw(sum(group[1] for _, group in quiet)),
                 mw(sum(group[2] for _, group in quiet)), ""])
    tables["quiet"] = table(
        f"Registers on ungated {clock_ports[0]} without an enable, whose D pins change in at most "
        f"{arguments.rare * 100:g}% of the cycles, are listed below with the mean D toggles of a "
        "flip-flop in 1,000 cycles. Generate indices are merged.",
        ["Register", "Flip-flops", "Flip-flops mW", "Leaf share mW", "D toggles"], rows)

    # ------------------------------------------------------------ table: macro clock pins
    rows = []
    charges = []
    view_now = 0.0
    view_selected = 0.0
    drivers_watts = 0.0
    for name in sorted(macros):
        pins = cells[name][1]
        clock_pins = sorted(pin for pin in pins if pin.startswith("clk"))
        toggles = sum(pin_activity(name, pin)[0] for pin in clock_pins)
        internal = power[name][1]
        charges.append(internal / toggles)
        for pin in clock_pins:
            select = 1 - pin_activity(name, "csb" + pin[len("clk"):])[1]
            share = internal * pin_activity(name, pin)[0] / toggles
            view_now += share
            view_selected += share * select
            if pins[pin] in driver:
                leaf = driver[pins[pin]][0]
                drivers_watts += watts(leaf)
                source = [f"{leaf} ({short(cells[leaf][0])})", mw(watts(leaf))]
            else:
                source = [f"port {pins[pin]}", ""]
            rows.append([name, pin, *source, percent(select), mw(share), mw(share * select)])
    rows.append(["Total", "", "", mw(drivers_watts), "", mw(view_now), mw(view_selected)])
    tables["macros"] = table(
        "The SRAM clock pins are listed below, in mW. The view's internal power over the "
        f"toggles of the clock pins gives {mean(charges) * 1e12:.2f} pJ an edge. Selected is the "
        "time csb is low, and the last column is the view's power if the pin saw edges in "
        "those cycles only.",
        ["Macro", "Pin", "Driver", "Driver mW", "Selected", "View mW", "If gated mW"], rows)

    order = ["kinds", "domains", "units", "registers", "enables", "quiet", "macros"]
    text = "".join(tables[key] for key in order).rstrip("\n") + "\n"
    if arguments.out:
        arguments.out.write_text(text)
    else:
        sys.stdout.write(text)
    print(f"power_breakdown: {len(cells)} netlist instances, {sum(physical.values())} physical "
          f"cells, {len(clock_cells)} clock cells, {len(flops)} clocked and {len(tied)} tied "
          f"flip-flops, every part within {SUM_TOLERANCE * 100:g}% of report.json",
          file=sys.stderr)


if __name__ == "__main__":
    main()
