# ============================================================================
# scan_swap.tcl : flip-flops replaced by scan flip-flops
# ============================================================================

# Each flip-flop becomes the scan flip-flop of the same kind and drive, under
# its own name, so that registers keep the RTL's names. The scan enable
# reaches every one from scan_en. The scan input shares the data input's net
# until scan_stitch.tcl orders the chains after a first placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

proc scan_master {name} {
    set db [ord::get_db]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_(\d+)$} $name -> prefix kind drive]} {
        return NULL
    }
    set master [$db findMaster ${prefix}s${kind}_${drive}]
    if {$master eq "NULL"} {
        set master [$db findMaster ${prefix}s${kind}_1]
    }
    return $master
}

set swapped 0
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set scan [scan_master [$master getName]]
    if {$scan eq "NULL"} continue

    set name        [$inst getName]
    set orientation [$inst getOrient]
    lassign [$inst getOrigin] x y
    set placed      [$inst isPlaced]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [dict get $nets D]
    if {$placed} {
        $inst setOrient $orientation
        $inst setOrigin $x $y
        $inst setPlacementStatus PLACED
    }

    dict incr kinds "[$master getName] -> [$scan getName]"
    incr swapped
}

dict for {kind count} $kinds {
    utl::info FLW 921 [format "%7d %s" $count $kind]
}
utl::info FLW 922 "$swapped flip-flops replaced by scan flip-flops"

# ---------------------------------------------------------------- exceptions on the new cells
# Timing exceptions that name pins of the replaced cells went with them. The
# synthesis stage's constraints name those pins, which the scan flip-flops
# have again, so the exceptions are read once more from there.
set channel [open $::env(RESULTS_DIR)/1_synth.sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set restored 0
foreach line [split $text \n] {
    if {[regexp {^set_(max_delay|false_path|min_delay|multicycle_path) .*get_pins} $line]} {
        uplevel #0 $line
        incr restored
    }
}
utl::info FLW 923 "$restored exceptions on flip-flop pins read again"
