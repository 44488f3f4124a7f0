#!/usr/bin/env python3
# ============================================================================
# gate_clone_netlist.py : netlist copies with gate clones and a matched cell
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from gate_clones import BUFFER_MASTER, GATE_MASTER, INVERTER_MASTER, driver_map, read_netlist  # noqa: E402

LANE = "u_search.g_hyp[0].u_lane.u_clk_gate.u_cell"
OTHER_GATE = "u_search.g_group[0].u_clk_gate.u_cell"
ORPHAN = "u_search.g_hyp[5].u_lane.u_clk_gate.u_cell"
MATCHED = "clk_match_r012"
CLOCK_PORT = "clk"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}

parser = argparse.ArgumentParser(description="Copies of a hand-off netlist with two clones of the lane 0 gate and a matched cell")
parser.add_argument("netlist")
parser.add_argument("folder")
arguments = parser.parse_args()


# ---------------------------------------------------------------- netlist
with open(arguments.netlist) as handle:
    text = handle.read()
cells, assigns = read_netlist(arguments.netlist, "edrx")
drivers = driver_map(cells, assigns)

loads = {}
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if net and pin not in OUTPUT_PINS:
            loads.setdefault(net, []).append((name, pin))


def registers_below(net):
    count = 0
    for name, pin in loads.get(net, []):
        master, pins = cells[name]
        if BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master):
            count += registers_below(pins.get("X") or pins.get("Y"))
        elif pin == "CLK" and not GATE_MASTER.match(master):
            count += 1
    return count


def from_clock_port(net):
    for _ in range(64):
        if net == CLOCK_PORT:
            return True
        found = drivers.get(net, [])
        if len(found) != 1 or found[0][0] == "tie" or found[0][2] is None:
            return False
        net = found[0][2]
    return False


# ---------------------------------------------------------------- text edits
def net_pattern(net):
    name, _, bit = net.partition(" [")
    pattern = re.escape(name) + r"\s*"
    if bit:
        pattern += r"\[\s*" + re.escape(bit.rstrip("]")) + r"\s*\]\s*"
    return pattern


def cell_span(text, name):
    match = re.search(r"(?:(?<=\s)" + re.escape(name) + r"|" + re.escape("\\" + name) + r")\s+\(", text)
    if not match:
        sys.exit(f"gate_clone_netlist: cell {name} not found in the text")
    return match.start(), text.index(";", match.end())


def repin(text, name, pin, old_net, new_net):
    start, end = cell_span(text, name)
    statement, count = re.subn(r"\.\s*" + pin + r"\s*\(\s*" + net_pattern(old_net) + r"\)",
                               f".{pin}({new_net})", text[start:end])
    if count != 1:
        sys.exit(f"gate_clone_netlist: pin {pin} of {name} not on net {old_net}")
    return text[:start] + statement + text[end:]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# ---------------------------------------------------------------- lane 0 clones
# Each clone takes over a share of the branches below the gate's output.
lane_pins = cells[LANE][1]
lane_out = lane_pins["GCLK"]
branches = sorted(loads.get(lane_out, []))
if len(branches) < 3:
    sys.exit(f"gate_clone_netlist: {LANE} drives {len(branches)} branches, fewer than three")
share = len(branches) // 3


def branch_registers(taken):
    return sum(registers_below(cells[name][1].get("X") or cells[name][1].get("Y")) for name, _ in taken)


clones = [(f"{LANE}_r003", "sky130_fd_sc_hd__sdlclkp_4", "lane0_clone_r003_gclk", branches[share:2 * share]),
          (f"{LANE}_r005", "sky130_fd_sc_hd__sdlclkp_2", "lane0_clone_r005_gclk", branches[2 * share:])]
for clone, _master, output, taken in clones:
    for name, pin in taken:
        text = repin(text, name, pin, lane_out, output)
    print(f"gate_clone_netlist: {clone} takes {len(taken)} branches, {branch_registers(taken)} registers")
print(f"gate_clone_netlist: {LANE} keeps {share} branches, {branch_registers(branches[:share])} registers")

