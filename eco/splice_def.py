#!/usr/bin/env python3
# ============================================================================
# splice_def.py : new wiring of the fixed nets into the start DEF
# ============================================================================

import argparse
import re
import sys


def section(text, name):
    """Start and end offsets of a DEF section's entries, and its count line."""
    match = re.search(rf"^{name} (\d+) ;\n", text, flags=re.M)
    if not match:
        sys.exit(f"splice_def: no {name} section")
    end = text.index(f"\nEND {name}", match.end())
    return match, match.end(), end + 1


def entries(body):
    """Entries of a section body by name, in order, each with its text."""
    found = []
    for match in re.finditer(r"^\s*- (\S+).*?;\s*$\n?", body, flags=re.M | re.S):
        found.append((match.group(1), match.group(0)))
    return found


def main():
    parser = argparse.ArgumentParser(description="splice the routed fix nets into the start DEF")
    parser.add_argument("--start", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--nets", required=True, help="nets whose pins change, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = open(args.start).read()
    scratch = open(args.scratch).read()
    wanted = [line.strip() for line in open(args.nets) if line.strip()]
    escaped = {name: re.sub(r"([\[\]])", r"\\\1", name) for name in wanted}

    # Fix nets of the scratch session, each of them routed
    _, body_start, body_end = section(scratch, "NETS")
    routed = {name: text for name, text in entries(scratch[body_start:body_end])}
    new_text = {}
    for name in wanted:
        text = routed.get(escaped[name], routed.get(name))
        if text is None:
            sys.exit(f"splice_def: net {name} is not in the scratch DEF")
        if "+ ROUTED" not in text:
            sys.exit(f"splice_def: net {name} has no wiring in the scratch DEF")
        new_text[escaped[name]] = text

    # Vias that the new wiring uses and the start does not define
    count_match, vias_start, vias_end = section(start, "VIAS")
    start_vias = dict(entries(start[vias_start:vias_end]))
    _, scratch_vias_start, scratch_vias_end = section(scratch, "VIAS")
    scratch_vias = dict(entries(scratch[scratch_vias_start:scratch_vias_end]))
    added_vias = []
    for text in new_text.values():
        for via in re.findall(r"\)\s+(\w+)\s*(?=\n|$)", text):
            if via in scratch_vias and via not in start_vias and via not in added_vias:
                added_vias.append(via)
    if added_vias:
        start = (start[:count_match.start()] + f"VIAS {len(start_vias) + len(added_vias)} ;\n" +
                 start[vias_start:vias_end] + "".join(scratch_vias[via] for via in added_vias) + start[vias_end:])

    # Replace the start's entries of the fix nets, and add the new nets last
    count_match, body_start, body_end = section(start, "NETS")
    start_nets = entries(start[body_start:body_end])
    names = {name for name, _ in start_nets}
    body = []
    replaced = 0
    for name, text in start_nets:
        if name in new_text:
            body.append(new_text[name])
            replaced += 1
        else:
            body.append(text)
    added = [name for name in new_text if name not in names]
    body.extend(new_text[name] for name in added)
    out = (start[:count_match.start()] + f"NETS {len(start_nets) + len(added)} ;\n" + "".join(body) +
           start[body_end:])
    with open(args.out, "w") as channel:
        channel.write(out)
    print(f"splice_def: {replaced} nets of the start rewired, {len(added)} new nets, {len(added_vias)} vias added; "
          f"{len(start_nets) - replaced} nets as in the start")


if __name__ == "__main__":
    main()
