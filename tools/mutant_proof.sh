#!/usr/bin/env bash
# ============================================================================
# mutant_proof.sh : eqcheck proofs of mutants that no output shows
# ============================================================================
#
# Usage: tools/mutant_proof.sh [--bad] [NUMBER..]
#
# NUMBER is the mutant's number in the sign-off draw (19, 24, 25, 27, 98 by
# default). --bad proves a changed copy of each unit instead, which must
# differ.

set -u

bad=0
if [ "${1:-}" = "--bad" ]; then
    bad=1
    shift
fi
if [ $bad -eq 1 ]; then
    numbers=${*:-"24 27 25 19"}
else
    numbers=${*:-"24 27 25 98 19"}
fi
here=$(cd "$(dirname "$0")/.." && pwd)
work=${MUTANT_PROOF_WORK:-$here/build/mutant-proof}
threads=${MUTANT_PROOF_THREADS:-4}
budget=${MUTANT_PROOF_BUDGET:-1800}
liberty=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

verdict() {
    echo "mutant proof: $*"
}
cannot_run() {
    verdict "FAIL, $*"
    exit 2
}

[ -f "$liberty" ] || cannot_run "$liberty not found"
for tool in gatesyn eqcheck python3; do
    command -v $tool > /dev/null || cannot_run "$tool not found"
done

# ---------------------------------------------------------------- sources
# The RTL files that design.json lists, copied flat into one folder
copy_sources() {
    mkdir -p "$1"
    python3 - "$here" "$1" << 'EOF' || return 1
import json, shutil, sys
from pathlib import Path
root, target = Path(sys.argv[1]), Path(sys.argv[2])
files = json.loads((root / "design.json").read_text())["files"]
if not files:
    sys.exit("mutant proof: design.json lists no files")
for name in files:
    shutil.copy(root / name, target / Path(name).name)
EOF
}

# ---------------------------------------------------------------- edits
# Each edit replaces one exact text, which must occur exactly once, in a
# file of a copy of the sources.
replace() {
    python3 - "$@" << 'EOF' || return 1
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"mutant proof: {path}: the text to change occurs {text.count(old)} times")
open(path, "w").write(text.replace(old, new))
EOF
}

# Mutant and bad copy of each number, as an edit of the copied sources
mutate() {
    local rtl=$1 number=$2 kind=$3
    case $number-$kind in
        24-mutant)
            replace "$rtl/edrx_rs_dec.sv" \
                "assign block_ok     = (bm_length <= 4'(MAX_ERRORS))" \
                "assign block_ok     = (bm_length <= 4'd5)" ;;
        24-bad)
            replace "$rtl/edrx_rs_dec.sv" \
                "assign block_ok     = (bm_length <= 4'(MAX_ERRORS))" \
                "assign block_ok     = (bm_length <= 4'd3)" ;;
        27-mutant)
            replace "$rtl/edrx_rs_dec.sv" \
                $'        CORE_CHIEN: begin\n' \
                $'        CORE_CHIEN: begin\n          if (rx_block_end) begin\n            index_j <= \'0;\n          end\n' ;;
        27-bad)
            replace "$rtl/edrx_rs_dec.sv" \
                $'            index_j    <= \'0;\n            index_k    <= \'0;\n            root_count <= \'0;\n' \
                $'            index_j    <= 4\'d1;\n            index_k    <= \'0;\n            root_count <= \'0;\n' ;;
        25-mutant)
            replace "$rtl/edrx_first_path.sv" \
                $'              issuing     <= 1\'b1;\n              issue_count <= \'0;\n              issue_last  <= 5\'d1;\n            end\n' \
                $'              issuing     <= 1\'b1;\n              issue_last  <= 5\'d1;\n            end\n            if (!start) begin\n              issue_count <= \'0;\n            end\n' ;;
        25-bad)
            replace "$rtl/edrx_first_path.sv" \
                $'              issue_count <= \'0;\n              issue_last  <= 5\'d1;\n' \
                $'              issue_count <= 5\'d2;\n              issue_last  <= 5\'d1;\n' ;;
        98-mutant)
            replace "$rtl/edrx_sfd.sv" $'      d2_switch <= 1\'b0;\n' ''
            replace "$rtl/edrx_sfd.sv" \
                $'      d2_switch <= w3_close && switch_pending;\n' ''
            replace "$rtl/edrx_sfd.sv" \
                $'  always_ff @(posedge clk) begin\n    if (bus_valid) begin\n      d2_phase' \
                $'  always_ff @(posedge clk) begin\n    if (bus_valid) begin\n      d2_switch <= w3_close && switch_pending;\n      d2_phase' ;;
        19-mutant)
            replace "$rtl/edrx_search.sv" \
                $'      .enable    (group_enable[g]),\n      .test_mode (test_mode),' \
                $'      .enable    (group_enable[g]),\n      .test_mode ((g == 1) ? 1\'b1 : test_mode),' ;;
        19-bad)
            replace "$rtl/edrx_search.sv" \
                $'  assign acc_on[1]           = srch_run & group_odd;' \
                $'  assign acc_on[1]           = srch_run & group_odd & bus_valid;' ;;
        *)
            verdict "no mutant $number"
            return 1 ;;
    esac
}

