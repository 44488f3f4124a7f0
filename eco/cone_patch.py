#!/usr/bin/env python3
# ============================================================================
# cone_patch.py : functional patch between two syntheses of edrx
# ============================================================================
#
#   cone_patch.py --lib SLOW.lib --old START.v --new NEW.v --start START.v
#                 [--enumerate BUS ...] [--layout-port GLOB ...] --out PATCH.tcl
#
# OLD is the netlist of the routed start layout (its buffers, scan
# flip-flops and restructured logic as they stand in the database), NEW the
# synthesis of the changed RTL, START the netlist whose nets a cone may
# reuse. Registers keep their names in both, so the two are compared
# endpoint by endpoint (register inputs and output ports, less the ports
# that the layout alone drives), and the patch that the layout session
# applies is written as Tcl data: the new registers, the cells to add, the
# start pins that take a new net, and the leaves (register outputs,
# clock-gate outputs, ports, start nets) where the new logic meets the
# start.
#
# Both netlists are evaluated on the same 32,768 leaf patterns: random
# words, except that the buses named by --enumerate (the APB address and
# strobes) run through all their values together, so that a change seen at
# one address alone is found. A leaf that only the new netlist has (a new
# register) takes values of its own. An endpoint differs when its values do,
# or when its cone reads a new register, since a change that needs several
# leaves at once can hide from random patterns (two read data bits of the
# new register did). Cones that read other start leaves with the same values
# are reported as restructured and left as they are; the equivalence proofs
# of the layout decide them.

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict

PATTERN_BITS = 4096
MASK = (1 << PATTERN_BITS) - 1
ENUMERATED = {}
FIRST_BUS_BITS = 0
WORDS = {}


