#!/usr/bin/env python3
# ============================================================================
# fix_patch.py : metal-only fix of the SFD timeout on spare cells
# ============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict

import cone_patch as cp

SPARE = re.compile(r"spare_(c\d+_r\d+)_(\w+?)_\d+_\d+$")


# ---------------------------------------------------------------- netlists
def register_ends(netlist):
    """D-side endpoints of every register but the spares, and output ports."""
    ends = {}
    for (name, pin), net in netlist.endpoints().items():
        if name.startswith("spare_") or pin in ("CLK", "GATE", "SCD", "SCE"):
            continue
        if name == "port" and pin.startswith("scan_out"):
            continue
        ends[(name, pin)] = net
    return ends


def evaluate_cone(netlist, cells, leaf_value, override=None):
    """Bit-parallel values of a cone's nets, with override = (net, function)."""
    values = {}
    functions = {}
    for name in netlist.topological():
        if name not in cells:
            continue
        master, pins = netlist.insts[name]
        cell = netlist.lib[master]
        inputs = {}
        for pin, net in pins.items():
            if cell["pins"][pin]["direction"] != "input":
                continue
            if netlist.constant(net):
                inputs[pin] = cp.MASK if net.endswith("1") else 0
                continue
            if net not in values:
                values[net] = leaf_value(netlist.leaf_key(net)) if netlist.leaf_key(net) is not None else 0
            inputs[pin] = values[net]
        for pin, net in pins.items():
            spec = cell["pins"][pin]
            if spec["direction"] != "output":
                continue
            key = (master, pin)
            if key not in functions:
                functions[key] = cp.compile_function(spec["function"], set(cell["pins"]))
            values[net] = functions[key](inputs)
            if override and net == override[0]:
                values[net] = override[1](values[net]) & cp.MASK
    return values


def bus_bits(text):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", text)
    if not match:
        sys.exit(f"fix_patch: {text} is no bus range")
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{base}[{bit}]" for bit in range(low, high + 1)]


# ---------------------------------------------------------------- layout
def read_components(path):
    """Location in um and master of every component of a DEF."""
    places = {}
    with open(path) as channel:
        text = channel.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale)
    return places


def spare_clusters(places, netlist):
    """Free spares by cluster: every input on the cluster's tie net, output open."""
    clusters = defaultdict(lambda: defaultdict(list))
    for name, (master, x, y) in places.items():
        match = SPARE.match(name)
        if not match or "conb" in master or "sdfrtp" in master:
            continue
        pins = netlist.insts[name][1]
        cell = netlist.lib[netlist.insts[name][0]]
        tie = f"spare_{match.group(1)}_tie"
        inputs_tied = all(net == tie for pin, net in pins.items() if cell["pins"][pin]["direction"] == "input")
        output_open = all(pin not in pins or not netlist.loads.get(pins[pin])
                          for pin in cell["pins"] if cell["pins"][pin]["direction"] == "output")
        if inputs_tied and output_open:
            kind = master.split("__")[1]
            clusters[match.group(1)][kind].append((name, x, y))
    return clusters