# Mutant 19 changes the address and data pins of the group B banks while
# their ports are disabled, which the macro ignores. Both designs of its
# proof compare these pins only while their port is enabled.
mask_idle_pins() {
    local rtl=$1
    replace "$rtl/edrx_seg_acc.sv" \
        "assign p1_addr = acc_valid ? acc_addr : read1_addr;" \
        "assign p1_addr = !p1_en ? 8'd0 : acc_valid ? acc_addr : read1_addr;"
    replace "$rtl/edrx_seg_acc.sv" \
        "assign p0_addr  = write_valid ? write_addr : read0_addr;" \
        "assign p0_addr  = !p0_en ? 8'd0 : write_valid ? write_addr : read0_addr;"
    replace "$rtl/edrx_seg_acc.sv" \
        "assign p0_wdata = {sum_odd, sum_even};" \
        "assign p0_wdata = p0_we ? {sum_odd, sum_even} : 32'd0;"
}

# Mutant 25 changes the read address of the profile banks only while their
# read port is disabled. Both designs of its proof compare it only while
# that port is enabled.
mask_profile_pins() {
    local rtl=$1
    replace "$rtl/edrx_chan_prof.sv" \
        "assign prof_p1_addr[0] = rd_addr;" \
        "assign prof_p1_addr[0] = prof_p1_en[0] ? rd_addr : 8'd0;"
    replace "$rtl/edrx_chan_prof.sv" \
        "assign prof_p1_addr[1] = rd_addr;" \
        "assign prof_p1_addr[1] = prof_p1_en[1] ? rd_addr : 8'd0;"
}

