#!/usr/bin/env python3
# ============================================================================
# fix_nets.py : pins and routed length of a fix's nets
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="pins and routed length of the nets of a fix")
    parser.add_argument("def_file")
    parser.add_argument("nets", help="net names, one a line")
    args = parser.parse_args()

    text = open(args.def_file).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    section = text[text.index("\nNETS"):text.index("END NETS")]
    entries = {match.group(1).replace("\\", ""): match.group(0)
               for match in re.finditer(r"^\s*- (\S+).*?;\s*$", section, flags=re.M | re.S)}

    print(f"{'net':34s} {'pins':>4s} {'routed um':>10s} {'box um':>8s}")
    total = 0.0
    for name in (line.strip() for line in open(args.nets) if line.strip()):
        if name not in entries:
            sys.exit(f"fix_nets: FAIL, no net {name} in {args.def_file}")
        head, _, wiring = entries[name].partition("+ ROUTED")
        if not wiring:
            sys.exit(f"fix_nets: FAIL, net {name} has no wiring")
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                if inst != "PIN"]
        length = 0
        for points in re.findall(r"(?:^|NEW)\s+\w+\s+((?:\(\s*[-\d*]+\s+[-\d*]+[^)]*\)\s*)+)", wiring):
            last = None
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    length += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
        xs = [places[inst][0] for inst, _ in pins]
        ys = [places[inst][1] for inst, _ in pins]
        box = max(xs) - min(xs) + max(ys) - min(ys)
        total += length / scale
        print(f"{name:34s} {len(pins):4d} {length / scale:10.1f} {box:8.1f}")
    print(f"fix_nets: {total:.1f} um routed on the listed nets")


if __name__ == "__main__":
    main()