# ---------------------------------------------------------------- Liberty
def read_liberty(path):
    """Pins with direction and function for each cell; sequential cells marked."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as channel:
        for line in channel:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)
            if match:
                cell = {"pins": {}, "sequential": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)
                if match and pin is None:
                    pin = {"direction": None, "function": None}
                    cell["pins"][match.group(1)] = pin
                    pin_depth = depth
                elif re.match(r'(ff|latch|statetable)\s*\(', text) or "clock_gating_integrated_cell" in text:
                    cell["sequential"] = True
                elif pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match and depth == pin_depth + 1:
                        pin["function"] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def compile_function(text, inputs):
    """Liberty function as a Python function of bit-parallel input words."""
    expr = text.replace("!", "~").replace("+", "|").replace("*", "&").replace("'", "")
    expr = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']" if m.group(1) in inputs else m.group(1), expr)
    code = compile(expr, text, "eval")
    return lambda v: eval(code, {}, {"v": v}) & MASK


# ---------------------------------------------------------------- netlist
def read_netlist(path):
    """Ports with direction, and instances as (master, {pin: net})."""
    with open(path) as channel:
        text = channel.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    insts = {}
    token = r"(\\\S+|[\w$]+)"
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", text, flags=re.M | re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", body):
            if net.startswith("{"):
                bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = clean(net)
        insts[clean(name)] = (master, pins)
    return ports, insts


def read_wires(path):
    """Names of the nets of a netlist."""
    wires = set()
    with open(path) as channel:
        for line in channel:
            match = re.match(r"\s*wire\s+(?:\[\d+:\d+\]\s*)?(\\\S+|[\w$\[\].]+)\s*;", line)
            if match:
                wires.add(clean(match.group(1)))
    return wires


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path, lib):
        self.ports, self.insts = read_netlist(path)
        self.lib = lib
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.insts.items():
            cell = lib.get(master)
            for pin, net in pins.items():
                direction = cell["pins"][pin]["direction"] if cell and pin in cell["pins"] else None
                if cell is None:
                    direction = "output" if re.match(r"dout", pin) else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)

    def sequential(self, name):
        master = self.insts[name][0]
        cell = self.lib.get(master)
        return cell is None or cell["sequential"]

    def constant(self, net):
        return net in ("1'b0", "1'b1", "1'h0", "1'h1")

    def leaf_key(self, net):
        """The leaf that drives net, or None where a combinational cell does."""
        if self.constant(net):
            return ("const", net[-1])
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        if name == "port":
            return ("port", pin)
        master = self.insts[name][0]
        if self.sequential(name):
            return ("reg", name, pin)
        if master.startswith("sky130_fd_sc_hd__conb"):
            return ("const", "1" if pin == "HI" else "0")
        return None

    def endpoints(self):
        ends = {}
        for name, (master, pins) in self.insts.items():
            if not self.sequential(name):
                continue
            cell = self.lib.get(master)
            for pin, net in pins.items():
                if cell is None:
                    if re.match(r"dout", pin):
                        continue
                elif cell["pins"][pin]["direction"] != "input":
                    continue
                ends[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                ends[("port", port)] = port
        return ends

    def cone(self, net, stop=None):
        """Combinational cells and leaves behind net, cut at stop's nets."""
        cells = set()
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            key = self.leaf_key(net)
            if key is None and stop and net in stop:
                key = stop[net]
            if key is not None:
                leaves.add(key)
                continue
            name, _ = self.driver[net]
            cells.add(name)
            master, pins = self.insts[name]
            cell = self.lib[master]
            for pin, source in pins.items():
                if cell["pins"][pin]["direction"] == "input":
                    stack.append(source)
        return cells, leaves

    def evaluate(self, leaf_value, only=None):
        """Bit-parallel value of every net, leaves given by leaf_value(key);
        with only (a set of cells), of those cells' nets and their leaves."""
        values = {}
        functions = {}
        order = self.topological()
        if only is None:
            for net in self.driver:
                key = self.leaf_key(net)
                if key is not None:
                    values[net] = leaf_value(key)
        for name in order:
            if only is not None and name not in only:
                continue
            master, pins = self.insts[name]
            cell = self.lib[master]
            inputs = {}
            for pin in pins:
                if cell["pins"][pin]["direction"] != "input":
                    continue
                net = pins[pin]
                if self.constant(net):
                    inputs[pin] = MASK if net.endswith("1") else 0
                    continue
                if net not in values:
                    key = self.leaf_key(net)
                    values[net] = leaf_value(key) if key is not None else 0
                inputs[pin] = values[net]
            for pin, net in pins.items():
                spec = cell["pins"][pin]
                if spec["direction"] != "output":
                    continue
                if spec["function"] is None:
                    values[net] = leaf_value(("reg", name, pin))
                    continue
                fkey = (master, pin)
                if fkey not in functions:
                    functions[fkey] = compile_function(spec["function"], set(cell["pins"]))
                values[net] = functions[fkey](inputs)
        return values

    def topological(self):
        if getattr(self, "_order", None) is not None:
            return self._order
        state = {}
        order = []
        for start in self.insts:
            if self.sequential(start) or start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name):
                    continue
                state[name] = 1
                stack.append((name, True))
                master, pins = self.insts[name]
                cell = self.lib.get(master)
                if cell is None or master.startswith("sky130_fd_sc_hd__conb"):
                    continue
                for pin, net in pins.items():
                    if cell["pins"][pin]["direction"] != "input":
                        continue
                    driver = self.driver.get(net)
                    if driver and driver[0] != "port" and not self.sequential(driver[0]) and not state.get(driver[0]):
                        stack.append((driver[0], False))
        self._order = [name for name in order if not self.insts[name][0].startswith("sky130_fd_sc_hd__conb")]
        return self._order


def register_kind(master):
    """A register's kind without drive strength and scan: sdfrtp_2 is dfrtp."""
    return re.sub(r"__s(e?df)", r"__\1", re.sub(r"_\d+$", "", master))