# Channel profile and first-path search joined as in edrx_frame, with the
# receiver's run level as a free input. A start only follows a cycle with
# the search running, which mutant 25 depends on, so edrx_first_path alone
# is too small a unit.
write_profile_unit() {
    cat > "$1/edrx_profile_unit.sv" << 'EOF'
module edrx_profile_unit
  import edrx_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              run,
  input  logic [MAX_HYP-1:0][DRIFT_W-1:0]   drift,
  input  logic [7:0]                        fp_frac,
  input  logic [CORR_W-1:0]                 fp_floor,
  input  logic                              det_valid,
  input  logic                              det_hit,
  input  logic [BIN_W-1:0]                  det_phase,
  input  logic [HYP_W-1:0]                  det_hyp,
  input  logic [CHIP_W-1:0]                 det_grp_chip,
  input  logic                              win_valid,
  input  logic [7:0]                        win_addr,
  input  logic [31:0]                       win_data,
  input  logic                              win_last,
  output logic [1:0]                        prof_p0_en,
  output logic [1:0]                        prof_p0_we,
  output logic [1:0][7:0]                   prof_p0_addr,
  output logic [1:0][31:0]                  prof_p0_wdata,
  output logic [1:0]                        prof_p1_en,
  output logic [1:0][7:0]                   prof_p1_addr,
  input  logic [1:0][31:0]                  prof_p1_rdata,
  output logic [BIN_W-1:0]                  act_phase,
  output logic [CHIP_W-1:0]                 act_grp_chip,
  output logic [DRIFT_W-1:0]                act_drift,
  output logic                              fp_done,
  output logic [BIN_W-1:0]                  fp_first,
  output logic [15:0][WEIGHT_W-1:0]         fp_weight
);

  logic          prof_new;
  logic          rd_en;
  logic [7:0]    rd_addr;
  logic [31:0]   rd_data;

  edrx_chan_prof u_chan_prof (
    .clk           (clk),
    .rst_n         (rst_n),
    .run           (run),
    .drift         (drift),
    .det_valid     (det_valid),
    .det_hit       (det_hit),
    .det_phase     (det_phase),
    .det_hyp       (det_hyp),
    .det_grp_chip  (det_grp_chip),
    .win_valid     (win_valid),
    .win_addr      (win_addr),
    .win_data      (win_data),
    .win_last      (win_last),
    .prof_p0_en    (prof_p0_en),
    .prof_p0_we    (prof_p0_we),
    .prof_p0_addr  (prof_p0_addr),
    .prof_p0_wdata (prof_p0_wdata),
    .prof_p1_en    (prof_p1_en),
    .prof_p1_addr  (prof_p1_addr),
    .prof_p1_rdata (prof_p1_rdata),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .prof_new      (prof_new),
    .act_phase     (act_phase),
    .act_grp_chip  (act_grp_chip),
    .act_drift     (act_drift)
  );

  edrx_first_path u_first_path (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (prof_new),
    .abort     (!run),
    .phase     (act_phase),
    .fp_frac   (fp_frac),
    .fp_floor  (fp_floor),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data),
    .done      (fp_done),
    .first     (fp_first),
    .weight    (fp_weight)
  );

endmodule
EOF
}

# SFD detector and demodulator joined as in edrx_frame, with the data clock
# gate's enable as a free input. The active weights and drift of mutant 98
# only reach the demodulator, so edrx_sfd alone is too small a unit.
write_symbol_unit() {
    cat > "$1/edrx_symbol_unit.sv" << 'EOF'
module edrx_symbol_unit
  import edrx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic [CODE_LEN-1:0]         code_mag,
  input  logic                        arm,
  input  logic                        enable,
  input  logic                        ref_load,
  input  logic [CHIP_W-1:0]           ref_grp_chip,
  input  logic [BIN_W-1:0]            ref_first,
  input  logic [DRIFT_W-1:0]          ref_drift,
  input  logic [15:0][WEIGHT_W-1:0]   ref_weight,
  input  logic                        bus_valid,
  input  logic [WORD_W-1:0]           bus_energy,
  input  logic [CHIP_W-1:0]           bus_chip,
  input  logic                        data_clk_en,
  input  logic                        demod_abort,
  input  logic [14:0]                 scr_seed,
  input  logic                        rate_hi,
  input  logic                        dly_valid,
  input  logic [WORD_W-1:0]           dly_energy,
  input  logic [CHIP_W-1:0]           dly_chip,
  output logic                        sfd_match,
  output logic                        sfd_mark,
  output logic                        sfd_near,
  output logic [CHIP_W-1:0]           sfd_bound,
  output logic                        bit_valid,
  output logic                        bit_value
);

  logic [15:0][WEIGHT_W-1:0]   act_weight;
  logic [DRIFT_W-1:0]          act_drift;
  logic                        data_clk;

  edrx_sfd u_sfd (
    .clk          (clk),
    .rst_n        (rst_n),
    .code_mag     (code_mag),
    .arm          (arm),
    .enable       (enable),
    .ref_load     (ref_load),
    .ref_grp_chip (ref_grp_chip),
    .ref_first    (ref_first),
    .ref_drift    (ref_drift),
    .ref_weight   (ref_weight),
    .bus_valid    (bus_valid),
    .bus_energy   (bus_energy),
    .bus_chip     (bus_chip),
    .sfd_match    (sfd_match),
    .sfd_mark     (sfd_mark),
    .sfd_near     (sfd_near),
    .sfd_bound    (sfd_bound),
    .act_weight   (act_weight),
    .act_drift    (act_drift)
  );

  edrx_clk_gate u_data_gate (
    .clk       (clk),
    .enable    (data_clk_en),
    .test_mode (test_mode),
    .gclk      (data_clk)
  );

  edrx_demod u_demod (
    .clk        (data_clk),
    .rst_n      (rst_n),
    .start      (sfd_match),
    .start_chip (sfd_bound),
    .abort      (demod_abort),
    .scr_seed   (scr_seed),
    .drift      (act_drift),
    .weight     (act_weight),
    .rate_hi    (rate_hi),
    .dly_valid  (dly_valid),
    .dly_energy (dly_energy),
    .dly_chip   (dly_chip),
    .bit_valid  (bit_valid),
    .bit_value  (bit_value)
  );