def nearest_cluster(clusters, needs, point):
    best = None
    for cluster, kinds in clusters.items():
        if any(len(kinds.get(kind, [])) < count for kind, count in needs.items()):
            continue
        cells = [cell for cells in kinds.values() for cell in cells]
        cx = sum(cell[1] for cell in cells) / len(cells)
        cy = sum(cell[2] for cell in cells) / len(cells)
        distance = math.hypot(cx - point[0], cy - point[1])
        if best is None or distance < best[0]:
            best = (distance, cluster)
    if best is None:
        sys.exit(f"fix_patch: no cluster has the spares {needs}")
    return best


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="metal-only fix of the SFD timeout term")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--start", required=True, help="netlist of the routed start layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed start layout")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--zero", required=True, help="register bus whose zero value disables the term")
    parser.add_argument("--out", required=True)
    parser.add_argument("--nets", required=True, help="list of the nets whose pins change")
    args = parser.parse_args()

    lib = cp.read_liberty(args.lib)
    old = cp.Netlist(args.start, lib)
    new = cp.Netlist(args.new, lib)

    # Endpoints of the start against the patched synthesis
    old_ends = register_ends(old)
    new_ends = register_ends(new)
    missing = sorted(set(new_ends) - set(old_ends))
    if missing:
        sys.exit(f"fix_patch: {len(missing)} endpoints of the patched synthesis are not in the start, "
                 f"such as {missing[:3]}")
    # The zero value is one pattern in 256 at random, so the zero-test bits
    # are cleared together in half of the patterns.
    zero_bits = bus_bits(args.zero)
    half = cp.leaf_word(("bias", "zero"))
    for net in zero_bits:
        key = old.leaf_key(net)
        if key is None or key[0] != "reg" or new.leaf_key(net) != key:
            sys.exit(f"fix_patch: {net} is not the output of the same register in both netlists")
        cp.WORDS["/".join(key)] = cp.leaf_word(key) & half

    old_values = old.evaluate(cp.leaf_word)
    new_values = new.evaluate(cp.leaf_word)

    def word(values, netlist, net):
        if netlist.constant(net):
            return cp.MASK if net.endswith("1") else 0
        if net in values:
            return values[net]
        return cp.leaf_word(netlist.leaf_key(net))

    changed = sorted(end for end in new_ends
                     if word(old_values, old, old_ends[end]) != word(new_values, new, new_ends[end]))
    print(f"fix_patch: {len(new_ends)} endpoints compared on {cp.PATTERN_BITS} patterns, {len(changed)} differ")
    for name, pin in changed:
        print(f"fix_patch: changed {name}/{pin}")
    if not changed:
        sys.exit("fix_patch: no endpoint differs, so there is nothing to fix")

    # The zero test of the configuration bits, from their register outputs
    if len(zero_bits) != 8:
        sys.exit("fix_patch: the spare mapping is written for an 8-bit zero test")
    nonzero = 0
    for net in zero_bits:
        nonzero |= cp.leaf_word(old.leaf_key(net))

    # Every net of the changed cones is tried as the term: gated by the zero
    # test, all changed endpoints must take the new values and every other
    # endpoint that the net reaches must keep its own.
    cone_cells = set()
    for end in changed:
        cells, _ = old.cone(old_ends[end])
        cone_cells |= cells
    net_ends = defaultdict(set)
    for end, net in old_ends.items():
        cells, _ = old.cone(net)
        if cells & cone_cells:
            for cell in cells & cone_cells:
                for pin, cell_net in old.insts[cell][1].items():
                    net_ends[cell_net].add(end)
    checked = sorted({e for ends in net_ends.values() for e in ends})
    check_cells = set()
    for end in checked:
        cells, _ = old.cone(old_ends[end])
        check_cells |= cells

    def target(end):
        return word(new_values, new, new_ends[end]) if end in new_ends else word(old_values, old, old_ends[end])

    found = []
    for name in sorted(cone_cells):
        master, pins = old.insts[name]
        for pin, net in pins.items():
            if lib[master]["pins"][pin]["direction"] != "output":
                continue
            gated = evaluate_cone(old, check_cells, cp.leaf_word, (net, lambda value: value & nonzero))
            if all(word(gated, old, old_ends[end]) == target(end) for end in checked):
                found.append((net, name, pin))
    if not found:
        sys.exit("fix_patch: no single net gated by the zero test gives the patched function")
    found.sort(key=lambda item: len(old.loads[item[0]]))
    term, driver, driver_pin = found[0]
    loads = sorted(old.loads[term])
    print(f"fix_patch: {len(found)} nets carry the timeout term alone: {' '.join(net for net, _, _ in found)}")
    print(f"fix_patch: the term is {term}, driven by {driver}/{driver_pin} "
          f"({old.insts[driver][0]}), read by {' '.join(f'{n}/{p}' for n, p in loads)}")

    # Spare cells of the clusters nearest the logic
    places = read_components(args.def_file)
    clusters = spare_clusters(places, old)
    position = {name: (x, y) for name, (_, x, y) in places.items()}

    def driver_place(net):
        return position[old.driver[net][0]]

    low = zero_bits[:4]
    high = zero_bits[4:]
    groups = [
        ("low", {"nor2_2": 2, "nand2_2": 1}, centroid([driver_place(net) for net in low])),
        ("high", {"nor2_2": 2, "nand2_2": 1}, centroid([driver_place(net) for net in high])),
        ("gate", {"o21ai_2": 1, "inv_2": 1},
         centroid([position[driver]] + [position[name] for name, _ in loads])),
    ]
    taken = {}
    for group, needs, point in groups:
        distance, cluster = nearest_cluster(clusters, needs, point)
        taken[group] = {}
        for kind, count in needs.items():
            cells = sorted(clusters[cluster][kind],
                           key=lambda cell: (math.hypot(cell[1] - point[0], cell[2] - point[1]), cell[0]))
            taken[group][kind] = [cell[0] for cell in cells[:count]]
            clusters[cluster][kind] = [cell for cell in clusters[cluster][kind] if cell[0] not in taken[group][kind]]
        print(f"fix_patch: {group} cells in cluster {cluster}, {distance:.1f} um from their pins")

    # The gate: term and (low or high), as o21ai and an inverter
    prefix = "sfd_timeout_fix"
    cells = []
    for group, bits in (("low", low), ("high", high)):
        nor_a, nor_b = taken[group]["nor2_2"]
        nand = taken[group]["nand2_2"][0]
        cells.append((nor_a, {"A": bits[0], "B": bits[1], "Y": f"{prefix}_{group}_nor_a"}))
        cells.append((nor_b, {"A": bits[2], "B": bits[3], "Y": f"{prefix}_{group}_nor_b"}))
        cells.append((nand, {"A": f"{prefix}_{group}_nor_a", "B": f"{prefix}_{group}_nor_b",
                             "Y": f"{prefix}_{group}_any"}))
    gate = taken["gate"]["o21ai_2"][0]
    inverter = taken["gate"]["inv_2"][0]
    cells.append((gate, {"A1": f"{prefix}_low_any", "A2": f"{prefix}_high_any", "B1": term,
                         "Y": f"{prefix}_term_n"}))
    cells.append((inverter, {"A": f"{prefix}_term_n", "Y": f"{prefix}_term"}))
    moves = [(name, pin, f"{prefix}_term") for name, pin in loads]

    # Nets whose pins change: the configuration bits and the term gain or
    # lose pins, the new nets are made, and each used cluster's tie net
    # loses the inputs of its used spares.
    changed_nets = set(zero_bits) | {term}
    for name, pins in cells:
        changed_nets |= set(pins.values())
        changed_nets.add(f"spare_{SPARE.match(name).group(1)}_tie")

    with open(args.out, "w") as channel:
        channel.write("# generated by eco/fix_patch.py from the start layout and the patched synthesis; not edited by hand\n")
        channel.write(f"# term {term} from {driver}/{driver_pin}, gated by the zero test of {args.zero}\n")
        channel.write("set ::fix_cells {\n")
        for name, pins in cells:
            channel.write(f"  {{{name} {{{' '.join(f'{pin} {{{net}}}' for pin, net in pins.items())}}}}}\n")
        channel.write("}\nset ::fix_moves {\n")
        for name, pin, net in moves:
            channel.write(f"  {{{{{name}}} {pin} {{{net}}}}}\n")
        channel.write("}\nset ::fix_nets {\n")
        for net in sorted(changed_nets):
            channel.write(f"  {{{net}}}\n")
        channel.write("}\n")
    with open(args.nets, "w") as channel:
        for net in sorted(changed_nets):
            channel.write(net + "\n")

    # The patched start, evaluated again, must equal the patched synthesis
    # at every endpoint.
    for name, pins in cells:
        master, start_pins = old.insts[name]
        old.insts[name] = (master, dict(pins))
    for name, pin, net in moves:
        old.insts[name][1][pin] = net
    old.driver = {}
    old.loads = defaultdict(list)
    for name, (master, pins) in old.insts.items():
        for pin, net in pins.items():
            cell = lib.get(master)
            output = re.match(r"dout", pin) if cell is None else cell["pins"][pin]["direction"] == "output"
            if output:
                old.driver[net] = (name, pin)
            else:
                old.loads[net].append((name, pin))
    for port, direction in old.ports.items():
        if direction == "input":
            old.driver[port] = ("port", port)
    old._order = None
    patched_values = old.evaluate(cp.leaf_word)
    differ = [end for end in new_ends
              if word(patched_values, old, old_ends[end]) != word(new_values, new, new_ends[end])]
    if differ:
        sys.exit(f"fix_patch: the patched start differs from the patched synthesis at {len(differ)} endpoints, "
                 f"such as {differ[:3]}")
    print(f"fix_patch: the patched start equals the patched synthesis at all {len(new_ends)} endpoints "
          f"on {cp.PATTERN_BITS} patterns")
    print(f"fix_patch: {len(cells)} spare cells, {len(moves)} pins moved to the gated term, "
          f"{len(changed_nets)} nets whose pins change")


if __name__ == "__main__":
    main()
