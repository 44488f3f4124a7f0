# ============================================================================
# views_sdc.tcl : standalone constraints of one mode
# ============================================================================

# Each argument after the two files is CORNER=TABLE, a table that
# views_latency.tcl wrote for the mode at that corner.
lassign $argv source_sdc out_sdc
set tables [lrange $argv 2 end]

# ---------------------------------------------------------------- insertion delays
set insertion {}
foreach entry $tables {
    lassign [split $entry =] corner table
    set source [open $table]
    foreach line [split [string trim [read $source]] \n] {
        lassign $line clock early late
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            puts stderr "views_sdc: $table: no early and late arrival in \"$line\""
            exit 1
        }
        dict set insertion $corner $clock [list $early $late]
    }
    close $source
}
set corners [dict keys $insertion]
set clocks [lsort [dict keys [dict get $insertion [lindex $corners 0]]]]

# ---------------------------------------------------------------- rewrite
# Port budgets against the register arrival become budgets against the
# clock port, shifted by the insertion delay: later for an input, earlier
# for an output, late for -max and early for -min. Every line that still
# needs the sign-off helper fails the step.
set source [open $source_sdc]
set lines [split [read $source] \n]
close $source

set edges {}
set body {}
set block_written 0
foreach line $lines {
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        dict set edges $name $clock
        continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.*)$} \
            $line -> indent command name side budget ports]} {
        if {![dict exists $edges $name]} {
            puts stderr "views_sdc: \$$name is no clock edge: $line"
            exit 1
        }
        set clock [dict get $edges $name]
        set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
        set edge [expr {$side eq "-max" ? "late" : "early"}]
        set spacing [string repeat " " [expr {max(1, 17 - [string length $command])}]]
        lappend body [format "%s%s%s-clock %-4s %s \[expr {%s %s \$%s_%s}\] %s" \
            $indent $command $spacing $clock $side $budget $sign $clock $edge $ports]
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|clock_tree_built} $line]} {
        puts stderr "views_sdc: cannot stand alone: $line"
        exit 1
    }
    lappend body $line
}
if {![dict size $edges]} {
    puts stderr "views_sdc: $source_sdc sets no port budget against a clock arrival"
    exit 1
}

# A heading whose first line sourced the sign-off helper loses the blank
# left behind.
set kept {}
foreach line $body {
    if {$line eq "" && ([lindex $kept end] eq "" || [string match "# ------*" [lindex $kept end]])} continue
    lappend kept $line
}
set body $kept

# The insertion block goes ahead of the first port budget's section.
set first [lsearch -regexp $body {^\s*set_(input|output)_delay}]
set section $first
while {$section > 0 && ![string match "# ------*" [lindex $body $section]]} {
    incr section -1
}
set block [list \
    "# ---------------------------------------------------------------- clock insertion" \
    "# Port budgets count from the clock arrival at the block's registers. For" \
    "# each corner the table gives the early and late arrival (ns, with the 5%" \
    "# OCV) behind each clock port at the register nearest the mean, on the" \
    "# routed layout with extracted parasitics. Set edrx_corner to the corner" \
    "# being timed before this file is read." \
    "set edrx_insertion \{"]
foreach corner $corners {
    set pairs {}
    foreach clock $clocks {
        lappend pairs $clock [dict get $insertion $corner $clock]
    }
    lappend block [format "    %-14s \{%s\}" $corner $pairs]
}
lappend block "\}"
lappend block "if \{!\[info exists edrx_corner\] || !\[dict exists \$edrx_insertion \$edrx_corner\]\} \{"
lappend block "    error \"edrx: set edrx_corner to one of [join $corners {, }]\""
lappend block "\}"
foreach clock $clocks {
    lappend block [format "lassign \[dict get \$edrx_insertion \$edrx_corner %s\] %s_early %s_late" $clock $clock $clock]
}
lappend block "set_propagated_clock \[all_clocks\]"
lappend block ""
set body [linsert $body $section {*}$block]

# ---------------------------------------------------------------- banner
set name [file tail $out_sdc]
set mode [string map {edrx_ "" .sdc ""} [file tail $source_sdc]]
set banner [list \
    "# ============================================================================" \
    "# $name : standalone $mode mode constraints of the edrx block" \
    "# ============================================================================" \
    "#" \
    "# Generated by make views from [file tail $source_sdc] and the routed layout." \
    "# Do not edit." \
    ""]
set start [lsearch -not -regexp $body {^#|^\s*$}]
while {$start > 0 && [string match "# ---*" [lindex $body [expr {$start - 1}]]]} {
    incr start -1
}
set out [open $out_sdc.part w]
puts -nonewline $out [join [concat $banner [lrange $body $start end]] \n]
close $out
file rename -force $out_sdc.part $out_sdc