endmodule
EOF
}

# Relation of mutant 27, given to the checker as a hint, which it proves
# like any relation it finds. index_j of the changed copy follows the
# design's only in the states that read it (discrepancy, update, evaluator,
# inverse and value). The bounds keep the locator read inside its nine
# entries, past which the reference holds x.
write_index_relation() {
    cat > "$1/index_j.lec" << 'EOF'
word state_a     = A:core_state[3] A:core_state[2] A:core_state[1] A:core_state[0]
word iteration_a = A:iteration[2] A:iteration[1] A:iteration[0]
word index_i_a   = A:index_i[2] A:index_i[1] A:index_i[0]
word index_a     = A:index_j[3] A:index_j[2] A:index_j[1] A:index_j[0]
word index_b     = B:index_j[3] B:index_j[2] B:index_j[1] B:index_j[0]
let  reading     = state_a == 4'd1 | state_a == 4'd2 | state_a == 4'd3 | state_a == 4'd7 | state_a == 4'd8
map  index_b     = reading ? index_a : index_b
inv  state_a == 4'd1 ? index_a <= {1'b0, iteration_a} : 1'b1
inv  state_a == 4'd2 ? index_a <= 4'd8 : 1'b1
inv  state_a == 4'd3 ? (index_a <= 4'd4 & index_a <= {1'b0, index_i_a}) : 1'b1
EOF
}

# The unit of each proof: the smallest one whose ports see no difference
search_files="edrx_pkg edrx_clk_gate edrx_seg_acc edrx_seg_read edrx_combine edrx_corr_lane edrx_detect
              edrx_search"
unit_of() {
    case $1 in
        24|27) echo "edrx_rs_dec|edrx_rs_dec" ;;
        25)    echo "edrx_profile_unit|edrx_pkg edrx_chan_prof edrx_first_path edrx_profile_unit" ;;
        98)    echo "edrx_symbol_unit|edrx_pkg edrx_clk_gate edrx_sfd edrx_demod edrx_symbol_unit" ;;
        19)    echo "edrx_search|$search_files" ;;
    esac
}

# ---------------------------------------------------------------- proofs
kind=mutant
[ $bad -eq 1 ] && kind=bad
worst=0

