# ============================================================================
# views_compare.py : timing model against flat timing at the ports
# ============================================================================

import csv
import fnmatch
import sys
from pathlib import Path

folder = Path(sys.argv[1])
corners = sys.argv[2:] or ["ss_100C_1v60", "ff_n40C_1v95"]

# ---------------------------------------------------------------- arcs
# Each kind of port arc is read from the slack at its ports: setup and hold
# at the inputs, late and early clock to output at the outputs.
INPUTS = ["sample_*", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*"]
OUTPUTS = ["rx_*", "apb_prdata*", "apb_pready", "apb_pslverr"]
KINDS = [
    ("input setup", INPUTS, "input", ["setup_rise", "setup_fall"]),
    ("input hold", INPUTS, "input", ["hold_rise", "hold_fall"]),
    ("clock to output, late", OUTPUTS, "output", ["setup_rise", "setup_fall"]),
    ("clock to output, early", OUTPUTS, "output", ["hold_rise", "hold_fall"]),
]


def read_table(path):
    if not path.is_file():
        sys.exit(f"views_compare: no table {path}")
    with path.open() as source:
        return {row["port"]: row for row in csv.DictReader(source, delimiter="\t")}


def slack(row, column):
    value = row[column]
    return None if value == "-" else float(value)


failures = []


def compare(label, corner, test, reference):
    print(f"{label} at {corner} (ns)\n")
    print(f"  {'Arc':<24}{'Ports':>6}{'Largest':>10}{'Mean':>9}  Port of the largest")
    for name, patterns, direction, columns in KINDS:
        ports = sorted(port for port, row in reference.items()
                       if row["direction"] == direction
                       and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns))
        if not ports:
            failures.append(f"{corner} {name}: no port in the reference table")
            continue
        differences = []
        for port in ports:
            if port not in test:
                failures.append(f"{corner} {name}: {port} missing")
                continue
            for column in columns:
                want = slack(reference[port], column)
                got = slack(test[port], column)
                if want is None and got is None:
                    continue
                if want is None or got is None:
                    failures.append(f"{corner} {name}: {port} {column} timed on one side only")
                    continue
                differences.append((got - want, port))
        if not differences:
            failures.append(f"{corner} {name}: no timed arc")
            continue
        largest, at = max(differences, key=lambda entry: abs(entry[0]))
        mean = sum(entry[0] for entry in differences) / len(differences)
        print(f"  {name:<24}{len(ports):>6}{largest:>+10.3f}{mean:>+9.3f}  {at}")
    print()


# ---------------------------------------------------------------- corners
# A positive difference means more slack on the test side than on the
# reference side.
for corner in corners:
    flat = read_table(folder / f"flat_{corner}.tsv")
    model = read_table(folder / f"model_{corner}.tsv")
    signoff = read_table(folder / f"signoff_{corner}.tsv")
    compare("Model less flat timing, both with the standalone constraints", corner, model, flat)
    compare("Standalone constraints less the sign-off constraints, flat", corner, flat, signoff)

if failures:
    print("views_compare: FAIL")
    for line in failures[:40]:
        print(f"  {line}")
    sys.exit(1)
print("views_compare: every port arc timed on both sides")
