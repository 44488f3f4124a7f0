#!/usr/bin/env bash
# ============================================================================
# equivalence.sh : eqcheck proof of a netlist against the RTL
# ============================================================================
#
# Usage: tools/equivalence.sh [--bad] NETLIST WORK
# EQUIV_DESIGN names the design description whose RTL is the reference
# (design.json by default).

set -u

bad=0
if [ "${1:-}" = "--bad" ]; then
    bad=1
    shift
fi
netlist=${1:-}
work=${2:-build/equiv/run}
here=$(cd "$(dirname "$0")/.." && pwd)

verdict() {
    echo "equivalence: $*"
}
cannot_run() {
    verdict "FAIL, $*"
    exit 2
}

# ---------------------------------------------------------------- inputs
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
SRAM=sky130_sram_1kbyte_1rw1r_32x256_8
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET:-900}
stages=${EQUIV_STAGES:-$here/build/synth/stages}
libs=${EQUIV_LIBS:-"$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $here/build/kit/${SRAM}_TT_1p8V_25C.lib"}
lefs=${EQUIV_LEFS:-"$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $here/build/kit/$SRAM.lef"}
design=${EQUIV_DESIGN:-design.json}
rtl=$(cd "$here" && python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))") \
    || cannot_run "no RTL list in $design"

[ -n "$netlist" ] || cannot_run "no netlist given"
[ -f "$netlist" ] || cannot_run "netlist $netlist not found"
for file in $libs; do
    [ -f "$file" ] || cannot_run "$file not found"
done
for tool in gatesyn laypnr eqcheck tclsh; do
    command -v $tool > /dev/null || cannot_run "$tool not found"
done

# eqcheck refuses a path through a symbolic link, and inputs in its working
# folder, so it runs in the real folder with its inputs in in/ below it.
mkdir -p "$work"
work=$(realpath "$work")
netlist=$(realpath "$netlist")
name=$(basename "$netlist")
rm -rf "$work/in" "$work"/eqcheck.work.* "$work/report.json" "$work/eqcheck.log" "$work/physical.txt"
mkdir -p "$work/in"

# ---------------------------------------------------------------- reference
# scan_out is tied low in the RTL and carries the chains in the netlist, so
# both lose it.
libraries=()
for file in $libs; do
    libraries+=(--lib "$file")
done
(cd "$here" && gatesyn ref --top edrx "${libraries[@]}" --remove-port scan_out \
    -o "$work/in/edrx_ref.v" --findings "$work/reference_findings.txt" $rtl) \
    > "$work/reference.log" 2>&1 || cannot_run "reference not written (see $work/reference.log)"

# ---------------------------------------------------------------- netlist
candidate=$work/netlist.v
case $netlist in
    *.v)
        # eqcheck refuses a cell it finds in no Liberty file, so the tap and
        # fill cells of a netlist with supplies are left out, as from a DEF.
        awk -v count="$work/physical.txt" '
            /^[[:space:]]*sky130_fd_sc_hd__(tapvpwrvgnd|fill)_[0-9]+[[:space:]]/ { skip = 1; dropped++ }
            !skip { print }
            skip && /;/ { skip = 0 }
            END { print dropped + 0 > count }' "$netlist" > "$candidate" \
            || cannot_run "netlist not copied from $name"
        physical=$(cat "$work/physical.txt")
        [ "$physical" -eq 0 ] || verdict "$physical tap and fill cells of $name left out"
        ;;
    *.def|*.odb)
        EQUIV_LAYOUT=$netlist EQUIV_LEFS=$lefs EQUIV_NETLIST=$candidate \
            laypnr -no_init -exit "$here/tools/equivalence_netlist.tcl" > "$work/netlist.log" 2>&1 \
            || cannot_run "netlist not written from $name (see $work/netlist.log)"
        ;;
    *)
        cannot_run "netlist $name is not .v, .def or .odb"
        ;;
esac
[ -s "$candidate" ] || cannot_run "netlist $candidate is empty"

if [ $bad -eq 1 ]; then
    tclsh "$here/tests/cases/equiv_bad.tcl" "$candidate" "$work/netlist_bad.v" \
        || cannot_run "changed copy of $name not written"
    candidate=$work/netlist_bad.v
fi

spares=$(tclsh "$here/tools/equivalence_spares.tcl" "$candidate" "$work/netlist_cells.v") \
    || cannot_run "spare cells not taken off $candidate"
[ "$spares" -eq 0 ] || verdict "$spares spare cells of $name left out (inputs tied, outputs open)"
tclsh "$here/tools/equivalence_ports.tcl" "$work/netlist_cells.v" "$work/in/edrx.v" scan_out \
    || cannot_run "scan_out not taken off $candidate"

# ---------------------------------------------------------------- job
liberty=""
for file in $libs; do
    liberty="$liberty${liberty:+, }'$(realpath "$file")'"
done
sed -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    "$here/tools/equivalence.yaml" > "$work/job.yaml"

# The synthesis stages only guide the search, which takes about twice as
# long without them. They are linked, not copied, since they are large and
# a symbolic link is refused.
if [ -f "$stages/hints.lec" ]; then
    cp -al "$stages" "$work/in/stages" 2> /dev/null || cp -a "$stages" "$work/in/stages"
    echo "hints: ['in/stages']" >> "$work/job.yaml"
else
    verdict "no synthesis stages in $stages, the search goes without hints"
fi

# ---------------------------------------------------------------- proof
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E 'Verdict:|Found difference|suspect:' "$work/eqcheck.out" | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] //'

if [ $bad -eq 1 ]; then
    case $status in
        1) verdict "PASS, the changed copy of $name was found not equivalent in $seconds s, as it must"
           exit 0 ;;
        0) verdict "FAIL, the changed copy of $name passed the proof"
           exit 1 ;;
        *) cannot_run "no answer on the changed copy of $name (exit $status after $seconds s)" ;;
    esac
fi

case $status in
    0) verdict "PASS, $name equals the RTL ($seconds s)"
       exit 0 ;;
    1) verdict "FAIL, $name differs from the RTL ($seconds s, see $work/report.json)"
       exit 1 ;;
    *) cannot_run "no answer on $name (exit $status after $seconds s, see $work/eqcheck.log)" ;;
esac