for number in $numbers; do
    unit=$(unit_of "$number")
    [ -n "$unit" ] || cannot_run "no proof unit for mutant $number"
    top=${unit%%|*}
    modules=${unit#*|}
    folder=$work/$kind$number
    rm -rf "$folder"
    mkdir -p "$folder/in"
    folder=$(realpath "$folder")

    # golden and changed copies of the design's sources
    copy_sources "$folder/golden" || cannot_run "sources of design.json not copied"
    copy_sources "$folder/$kind" || cannot_run "sources of design.json not copied"
    for module in $modules; do
        case $module in
            edrx_profile_unit|edrx_symbol_unit) ;;
            *) [ -f "$folder/golden/$module.sv" ] || cannot_run "$module.sv is not a source of design.json" ;;
        esac
    done
    if [ "$number" = 19 ]; then
        mask_idle_pins "$folder/golden" || cannot_run "pins of mutant 19 not masked"
        mask_idle_pins "$folder/$kind" || cannot_run "pins of mutant 19 not masked"
    fi
    if [ "$number" = 25 ]; then
        mask_profile_pins "$folder/golden" || cannot_run "pins of mutant 25 not masked"
        mask_profile_pins "$folder/$kind" || cannot_run "pins of mutant 25 not masked"
        write_profile_unit "$folder/golden"
        write_profile_unit "$folder/$kind"
    fi
    if [ "$number" = 98 ]; then
        write_symbol_unit "$folder/golden"
        write_symbol_unit "$folder/$kind"
    fi
    mutate "$folder/$kind" "$number" "$kind" || cannot_run "$kind $number not made"
    relation=""
    if [ "$number" = 27 ]; then
        write_index_relation "$folder/in"
        relation=", 'in/index_j.lec'"
    fi
    diff -r "$folder/golden" "$folder/$kind" > "$folder/change.diff"

    golden_files=()
    changed_files=()
    for module in $modules; do
        golden_files+=("$folder/golden/$module.sv")
        changed_files+=("$folder/$kind/$module.sv")
    done

    # reference from the design, netlist from the changed copy
    gatesyn ref --top "$top" --lib "$liberty" -o "$folder/in/golden.v" \
        --findings "$folder/golden_findings.txt" "${golden_files[@]}" > "$folder/reference.log" 2>&1 \
        || cannot_run "reference of $top not written (see $folder/reference.log)"
    gatesyn -e "set_thread_count $threads" \
               "read_liberty $liberty" \
               "set_dont_use -quiet {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_*}" \
               "read_rtl -top $top ${changed_files[*]}" \
               "set_register_policy keep" \
               "set_keep_registers" \
               "set_design_rules -same_polarity" \
               "synthesize -effort low -stages $folder/in/stages" \
               "write_netlist -flat $folder/in/changed.v" > "$folder/synthesis.log" 2>&1 \
        || cannot_run "$kind $number not synthesized (see $folder/synthesis.log)"

    constants=""
    grep -q "input test_mode;" "$folder/in/golden.v" && constants="constants: {test_mode: 0}"
    cat > "$folder/job.yaml" << EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/changed.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$liberty']
report_json: report.json
log_file: eqcheck.log
mode: reset
reset: {rst_n: 0}
reset_cycles: 2
golden_x: dont_care
coarse_cells: true
clock: ['clk']
$constants
threads: $threads
budget_wall_s: $budget
hints: ['in/stages'$relation]
EOF

    start=$(date +%s)
    (cd "$folder" && eqcheck --config job.yaml) > "$folder/eqcheck.out" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    grep -E 'Verdict:|Found difference|suspect:' "$folder/eqcheck.out" \
        | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] //'

    case $kind-$status in
        mutant-0) verdict "PASS, mutant $number changes no output of $top ($seconds s)" ;;
        mutant-1) verdict "FAIL, mutant $number changes an output of $top ($seconds s, see $folder/report.json)"
                  [ $worst -lt 1 ] && worst=1 ;;
        bad-1)    verdict "PASS, the bad copy $number of $top was found to differ ($seconds s)" ;;
        bad-0)    verdict "FAIL, the bad copy $number of $top passed the proof ($seconds s)"
                  [ $worst -lt 1 ] && worst=1 ;;
        *)        verdict "FAIL, no answer on $kind $number (exit $status after $seconds s, see $folder/eqcheck.out)"
                  worst=2 ;;
    esac
done
exit $worst