def leaf_word(key):
    if key[0] == "const":
        return MASK if key[1] == "1" else 0
    if key[0] == "port" and key[1] in ENUMERATED:
        return ENUMERATED[key[1]]
    text = "/".join(key)
    if text not in WORDS:
        stream = b""
        count = 0
        while len(stream) * 8 < PATTERN_BITS:
            stream += hashlib.sha512(f"{text}/{count}".encode()).digest()
            count += 1
        WORDS[text] = int.from_bytes(stream, "little") & MASK
    return WORDS[text]


def enumerate_ports(names, ports):
    """Each enumerated port bit takes one bit of the pattern's index."""
    global PATTERN_BITS, MASK, FIRST_BUS_BITS
    bits = []
    for index, name in enumerate(names):
        found = sorted((p for p in ports if p == name or re.match(rf"{re.escape(name)}\[\d+\]$", p)),
                       key=lambda p: int(re.search(r"\[(\d+)\]$", p).group(1)) if "[" in p else 0)
        if not found:
            sys.exit(f"cone_patch: no input port {name} to enumerate")
        bits += found
        if index == 0:
            FIRST_BUS_BITS = len(found)
    PATTERN_BITS = max(4096, 1 << len(bits))
    MASK = (1 << PATTERN_BITS) - 1
    for position, port in enumerate(bits):
        word = 0
        block = 1 << position
        pattern = (1 << block) - 1
        period = block * 2
        unit = pattern << block
        full = 0
        for start in range(0, PATTERN_BITS, period):
            full |= unit << start
        ENUMERATED[port] = full & MASK
    print(f"cone_patch: {PATTERN_BITS} patterns, {len(bits)} port bits enumerated")


def pass_leaves(name, bits, enumerated):
    """Leaf words of a later pass: the enumerated ports as given, every other
    leaf drawn anew under the pass's name."""
    mask = (1 << bits) - 1
    cache = {}

    def leaf(key):
        if key[0] == "const":
            return mask if key[1] == "1" else 0
        if key[0] == "port" and key[1] in enumerated:
            return enumerated[key[1]]
        text = name + "/" + "/".join(key)
        if text not in cache:
            stream = b""
            count = 0
            while len(stream) * 8 < bits:
                stream += hashlib.sha512(f"{text}/{count}".encode()).digest()
                count += 1
            cache[text] = int.from_bytes(stream, "little") & mask
        return cache[text]

    return leaf


def conditioned_pass(old, new, positions, bits=4096):
    """Both netlists again on 4,096 patterns: the enumerated ports cycle
    through their values at the given patterns, every other leaf is drawn
    anew. A select that is right only on the few first patterns of its
    address is found out here, where the registers take many values."""
    global PATTERN_BITS, MASK
    saved = (PATTERN_BITS, MASK)
    mask = (1 << bits) - 1
    enumerated = {}
    for port, word in ENUMERATED.items():
        value = 0
        for k in range(bits):
            if (word >> positions[k % len(positions)]) & 1:
                value |= 1 << k
        enumerated[port] = value
    leaf = pass_leaves("again", bits, enumerated)

    PATTERN_BITS, MASK = bits, mask
    try:
        return old.evaluate(leaf), new.evaluate(leaf), leaf, mask
    finally:
        PATTERN_BITS, MASK = saved


def full_pass(old, new, old_cells, new_cells, rounds=8):
    """The two netlists' given cones again on every pattern of the first
    pass repeated in eight rounds, each round with every other leaf drawn
    anew: a select must hold at every address and strobe with many register
    values, not only where the endpoints differ."""
    global PATTERN_BITS, MASK
    saved = (PATTERN_BITS, MASK)
    bits = PATTERN_BITS * rounds
    mask = (1 << bits) - 1
    enumerated = {}
    for port, word in ENUMERATED.items():
        value = 0
        for round_index in range(rounds):
            value |= word << (round_index * PATTERN_BITS)
        enumerated[port] = value
    leaf = pass_leaves("rounds", bits, enumerated)

    PATTERN_BITS, MASK = bits, mask
    try:
        return old.evaluate(leaf, old_cells), new.evaluate(leaf, new_cells), leaf, mask
    finally:
        PATTERN_BITS, MASK = saved