# ---------------------------------------------------------------- matched cell
# Half of the registers of the first ungated leaf net move below the matched cell.
leaf = None
for net in sorted(loads):
    registers = [(name, pin) for name, pin in loads[net]
                 if pin == "CLK" and not GATE_MASTER.match(cells[name][0]) and cells[name][0].startswith("sky130_fd_sc_hd__")]
    if len(registers) >= 4 and len(registers) == len(loads[net]) and from_clock_port(net):
        leaf = net
        break
if leaf is None:
    sys.exit("gate_clone_netlist: no leaf net of ungated registers found")
matched_out = f"{MATCHED}_gclk"
taken = registers[len(registers) // 2:]
for name, pin in taken:
    text = repin(text, name, pin, leaf, matched_out)
print(f"gate_clone_netlist: {MATCHED} takes {len(taken)} of the {len(registers)} registers on {leaf}")

# New nets are declared with the first wires, ahead of the cells that use them.
declarations = text.index("\n wire ") + 1
end = text.rindex("endmodule")
wires = "".join(f" wire {output};\n" for _, _, output, _ in clones)
wires += f" wire {MATCHED}_one;\n wire {MATCHED}_zero;\n wire {matched_out};\n"
head, body, tail = text[:declarations], text[declarations:end], text[end:]


def net_text(net):
    name, _, bit = net.partition(" [")
    return f"{name} [{bit}" if bit else (f"{name} " if name.startswith("\\") else name)


def gate_cell(master, name, clock, enable, test, output):
    return (f" {master} {escaped(name)} (.CLK({net_text(clock)}),\n"
            f"    .GATE({net_text(enable)}),\n    .SCE({net_text(test)}),\n    .GCLK({output}));\n")


# The first clone may take another clock, the second another enable or name.
def added_cells(first_clock=None, second_enable=None, second_name=None, matched_enable=f"{MATCHED}_one", matched_clock=leaf):
    (first, first_master, first_out, _), (second, second_master, second_out, _) = clones
    return (gate_cell(first_master, first, first_clock or lane_pins["CLK"], lane_pins["GATE"], lane_pins["SCE"], first_out)
            + gate_cell(second_master, second_name or second, lane_pins["CLK"], second_enable or lane_pins["GATE"],
                        lane_pins["SCE"], second_out)
            + f" sky130_fd_sc_hd__conb_1 {MATCHED}_tie (.HI({MATCHED}_one),\n    .LO({MATCHED}_zero));\n"
            + gate_cell("sky130_fd_sc_hd__sdlclkp_4", MATCHED, matched_clock, matched_enable, f"{MATCHED}_zero", matched_out))


# ---------------------------------------------------------------- copies
other_enable = cells[OTHER_GATE][1]["GATE"]
if other_enable == lane_pins["GATE"]:
    sys.exit(f"gate_clone_netlist: {OTHER_GATE} shares the lane gate's enable net")

# The unclocked clone hands its branches back to the original first, so
# that its registers keep their clock and the run reaches its end.
first_out = clones[0][2]
unclocked_body = body.replace(f"({first_out})", f"({lane_out})")

copies = {
    "clones_good": (body, added_cells()),
    "clone_other_enable": (body, added_cells(second_enable=other_enable)),
    "clone_orphan": (body, added_cells(second_name=f"{ORPHAN}_r005")),
    "clone_unclocked": (unclocked_body, added_cells(first_clock=f"{MATCHED}_zero")),
    "matched_untied": (body, added_cells(matched_enable=f"{MATCHED}_zero")),
    "matched_gated": (body, added_cells(matched_clock=lane_out)),
}
os.makedirs(arguments.folder, exist_ok=True)
for copy, (copy_body, copy_cells) in copies.items():
    with open(os.path.join(arguments.folder, f"{copy}.v"), "w") as handle:
        handle.write(head + wires + copy_body + copy_cells + tail)
    print(f"gate_clone_netlist: wrote {copy}.v")
