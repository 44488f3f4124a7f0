#!/usr/bin/env bash
# ============================================================================
# reset_sim.sh : four-state reset simulation of a netlist
# ============================================================================
#
# Usage: scripts/reset_sim.sh [--bad] NETLIST [WORK]
#
# NETLIST is a Verilog netlist of edrx, simulated as it is and with supplies
# if it has them, or a DEF that is first written out as one without them.
# With --bad, a copy with the enable flip-flop never reset is made from
# tests/cases/reset_sim_bad.tcl and the run passes only if the check fails on
# it. The simulator command comes from SIMULATE (it is given a file list with
# -f) and must simulate in four states. OPENROAD, LEFS and PDK_ROOT may be
# overridden. The exit status is 0 for a pass, 1 for an unknown output found
# and 2 for a check that could not run.

set -u

bad=0
if [ "${1:-}" = "--bad" ]; then
    bad=1
    shift
fi
netlist=${1:-}
work=${2:-build/ownchecks/reset}
here=$(cd "$(dirname "$0")/.." && pwd)

verdict() {
    echo "reset_sim: $*"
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
RESET_CASE=${RESET_CASE-$here/tests/cases/smoke}
export PDK_ROOT FLOW_HOME OPENROAD LEFS TIME_LIMIT SIMULATE RESET_CASE
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

for file in $cells/primitives.v $cells/sky130_fd_sc_hd.v $here/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv; do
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

# ---------------------------------------------------------------- faulty copy
if [ $bad -eq 1 ]; then
    copy=$work/reset_untied.v
    rm -f "$copy"
    RESET_INPUT=$(realpath "$netlist") RESET_LEFS="$LEFS" RESET_OUTPUT=$copy \
        timeout "$TIME_LIMIT" "$OPENROAD" -no_init -exit "$here/tests/cases/reset_sim_bad.tcl" \
        > "$work/reset_untied.log" 2>&1
    [ -s "$copy" ] || cannot_run "faulty copy not written (see $work/reset_untied.log)"
    echo "== $(grep -E '^tied:' "$work/reset_untied.log")"
    "$0" "$copy" "$work/untied"
    case $? in
        1) verdict "PASS, the check failed the copy of $netlist_name with the enable never reset, as it must" ;;
        0) verdict "FAIL, $netlist_name: the check passed the copy with the enable never reset"; exit 1 ;;
        *) cannot_run "the check could not run on the faulty copy" ;;
    esac
    exit 0
fi

rm -f "$work"/netlist.v "$work"/sim.log "$work"/files.f "$work"/sram_supplies.sv
start=$(date +%s)

# ---------------------------------------------------------------- netlist
source_netlist=$(realpath "$netlist")
if [ $kind = def ]; then
    for file in $LEFS; do
        [ -f "$file" ] || cannot_run "$file not found"
    done
    RESET_DEF=$source_netlist RESET_NETLIST=$work/netlist.v RESET_LEFS="$LEFS" \
        timeout "$TIME_LIMIT" "$OPENROAD" -no_init -exit "$here/scripts/reset_sim.tcl" \
        > "$work/netlist.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ ! -s "$work/netlist.v" ]; then
        tail -5 "$work/netlist.log"
        cannot_run "$netlist_name: netlist not written, status $status (see $work/netlist.log)"
    fi
    source_netlist=$work/netlist.v
fi
written=$(date +%s)

# ---------------------------------------------------------------- simulate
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

cat > "$work/files.f" <<END
+define+FUNCTIONAL
+define+UNIT_DELAY=
$power
-v $cells/primitives.v
-v $cells/sky130_fd_sc_hd.v
-v $sram
$here/scripts/reset_sim.sv
$source_netlist
END
if [ -n "$RESET_CASE" ]; then
    for file in "$RESET_CASE.stim" "$RESET_CASE.cmd"; do
        [ -f "$file" ] || cannot_run "$file not found"
    done
    echo "+stimulus=$RESET_CASE.stim" >> "$work/files.f"
    echo "+commands=$RESET_CASE.cmd" >> "$work/files.f"
fi

(cd "$work" && timeout "$TIME_LIMIT" $SIMULATE -f "$work/files.f") > "$work/sim.log" 2>&1
sim_status=$?
finished=$(date +%s)

# ---------------------------------------------------------------- report
grep -E '^reset: (both|rst_n|presetn)' "$work/sim.log"
printf "%-10s %-14s %8s %8s %14s  %s\n" kind output samples unknown "first (ns)" result
failures=0
while read -r _ kind name _ samples _ unknown _ first; do
    result=pass
    case $kind in
        control)
            if [ "$unknown" -ne 0 ] || [ "$samples" -eq 0 ]; then result=fail; fi ;;
        qualified)
            if [ "$unknown" -ne 0 ]; then result=fail; elif [ "$samples" -eq 0 ]; then result="pass, never qualified"; fi ;;
        anytime)
            result=reported ;;
    esac
    [ "$result" = fail ] && failures=$((failures + 1))
    [ "$unknown" -eq 0 ] && first=-
    printf "%-10s %-14s %8s %8s %14s  %s\n" "$kind" "$name" "$samples" "$unknown" "$first" "$result"
done < <(grep -E '^reset: (control|qualified|anytime) ' "$work/sim.log")
grep -E '^reset: (case|CORE_STATE) ' "$work/sim.log"
transfers=$(grep -E '^reset: transfers ' "$work/sim.log" | tail -1)
events=$(grep -E '^reset: events ' "$work/sim.log" | tail -1)
summary=$(grep -E '^reset: ended at ' "$work/sim.log" | tail -1)
echo "${transfers#reset: }"
echo "${events#reset: }"
echo "netlist $((written - start)) s, simulation $((finished - written)) s${summary:+, ${summary#reset: }}"

checked=$(grep -cE '^reset: (control|qualified) ' "$work/sim.log")
if [ -z "$summary" ] || [ "$checked" -ne 9 ]; then
    tail -5 "$work/sim.log"
    cannot_run "$netlist_name: simulation ended with status $sim_status before its report (see $work/sim.log)"
fi
if ! grep -qE '^reset: start unknown 1' "$work/sim.log"; then
    cannot_run "$netlist_name: the control outputs were known before the first reset, so the run did not start from X"
fi
if [ $failures -ne 0 ] || [ $sim_status -ne 0 ] || [[ $summary != *", 0 failures" ]]; then
    verdict "FAIL, $netlist_name: $failures outputs unknown after reset, $(sed -E 's/.* ([0-9]+) failures/\1/' <<< "$summary") failures in the testbench"
    exit 1
fi
verdict "PASS, $netlist_name: no control output unknown after reset, qualified data known"
