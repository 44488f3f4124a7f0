#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh : scan shift simulation of a stitched netlist
# ============================================================================
#
# Usage: scripts/scan_shift_sim.sh [--bad] NETLIST [WORK]
#
# NETLIST is a DEF or a Verilog netlist of edrx with stitched chains. A DEF is
# written out as Verilog first, and a Verilog netlist is simulated as it is,
# with supplies if it has them. With --bad, faulty copies of it are made from
# tests/cases/scan_shift_bad.tcl and the run passes only if the check fails on
# every one of them. The simulator command comes from SIMULATE (it is given a
# file list with -f), and OPENROAD, LEFS and PDK_ROOT may be overridden. The
# exit status is 0 for a pass, 1 for a fault found and 2 for a check that
# could not run.

set -u

bad=0
if [ "${1:-}" = "--bad" ]; then
    bad=1
    shift
fi
netlist=${1:-}
work=${2:-build/ownchecks/scan}
here=$(cd "$(dirname "$0")/.." && pwd)

verdict() {
    echo "scan_shift_sim: $*"
}
cannot_run() {
    verdict "FAIL, $*"
    exit 2
}

[ -n "$netlist" ] || cannot_run "no netlist given"
[ -f "$netlist" ] || cannot_run "netlist $netlist not found"
[ -n "${SIMULATE:-}" ] || cannot_run "no simulator command in SIMULATE"

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
OPENROAD=${OPENROAD:-openroad}
LEFS=${LEFS:-"$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $here/build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"}
TIME_LIMIT=${TIME_LIMIT:-900}
export PDK_ROOT FLOW_HOME OPENROAD LEFS TIME_LIMIT SIMULATE
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

for file in $LEFS $cells/primitives.v $cells/sky130_fd_sc_hd.v $here/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv; do
    [ -f "$file" ] || cannot_run "$file not found"
done

mkdir -p "$work"
work=$(cd "$work" && pwd)
netlist_name=$(basename "$netlist")

# ---------------------------------------------------------------- netlist kind
case $netlist in
    *.def) kind=def ;;
    *.v)   kind=verilog ;;
    *)     cannot_run "$netlist_name is neither a DEF (.def) nor a Verilog netlist (.v)" ;;
esac
supplies=0
if [ $kind = verilog ] && grep -q '\.VPWR(' "$netlist"; then
    supplies=1
fi

