# ============================================================================
# netlist.tcl : the functional patch applied to the routed database
# ============================================================================

# Procedures of the ECO round. The patch (eco/cone_patch.py) names cells and
# nets as the release 1.2 synthesis does; here they become database objects.
# Registers keep the synthesis names, with the database's escaped brackets.
# Cone cells are named eco_c<n> and their nets eco_n<n>.

namespace eval eco {
    variable created_cells {}
    variable created_nets {}
    variable removed_cells {}
    variable rewired_pins {}
    variable net_of {}
    variable tie_count 0
}

proc eco::db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco::block {} {
    return [ord::get_db_block]
}

# Sequential cells: flip-flops, latches and clock gates. They end cones and
# are never swept.
proc eco::is_sequential {master} {
    if {[$master isBlock]} {
        return 1
    }
    return [regexp {__(s?e?df[a-z]+|dlx[a-z]+|dlr[a-z]+|s?dlclkp)_} [$master getName]]
}

proc eco::is_buffer {master} {
    return [regexp {__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_} [$master getName]]
}

proc eco::is_inverter {master} {
    return [regexp {__(inv|clkinv|clkinvlp|bufinv)_} [$master getName]]
}

proc eco::scan_master {name} {
    set db [ord::get_db]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_(\d+)$} $name -> prefix kind drive]} {
        utl::error FLW 1201 "no scan flip-flop for $name"
    }
    set master [$db findMaster ${prefix}s${kind}_${drive}]
    if {$master eq "NULL"} {
        set master [$db findMaster ${prefix}s${kind}_1]
    }
    return $master
}

proc eco::new_net {name} {
    variable created_nets
    set block [eco::block]
    if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 1202 "net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    lappend created_nets $name
    return $net
}