# ---------------------------------------------------------------- patch
def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="functional patch between two syntheses")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--start", required=True, help="netlist of the start layout, whose nets a cone may reuse")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layout-port", action="append", default=[],
                        help="output port that the layout drives and the RTL ties off (scan outputs)")
    parser.add_argument("--enumerate", action="append", default=[],
                        help="input port or bus whose values all patterns run through, in order")
    args = parser.parse_args()

    lib = read_liberty(args.lib)
    old = Netlist(args.old, lib)
    new = Netlist(args.new, lib)
    if set(old.ports) != set(new.ports):
        sys.exit("cone_patch: the two netlists have different ports")
    enumerate_ports(args.enumerate, new.ports)

    lib = read_liberty(args.lib)
    old = Netlist(args.old, lib)
    new = Netlist(args.new, lib)
    if set(old.ports) != set(new.ports):
        sys.exit("cone_patch: the two netlists have different ports")

    old_values = old.evaluate(leaf_word)
    new_values = new.evaluate(leaf_word)
    old_ends = old.endpoints()
    new_ends = new.endpoints()

    removed_regs = sorted({name for name, _ in old_ends if name != "port"} -
                          {name for name, _ in new_ends if name != "port"})
    if removed_regs:
        sys.exit(f"cone_patch: registers of the start are gone: {' '.join(removed_regs[:10])}")

    new_regs = sorted({name for name, _ in new_ends if name != "port" and name not in old.insts})
    changed = []
    restructured = []
    words = {}
    layout_ports = {end for end in new_ends if end[0] == "port" and
                    any(fnmatch.fnmatchcase(end[1], pattern) for pattern in args.layout_port)}
    for end, net in sorted(new_ends.items()):
        name, pin = end
        if end in layout_ports:
            continue
        if name != "port" and name in new_regs:
            changed.append(end)
            continue
        if end not in old_ends:
            sys.exit(f"cone_patch: {name}/{pin} has no counterpart in the start netlist")
        if name != "port" and register_kind(old.insts[name][0]) != register_kind(new.insts[name][0]):
            sys.exit(f"cone_patch: register {name} changed its kind of cell")
        _, new_leaves = new.cone(net)
        _, old_leaves = old.cone(old_ends[end])
        new_word = new_values.get(net, leaf_word(new.leaf_key(net)) if new.leaf_key(net) else 0)
        old_word = old_values.get(old_ends[end], 0)
        if new.constant(net):
            new_word = MASK if net.endswith("1") else 0
        if old.constant(old_ends[end]):
            old_word = MASK if old_ends[end].endswith("1") else 0
        reads_new = any(leaf[0] == "reg" and leaf[1] in new_regs for leaf in new_leaves)
        if new_word != old_word or reads_new:
            changed.append(end)
            words[end] = (new_word, old_word, new_leaves)
        elif new_leaves != old_leaves:
            restructured.append(end)

    # Small patches: where the new function is the old one with a new
    # register chosen in its place (new = s ? b : old) or a term taken away
    # (new = old & !s), for a new register b and a select s, the endpoint
    # keeps its old cone and takes one gate more, and only the select's cone
    # is copied. A select is a net of the new netlist, or two of them (or
    # ports) in one gate; a select that serves an earlier endpoint is tried
    # first, so that endpoints share it.
    comb_nets = [(word, net) for net, word in new_values.items()
                 if new.leaf_key(net) is None and net in new.driver and word not in (0, MASK)]
    gates = {0: "and", 1: "and_b", 2: "b_and", 3: "nor"}

    def select_word(select):
        if select[0] == "net":
            return new_values[select[1]]
        a, b, polarity = select[1], select[2], select[3]
        x = word_of(a)
        y = word_of(b)
        return [x & y, x & ~y, ~x & y, ~x & ~y][polarity] & MASK

    def word_of(net):
        if net in new.ports:
            return leaf_word(("port", net))
        return new_values[net]

    def cone_nets(end):
        nets = set()
        cells, _ = new.cone(new_ends[end])
        for name in cells:
            nets.update(net for net in new.insts[name][1].values() if net in new_values)
        nets.update(port for port, direction in new.ports.items() if direction == "input")
        return sorted(nets)

    differ_all = 0
    for end in changed:
        if end[0] not in new_regs and end[0] != "port" and end in words:
            differ_all |= (words[end][0] ^ words[end][1]) & MASK
    # The second pass holds the first enumerated bus (the address) at each
    # value where an endpoint differs and runs the other enumerated ports
    # through all their values, so that a select is tried on every strobe at
    # that address with many register values.
    address_mask = (1 << FIRST_BUS_BITS) - 1
    addresses = {p & address_mask for p in range(PATTERN_BITS) if (differ_all >> p) & 1}
    positions = [p for p in range(PATTERN_BITS) if (p & address_mask) in addresses][:512]
    if positions:
        old_again, new_again, leaf_again, mask_again = conditioned_pass(old, new, positions)
        print(f"cone_patch: a second pass of 4096 patterns on the {len(positions)} patterns "
              f"of the {len(addresses)} addresses where endpoints differ")

    glue_ends = [end for end in changed if end[0] not in new_regs and end[0] != "port" and end in words]
    old_cells = set()
    new_cells = set()
    for end in glue_ends:
        old_cells |= old.cone(old_ends[end])[0]
        new_cells |= new.cone(new_ends[end])[0]
    old_full, new_full, leaf_full, mask_full = full_pass(old, new, old_cells, new_cells)
    print(f"cone_patch: a third pass of {PATTERN_BITS * 8} patterns on the cones of {len(glue_ends)} endpoints")

    def word_full(net, values, netlist):
        if net in values:
            return values[net]
        key = netlist.leaf_key(net)
        return leaf_full(key) if key is not None else 0

    def select_full(select):
        if select[0] == "net":
            return word_full(select[1], new_full, new)
        x = word_full(select[1], new_full, new)
        y = word_full(select[2], new_full, new)
        return [x & y, x & ~y, ~x & y, ~x & ~y][select[3]] & mask_full

    def word_again(net):
        if net in new.ports:
            return leaf_again(("port", net))
        return new_again[net]

    def select_again(select):
        if select[0] == "net":
            return new_again[select[1]]
        x = word_again(select[1])
        y = word_again(select[2])
        return [x & y, x & ~y, ~x & y, ~x & ~y][select[3]] & mask_again

    glue = {}
    selects = []
    for end in changed:
        if end[0] in new_regs or end[0] == "port" or end not in words:
            continue
        new_word, old_word, new_leaves = words[end]
        new_again_word = new_again[new_ends[end]]
        old_again_word = old_again[old_ends[end]]
        bits = [leaf for leaf in sorted(new_leaves) if leaf[0] == "reg" and leaf[1] in new_regs]
        if len(bits) == 1:
            bit = leaf_word(bits[0])
            bit_again = leaf_again(bits[0])
            differ = (new_word ^ old_word) & MASK
            differ_again = (new_again_word ^ old_again_word) & mask_again

            def fits(select_word_value):
                return differ & ~select_word_value & MASK == 0 and (new_word ^ bit) & select_word_value & MASK == 0

            new_full_word = word_full(new_ends[end], new_full, new)
            old_full_word = word_full(old_ends[end], old_full, old)
            bit_full = leaf_full(bits[0])
            differ_full = (new_full_word ^ old_full_word) & mask_full

            def fits_again(select):
                value = select_again(select)
                if differ_again & ~value & mask_again or (new_again_word ^ bit_again) & value & mask_again:
                    return False
                value = select_full(select)
                return differ_full & ~value & mask_full == 0 and (new_full_word ^ bit_full) & value & mask_full == 0

            found = next((select for select in selects if fits(select_word(select)) and fits_again(select)), None)
            if found is None:
                found = next((("net", net) for net in cone_nets(end)
                              if net in new_values and net not in new.ports and new.leaf_key(net) is None
                              and fits(new_values[net]) and fits_again(("net", net))), None)
            if found is None:
                candidates = cone_nets(end)
                for i, a in enumerate(candidates):
                    x = word_of(a)
                    for b in candidates[i + 1:]:
                        y = word_of(b)
                        for polarity, value in enumerate((x & y, x & ~y, ~x & y, ~x & ~y)):
                            if fits(value & MASK) and fits_again(("pair", a, b, polarity)):
                                found = ("pair", a, b, polarity)
                                break
                        if found:
                            break
                    if found:
                        break
            if found is not None:
                if found not in selects:
                    selects.append(found)
                glue[end] = ("mux", found, bits[0])
                continue
        if old_word & ~new_word & MASK and not new_word & ~old_word & MASK:
            new_full_word = word_full(new_ends[end], new_full, new)
            old_full_word = word_full(old_ends[end], old_full, old)
            for net in cone_nets(end):
                if net in new.ports or net not in new_values or new.leaf_key(net) is not None:
                    continue
                word = new_values[net]
                if old_word & ~word & MASK == new_word and old_again_word & ~new_again[net] & mask_again == new_again_word \
                        and old_full_word & ~word_full(net, new_full, new) & mask_full == new_full_word:
                    glue[end] = ("and_not", ("net", net), None)
                    break
    print(f"cone_patch: {len(glue)} endpoints take one gate on their old cone, with {len(selects)} selects; "
          f"{len([e for e in changed if e not in glue and e[0] not in new_regs])} take their whole new cone")

    # Logic that the start netlist has already: a net of the new cones whose
    # value on every pattern equals that of a start net is taken from there.
    start_nets = read_wires(args.start)
    old_nets = {}
    for net, (name, pin) in old.driver.items():
        if name == "port" or old.sequential(name) or net not in old_values or net not in start_nets:
            continue
        word = old_values[net]
        if word in (0, MASK):
            continue
        old_nets.setdefault(word, net)
    # Only nets inside the changed cones are looked at, and a match must read
    # the same leaves as well, so that a net that is rarely 1 is never taken
    # for another. Constants come only from tie cells.
    changed_old = {old_ends[end] for end in changed if end in old_ends}
    inside = set()
    for end in changed:
        cone_cells, _ = new.cone(new_ends[end])
        for name in cone_cells:
            for pin, net in new.insts[name][1].items():
                inside.add(net)
    stop = {}
    for net in sorted(inside):
        word = new_values.get(net)
        if word is None or new.leaf_key(net) is not None or net not in new.driver:
            continue
        match = old_nets.get(word)
        if match is None or match in changed_old:
            continue
        if new.cone(net)[1] == old.cone(match)[1]:
            stop[net] = ("net", match)

    # Cones of the changed endpoints, cut at leaves; a glued endpoint takes
    # the cone of its term alone
    cells = set()
    leaves = {}
    roots = {}
    for end in changed:
        if end in glue:
            select = glue[end][1]
            roots[end] = [select[1]] if select[0] == "net" else [net for net in select[1:3] if net not in new.ports]
        else:
            roots[end] = [new_ends[end]]
        for root in roots[end]:
            cone_cells, _ = new.cone(root, stop)
            cells |= cone_cells
    for name in new_regs:
        cells.add(name)
    nets = set()
    for name in cells:
        nets.update(new.insts[name][1].values())
    for end in changed:
        nets.update(roots[end])
        for select in ([glue[end][1]] if end in glue else []):
            if select[0] == "pair":
                nets.update(net for net in select[1:3] if net in new.ports)
    internal = set()
    for net in nets:
        key = new.leaf_key(net)
        if key is None and net in stop:
            key = stop[net]
        if key is not None and not (key[0] == "reg" and key[1] in new_regs):
            leaves[net] = key
        else:
            internal.add(net)

    # One gate for each glued endpoint, between its old net and its term,
    # and one for each select made of two nets
    glue_cells = []
    endpoint_nets = {}
    select_nets = {}
    select_masters = {0: ("sky130_fd_sc_hd__and2_1", "A", "B"), 1: ("sky130_fd_sc_hd__and2b_1", "B", "A_N"),
                      2: ("sky130_fd_sc_hd__and2b_1", "A_N", "B"), 3: ("sky130_fd_sc_hd__nor2_1", "A", "B")}
    for index, select in enumerate(selects):
        if select[0] == "net":
            select_nets[select] = select[1]
            continue
        _, a, b, polarity = select
        master, pin_a, pin_b = select_masters[polarity]
        out = f"eco_select_{index}"
        internal.add(out)
        output_pin = "Y" if master.endswith("nor2_1") else "X"
        glue_cells.append((f"eco_select_cell_{index}", master, {pin_a: a, pin_b: b, output_pin: out}))
        select_nets[select] = out
    for index, end in enumerate(sorted(glue)):
        kind, select, leaf = glue[end]
        old_net = f"eco_old_{index}"
        out_net = f"eco_glue_{index}"
        leaves[old_net] = ("pin", end[0], end[1])
        internal.add(out_net)
        if kind == "mux":
            bit_net = new.insts[leaf[1]][1][leaf[2]]
            glue_cells.append((f"eco_glue_cell_{index}", "sky130_fd_sc_hd__mux2_1",
                               {"A0": old_net, "A1": bit_net, "S": select_nets[select], "X": out_net}))
        else:
            glue_cells.append((f"eco_glue_cell_{index}", "sky130_fd_sc_hd__and2b_1",
                               {"A_N": select_nets.get(select, select[1]), "B": old_net, "X": out_net}))
        endpoint_nets[end] = out_net
    for end in changed:
        endpoint_nets.setdefault(end, new_ends[end])

    # Tcl data for the layout session
    lines = [
        "# generated by eco/cone_patch.py from the start netlist and the new synthesis; not edited by hand",
        f"# start netlist {args.old}",
        f"# new netlist   {args.new}",
        f"# endpoints compared {len(new_ends)}, changed {len(changed)}, new registers {len(new_regs)}, "
        f"cells {len(cells) + len(glue_cells)}, of them one-gate terms {len(glue_cells)}, leaves {len(leaves)}",
        f"# read other leaves with the same values, left as they are: {len(restructured)}",
    ]
    lines.append("set ::eco_new_registers {")
    for name in new_regs:
        lines.append("  " + tcl_word(name))
    lines.append("}")
    lines.append("set ::eco_cells {")
    for name in sorted(cells):
        master, pins = new.insts[name]
        pin_list = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{tcl_word(name)} {master} {{{pin_list}}}}}")
    for name, master, pins in glue_cells:
        pin_list = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{tcl_word(name)} {master} {{{pin_list}}}}}")
    lines.append("}")
    lines.append("set ::eco_endpoints {")
    for name, pin in changed:
        if name in new_regs:
            continue
        lines.append(f"  {{{tcl_word(name)} {pin} {tcl_word(endpoint_nets[(name, pin)])}}}")
    lines.append("}")
    lines.append("set ::eco_leaves {")
    for net, key in sorted(leaves.items()):
        lines.append(f"  {tcl_word(net)} {{{' '.join(tcl_word(part) for part in key)}}}")
    lines.append("}")
    lines.append("set ::eco_internal_nets {")
    for net in sorted(internal):
        lines.append("  " + tcl_word(net))
    lines.append("}")
    with open(args.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")

    print(f"cone_patch: {len(restructured)} endpoints read other leaves with the same values on every pattern, left as they are")
    print(f"cone_patch: {len(new_ends)} endpoints compared, {len(changed)} differ "
          f"({len(new_regs)} new registers), {len(cells)} cells in their cones, {len(leaves)} leaf nets")
    for name, pin in changed:
        if name not in new_regs:
            print(f"cone_patch: changed {name}/{pin}")
    for name, pin in restructured:
        print(f"cone_patch: restructured {name}/{pin}")


if __name__ == "__main__":
    main()
