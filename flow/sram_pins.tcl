# ============================================================================
# sram_pins.tcl : drivers beside SRAM input pins
# ============================================================================

# Shared by the placement step (data, address and control pins) and the
# clock tree step (clock pins).

set ::driver_block [ord::get_db_block]
set ::driver_dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ---------------------------------------------------------------- placement
# A point in front of the pin, on the side of the macro edge nearest to it,
# kept inside the core.
proc ::point_in_front {iterm reach} {
    set macro [[$iterm getInst] getBBox]
    set pin   [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set step [expr {round($reach * $::driver_dbu)}]
    set sides [list \
        west  [expr {$x - [$macro xMin]}] \
        east  [expr {[$macro xMax] - $x}] \
        south [expr {$y - [$macro yMin]}] \
        north [expr {[$macro yMax] - $y}]]
    set side west
    set nearest [lindex $sides 1]
    foreach {name distance} $sides {
        if {$distance < $nearest} {
            set side $name
            set nearest $distance
        }
    }
    switch $side {
        west  { set x [expr {[$macro xMin] - $step}] }
        east  { set x [expr {[$macro xMax] + $step}] }
        south { set y [expr {[$macro yMin] - $step}] }
        north { set y [expr {[$macro yMax] + $step}] }
    }
    set core [$::driver_block getCoreArea]
    set margin [expr {8 * $::driver_dbu}]
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    list [expr {$x / double($::driver_dbu)}] [expr {$y / double($::driver_dbu)}]
}

proc ::escaped_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    string map {[ \\[ ] \\]} $name
}

proc ::net_is_tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *conb_* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Insert one buffer in front of the pin and keep it and its net as they are.
# A pre-driver, where one is named, gives its input a short edge of its own,
# whatever the logic ahead of it drives. It stands pre_driver_setback um
# farther out, since its own wire hardly counts: where pre-drivers stood
# beside the drivers, an address group's buf_4s took the sites nearest the
# pins, and a buf_12 pushed 34 um off its pin gave 0.072 ns there against
# the 0.070 ns bound (a buf_8 pre-driver changed the pin by 0.0001 ns).
set ::pre_driver_setback 20.0

proc ::drive_macro_pin {iterm cell reach name {predriver ""}} {
    set location [::point_in_front $iterm $reach]
    insert_buffer -buffer_cell $cell -load_pins [get_pins [::escaped_pin $iterm]] \
        -location $location -buffer_name $name -net_name ${name}_net
    set net [$iterm getNet]
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            set driver [$load getInst]
        }
    }
    set driver_name [string map {[ \\[ ] \\]} [$driver getName]]
    if {$predriver ne ""} {
        insert_buffer -buffer_cell $predriver -load_pins [get_pins $driver_name/A] \
            -location [::point_in_front $iterm [expr {$reach + $::pre_driver_setback}]] \
            -buffer_name pre_$name -net_name pre_${name}_net
        set pre_net [[$driver findITerm A] getNet]
        foreach load [$pre_net getITerms] {
            if {[$load isOutputSignal]} {
                set_dont_touch [get_cells [string map {[ \\[ ] \\]} [[$load getInst] getName]]]
            }
        }
        set_dont_touch [get_nets [string map {[ \\[ ] \\]} [$pre_net getName]]]
    }
    set_dont_touch [get_cells $driver_name]
    set_dont_touch [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
    return $driver
}
