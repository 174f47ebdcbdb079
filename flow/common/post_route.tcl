# ECO ROUND
# Edits on a routed database go between eco_begin and eco_end. By default
# cells that are already placed are locked, so that legalization moves only
# new ones. The resizer refuses to size a locked cell (ODB-0359), so a
# round that repairs setup by sizing passes lock 0 and lets legalization
# move cells too. Every net that reaches a new, resized or moved cell loses
# its wire, so that the detailed router routes it again.
proc eco_begin {{lock 1}} {
    global eco_cells
    set block [ord::get_db_block]
    set eco_cells [dict create]
    foreach inst [$block getInsts] {
        dict set eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        if {$lock && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
}

proc eco_end {{route_options {}}} {
    global eco_cells
    set block [ord::get_db_block]
    detailed_placement
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $eco_cells $name]
            || [dict get $eco_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend changed $inst
        }
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental {*}$route_options
    puts "eco: [llength $changed] new, resized or moved cells, [dict size $nets] nets to route again"
    return [llength $changed]
}

# SLEW ON EXTRACTED WIRES
# repair_design judges a net by its estimated wire, so a net that only the
# extracted wire takes over the slew limit is left as it is. The loads over
# the limit get a buffer of their own, placed among them.
proc split_slow_loads {buffer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    tee -variable slews -quiet {report_check_types -max_slew -violators}
    # Only cell inputs are loads. A driver whose own output is over the
    # limit is listed too, and moving it behind the new buffer left the
    # buffer's input undriven and two drivers on its output (run 20).
    set loads [dict create]
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $slews] {
        set load [get_pins -quiet $pin]
        if {$load eq "" || [get_property $load direction] ne "input"} {
            continue
        }
        dict lappend loads [get_full_name [get_nets -of_objects $load]] $pin
    }
    set split [dict create]
    dict for {net pins} $loads {
        # A segment across a slice keeps its repeaters alone.
        if {[[sta::sta_to_db_net [get_nets $net]] isDoNotTouch]} {
            puts "eco: $net crosses a slice and is left as it is"
            continue
        }
        set pins [lsort -unique $pins]
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] pin_x pin_y
            set x [expr {$x + double($pin_x) / $dbu / [llength $pins]}]
            set y [expr {$y + double($pin_y) / $dbu / [llength $pins]}]
        }
        # insert_buffer crashes when it has to make up the buffer's name.
        set index [dict size $split]
        insert_buffer -buffer_cell $buffer -load_pins [get_pins $pins] -location [list $x $y] \
            -buffer_name eco_slew_$index -net_name eco_slew_net_$index
        dict set split $net $index
        puts [format "eco: %d loads of %s behind a %s at (%.2f, %.2f)" [llength $pins] $net $buffer $x $y]
    }
    return [dict size $loads]
}

# ROUTING MARKERS
proc count_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set drc [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
    return $markers
}

# DRIVERS
# After the edits every signal net with a load has exactly one driver, a
# cell output or an input port. The stage stops otherwise.
proc check_drivers {} {
    set bad {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                incr drivers
            }
        }
        if {$drivers > 1 || ($drivers == 0 && $loads > 0)} {
            lappend bad "[$net getName] ($drivers drivers)"
        }
    }
    if {[llength $bad]} {
        error "eco: [llength $bad] nets without a single driver: [lrange $bad 0 9]"
    }
}