# ---------------------------------------------------------------- faulty copies
if [ $bad -eq 1 ]; then
    missed=()
    for fault in cut swap invert; do
        copy=$work/scan_$fault.v
        rm -f "$copy"
        SCAN_FAULT=$fault SCAN_NETLIST=$(realpath "$netlist") SCAN_LEFS="$LEFS" SCAN_OUTPUT=$copy \
            timeout "$TIME_LIMIT" "$OPENROAD" -no_init -exit "$here/tests/cases/scan_shift_bad.tcl" \
            > "$work/scan_$fault.log" 2>&1
        [ -s "$copy" ] || cannot_run "faulty copy '$fault' not written (see $work/scan_$fault.log)"
        echo "== $fault: $(grep -E "^$fault:" "$work/scan_$fault.log")"
        "$0" "$copy" "$work/$fault" | grep -vE ' pass$'
        status=${PIPESTATUS[0]}
        case $status in
            1) ;;
            0) missed+=("$fault passed") ;;
            *) cannot_run "the check could not run on the '$fault' copy" ;;
        esac
    done
    if [ ${#missed[@]} -ne 0 ]; then
        verdict "FAIL, $netlist_name: the check passed faulty copies (${missed[*]})"
        exit 1
    fi
    verdict "PASS, the check failed the cut, swapped and inverted copies of $netlist_name, as it must"
    exit 0
fi

rm -f "$work"/netlist.v "$work"/chains.* "$work"/trace.* "$work"/sim.log "$work"/sram_supplies.sv
start=$(date +%s)

# ---------------------------------------------------------------- trace
SCAN_WORK=$work SCAN_NETLIST=$(realpath "$netlist") SCAN_LEFS="$LEFS" \
    timeout "$TIME_LIMIT" "$OPENROAD" -no_init -exit "$here/scripts/scan_shift_sim.tcl" \
    > "$work/trace.log" 2>&1
status=$?
simulated=$(realpath "$netlist")
[ $kind = def ] && simulated=$work/netlist.v
if [ $status -ne 0 ] || [ ! -s "$work/chains.mem" ] || [ ! -s "$simulated" ] || [ ! -s "$work/trace.txt" ]; then
    tail -5 "$work/trace.log"
    cannot_run "$netlist_name: chain trace ended with status $status (see $work/trace.log)"
fi
traced=$(date +%s)

# ---------------------------------------------------------------- simulate
# The cell models are read as libraries so that only the testbench is a top.
# A netlist with supplies takes the models with power pins. The behavioural
# SRAM has none, so it gets a copy with vccd1 and vssd1 added, which the
# model leaves unused.
sram=$here/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
power=
if [ $supplies -eq 1 ]; then
    power=+define+USE_POWER_PINS
    sed 's/^module sky130_sram_1kbyte_1rw1r_32x256_8 (/&\n  inout  wire         vccd1,\n  inout  wire         vssd1,/' \
        "$sram" > "$work/sram_supplies.sv"
    grep -q vccd1 "$work/sram_supplies.sv" || cannot_run "no supply pins added to $sram"
    sram=$work/sram_supplies.sv
fi

cat > "$work/files.f" <<EOF
+define+FUNCTIONAL
+define+UNIT_DELAY=
$power
-v $cells/primitives.v
-v $cells/sky130_fd_sc_hd.v
-v $sram
$here/scripts/scan_shift_sim.sv
$simulated
+chains=$work/chains.mem
EOF

(cd "$work" && timeout "$TIME_LIMIT" $SIMULATE -f "$work/files.f") > "$work/sim.log" 2>&1
sim_status=$?
finished=$(date +%s)

# ---------------------------------------------------------------- report
printf "%-5s %-6s %7s %7s %11s %9s %7s %9s  %s\n" chain clock length latency first_known compared wrong inverted result
failures=0
for chain in $(seq 0 15); do
    read -r _ domain length latency _ < <(awk -v c="$chain" 'NR > 1 && $1 == c' "$work/chains.txt")
    note=$(awk -v c="$chain" 'NR > 1 && $1 == c { $1 = $2 = $3 = $4 = $5 = ""; sub(/^ +/, ""); print }' "$work/chains.txt")
    line=$(grep -E "^shift: chain $chain " "$work/sim.log" | tail -1)
    if [ -z "$line" ]; then
        printf "%-5s %-6s %7s %7s %11s %9s %7s %9s  %s\n" "$chain" "${domain:--}" "${length:--}" "${latency:--}" - - - - \
            "fail, not simulated${note:+, $note}"
        failures=$((failures + 1))
        continue
    fi
    known=$(sed -E 's/.* first_known (-?[0-9]+).*/\1/' <<< "$line")
    compared=$(sed -E 's/.* compared ([0-9]+).*/\1/' <<< "$line")
    wrong=$(sed -E 's/.* wrong ([0-9]+).*/\1/' <<< "$line")
    inverted=$(sed -E 's/.* inverted ([0-9]+).*/\1/' <<< "$line")
    walk=$(sed -E 's/.* walking_one_at (-?[0-9]+).*/\1/' <<< "$line")
    result=pass
    if [ -n "$note" ]; then
        result="fail, $note"
    elif [ "$wrong" -ne 0 ] || [ "$compared" -eq 0 ] || [ "$walk" -lt 0 ] || [ "$known" -ne "$latency" ]; then
        result=fail
        [ "$compared" -gt 0 ] && [ "$inverted" -eq "$compared" ] && result="fail, inverts"
        [ "$known" -ge 0 ] && [ "$known" -lt "$latency" ] && result="fail, known before the chain is filled"
        [ "$known" -lt 0 ] && result="fail, output never known"
    fi
    [ "$result" = pass ] || failures=$((failures + 1))
    printf "%-5s %-6s %7s %7s %11s %9s %7s %9s  %s\n" "$chain" "$domain" "$length" "$latency" "$known" "$compared" "$wrong" "$inverted" "$result"
done

grep '^fault:\|^pending:' "$work/trace.txt"
summary=$(grep -E '^shift: [0-9]+ cycles' "$work/sim.log" | tail -1)
echo "trace $((traced - start)) s, simulation $((finished - traced)) s${summary:+, ${summary#shift: }}"

faults=$(grep -c '^fault:' "$work/trace.txt")
flops=$(awk 'NR > 1 { sum += $3 } END { print sum }' "$work/chains.txt")
if [ "$faults" -ne 0 ]; then
    verdict "FAIL, $netlist_name: $failures of 16 chains failed, trace faults $faults"
    exit 1
fi
if [ -z "$summary" ]; then
    tail -5 "$work/sim.log"
    cannot_run "$netlist_name: simulation ended with status $sim_status and no summary (see $work/sim.log)"
fi
if [ $failures -ne 0 ] || [ $sim_status -ne 0 ]; then
    verdict "FAIL, $netlist_name: $failures of 16 chains failed the shift"
    exit 1
fi
verdict "PASS, $netlist_name: 16 chains of $flops flip-flops shift at their traced lengths"