proc eco::output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc eco::load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# ---------------------------------------------------------------- leaves
# The database net that a leaf of the patch stands for: a register's or a
# clock gate's output, a port, a net of the start, or the net that a start
# register's input has now (the old cone that a one-gate term extends).
proc eco::leaf_net {key} {
    set block [eco::block]
    lassign $key kind name pin
    switch -- $kind {
        reg {
            set inst [$block findInst [eco::db_name $name]]
            if {$inst eq "NULL"} {
                utl::error FLW 1203 "leaf register $name is not in the database"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [eco::new_net "eco_leaf_[llength $eco::created_nets]"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                utl::error FLW 1204 "leaf port $name is not in the database"
            }
            return [$bterm getNet]
        }
        pin {
            set inst [$block findInst [eco::db_name $name]]
            if {$inst eq "NULL"} {
                utl::error FLW 1212 "register $name is not in the database"
            }
            return [[$inst findITerm $pin] getNet]
        }
        net {
            set net [$block findNet [eco::db_name $name]]
            if {$net eq "NULL"} {
                utl::error FLW 1209 "start net $name is not in the database"
            }
            return $net
        }
        const {
            return [list const $name]
        }
        default {
            utl::error FLW 1205 "leaf $key has no driver"
        }
    }
}

# A constant input gets a tie cell of its own beside its cell, placed with it.
proc eco::tie {iterm value} {
    variable tie_count
    variable created_cells
    set block [eco::block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
    set name "eco_tie_[incr tie_count]"
    set inst [odb::dbInst_create $block $master $name]
    lappend created_cells $name
    set net [eco::new_net "${name}_[expr {$value ? "hi" : "lo"}]"]
    [$inst findITerm [expr {$value ? "HI" : "LO"}]] connect $net
    $iterm connect $net
    return $inst
}

# ---------------------------------------------------------------- patch
proc eco::apply_patch {} {
    variable created_cells
    variable net_of
    variable rewired_pins
    set block [eco::block]
    set db [ord::get_db]

    # Nets of the patch: leaves map to the database, the rest are new.
    set net_of {}
    dict for {name key} $::eco_leaves {
        dict set net_of $name [eco::leaf_net $key]
    }
    set count 0
    set registers {}
    foreach name $::eco_new_registers {
        dict set registers $name 1
    }
    foreach name $::eco_internal_nets {
        set driven_by_register 0
        foreach cell $::eco_cells {
            lassign $cell cell_name master pins
            if {![dict exists $registers $cell_name]} continue
            dict for {pin net} $pins {
                if {$net eq $name && $pin in {Q Q_N}} {
                    set driven_by_register 1
                }
            }
        }
        if {$driven_by_register} {
            set db_name [eco::db_name $name]
        } else {
            set db_name "eco_n[incr count]"
        }
        dict set net_of $name [eco::new_net $db_name]
    }

    # Cells: new registers as scan flip-flops, cone cells as synthesized.
    set index 0
    foreach cell $::eco_cells {
        lassign $cell name master_name pins
        if {[dict exists $registers $name]} {
            set master [eco::scan_master $master_name]
            set db_name [eco::db_name $name]
        } else {
            set master [$db findMaster $master_name]
            set db_name "eco_c[incr index]"
        }
        if {$master eq "NULL"} {
            utl::error FLW 1206 "no master $master_name"
        }
        set inst [odb::dbInst_create $block $master $db_name]
        lappend created_cells $db_name
        dict for {pin net} $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                utl::error FLW 1207 "$master_name has no pin $pin"
            }
            set target [dict get $net_of $net]
            if {[lindex $target 0] eq "const"} {
                eco::tie $iterm [lindex $target 1]
            } else {
                $iterm connect $target
            }
        }
        if {[dict exists $registers $name]} {
            set scan_enable [[$block findBTerm scan_en] getNet]
            [$inst findITerm SCE] connect $scan_enable
            [$inst findITerm SCD] connect [[$inst findITerm D] getNet]
        }
    }

    # Endpoints of start cells and ports that take a new cone
    set rewired_pins {}
    set lost {}
    foreach endpoint $::eco_endpoints {
        lassign $endpoint name pin net
        set target [dict get $net_of $net]
        if {$name eq "port"} {
            set port_net [[$block findBTerm $pin] getNet]
            set driver [eco::output_iterm $port_net]
            if {$driver eq "NULL" || ![eco::is_buffer [[$driver getInst] getMaster]]} {
                utl::error FLW 1208 "output $pin has no port buffer to take the new cone"
            }
            set iterm [[$driver getInst] findITerm A]
        } else {
            set inst [$block findInst [eco::db_name $name]]
            set iterm [$inst findITerm $pin]
        }
        set old [$iterm getNet]
        $iterm disconnect
        if {[lindex $target 0] eq "const"} {
            eco::tie $iterm [lindex $target 1]
        } else {
            $iterm connect $target
        }
        lappend rewired_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$old ne "NULL"} {
            lappend lost [$old getName]
        }
    }
    utl::info FLW 1210 "patch: [llength $created_cells] cells and [llength $eco::created_nets] nets added, [llength $rewired_pins] start pins rewired"
    eco::sweep $lost
}

# ---------------------------------------------------------------- dead logic
# Combinational cells whose outputs drive nothing are removed, back through
# their cones, and so are nets left without pins.
proc eco::sweep {nets} {
    variable removed_cells
    set block [eco::block]
    while {[llength $nets]} {
        set nets [lassign $nets name]
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[eco::load_count $net] > 0} continue
        set driver [eco::output_iterm $net]
        if {$driver eq "NULL"} {
            if {![llength [$net getBTerms]] && ![llength [$net getITerms]] && [$net getSigType] eq "SIGNAL"} {
                odb::dbNet_destroy $net
            }
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[eco::is_sequential $master] || [$inst isDoNotTouch]} continue
        set alive 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL"} continue
            if {[$iterm isOutputSignal]} {
                if {[eco::load_count $other] > 0} {
                    set alive 1
                }
            } elseif {[$iterm isInputSignal]} {
                lappend inputs [$other getName]
            }
        }
        if {$alive} continue
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
        lappend removed_cells [$inst getName]
        odb::dbInst_destroy $inst
        foreach other $outputs {
            if {![llength [$other getITerms]] && ![llength [$other getBTerms]]} {
                odb::dbNet_destroy $other
            }
        }
        lappend nets {*}$inputs
    }
    utl::info FLW 1211 "sweep: [llength $removed_cells] cells without loads removed"
}
