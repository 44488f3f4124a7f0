# ============================================================================
# synth.tcl : gatesyn script for the edrx block
# ============================================================================

# ---------------------------------------------------------------- arguments
set options [dict create -top edrx -lib {} -lef {} -sdc {} -sdc_dir {} -out build/synth -threads 8 -effort medium]
set files {}
set words $argv
while {[llength $words]} {
    set words [lassign $words key]
    if {$key eq "--"} {
        set files $words
        break
    }
    set words [lassign $words value]
    if {$key in {-lib -lef}} {
        dict lappend options $key $value
    } else {
        dict set options $key $value
    }
}
set out [dict get $options -out]
file mkdir $out
set top [dict get $options -top]

set_thread_count [dict get $options -threads]

# ---------------------------------------------------------------- libraries
foreach lib [dict get $options -lib] {
    read_liberty $lib
}
foreach lef [dict get $options -lef] {
    read_lef $lef
}

# Cells the layout flow must not meet: probes, power-domain cells, and the
# kit's plain clock gates (the design instantiates its own gate with a test
# enable).
set_dont_use -quiet {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_*
}

# ---------------------------------------------------------------- design rules
read_rtl -top $top {*}$files

# Every register of the RTL stays, under its own name and polarity, so that
# sign-off's register-by-register check and the scan chains see the RTL's
# registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn}

# ---------------------------------------------------------------- constraints
read_sdc -read_dir [dict get $options -sdc_dir] [dict get $options -sdc]

# ---------------------------------------------------------------- build
synthesize -effort [dict get $options -effort]

report_results
write_netlist -flat $out/$top.v
write_register_record -flat $out/registers.tsv
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt

# ---------------------------------------------------------------- size with scan flip-flops
# Every flip-flop becomes a scan flip-flop after the floorplan, so the
# outline is sized by the area it will have then. The cells are counted from
# the netlist as written.
set masters {}
set channel [open $out/$top.v]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s+(sky130_fd_sc_hd__\w+)\s} $line -> master]} {
        dict incr masters $master
    }
}
close $channel

set plain_area 0.0
set scan_area 0.0
set cells 0
set flops 0
dict for {master count} $masters {
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    incr cells $count
    set plain_area [expr {$plain_area + $count * $area}]
    if {[regexp {^sky130_fd_sc_hd__(e?)(df[a-z]+)_(\d)$} $master -> enable kind drive]} {
        incr flops $count
        set scan_name sky130_fd_sc_hd__s${enable}${kind}
        set scan [get_lib_cells -quiet */${scan_name}_${drive}]
        if {[llength $scan] == 0} {
            set scan [get_lib_cells */${scan_name}_1]
        }
        set area [get_property [lindex $scan 0] area]
    }
    set scan_area [expr {$scan_area + $count * $area}]
}
set summary [open $out/size.txt w]
puts $summary [format "cells             %8d" $cells]
puts $summary [format "flip_flops        %8d" $flops]
puts $summary [format "area_um2          %10.0f" $plain_area]
puts $summary [format "area_scan_um2     %10.0f" $scan_area]
close $summary
puts [format "size: %d cells, %d flip-flops, %.0f um2, %.0f um2 with scan flip-flops" \
    $cells $flops $plain_area $scan_area]
