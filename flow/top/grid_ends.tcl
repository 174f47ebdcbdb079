# GRID VIAS AT M7 WIRE ENDS
# The deck wants every V7 cut enclosed by 11 nm of M7 above and below it,
# since the M7 wires of the grid are exactly as wide as the cut, and M7 line
# ends 40 nm apart. Two places of the grid break that, always the same ones
# (runs 43 and 44, 318 M7.S.2 and 9 V7.M7.EN.1 markers):
# - the M7 wires over the middle of each slice end at the slice's edge, but
#   their single VIA78 cuts run the whole height of an M8 strap that the
#   edge crosses, so the cuts beyond the wire's end stand alone, their M7
#   pads 24 nm apart;
# - a row of top grid wires ends 7 nm above the last cut of its via array to
#   the M8 strap there.
# grid_via_faults lists every V7 cut of the supply nets that lacks that
# enclosure, or whose M7 pad leaves the wires. mend_grid_via_ends takes out
# each via that holds such a cut and puts single VIA78 cuts back where a
# cut of it was enclosed, so that no strap loses a connection that was
# sound. Neither net's wires are moved.

# The M7 wires of each supply net, as {net {bucket {{x1 y1 x2 y2} ...}}},
# where a wire is listed under every micron of x that it spans.
proc grid_m7_wires {} {
    set block [ord::get_db_block]
    set m7 [[ord::get_db_tech] findLayer M7]
    set step [ord::microns_to_dbu 1.0]
    set wires [dict create VDD {} VSS {}]
    foreach net_name {VDD VSS} {
        set buckets {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $m7} {
                    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    for {set b [expr {[$box xMin] / $step}]} {$b <= [$box xMax] / $step} {incr b} {
                        dict lappend buckets $b $rect
                    }
                }
            }
        }
        dict set wires $net_name $buckets
    }
    return $wires
}

# Whether one of the net's wires holds the rectangle.
proc grid_inside {rect buckets} {
    lassign $rect x1 y1 x2 y2
    set bucket [expr {$x1 / [ord::microns_to_dbu 1.0]}]
    if {![dict exists $buckets $bucket]} {
        return 0
    }
    foreach wire [dict get $buckets $bucket] {
        lassign $wire wx1 wy1 wx2 wy2
        if {$x1 >= $wx1 && $x2 <= $wx2 && $y1 >= $wy1 && $y2 <= $wy2} {
            return 1
        }
    }
    return 0
}

# The via's V7 cuts and M7 pads in the block's coordinates, as
# {{cut pad} ...}; empty for a via without V7.
proc grid_via_cuts {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    if {[[$via getBottomLayer] getName] ne "M7"} {
        return {}
    }
    set shapes [$via getBoxes]
    lassign [$box getViaXY] x y
    set cuts {}
    set pads {}
    foreach shape $shapes {
        set layer [$shape getTechLayer]
        set rect [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        if {[$layer getName] eq "V7"} {
            lappend cuts $rect
        } elseif {[$layer getName] eq "M7"} {
            lappend pads $rect
        }
    }
    # A via array has one M7 shape over all its cuts; a single cut has its
    # own pad.
    return [lmap cut $cuts {
        set pad [expr {[llength $pads] == [llength $cuts] ? [lindex $pads [lsearch -exact $cuts $cut]] : [lindex $pads 0]}]
        list $cut $pad
    }]
}

# {box net good_cuts bad_cuts} for each via with a V7 cut that lacks 11 nm
# of M7 above and below it, or whose own M7 leaves the wires. A good cut is
# one whose single VIA78 pad (the cut and 11 nm above and below) lies on a
# wire of the net.
proc grid_via_faults {} {
    set block [ord::get_db_block]
    set enclosure [ord::microns_to_dbu 0.011]
    set wires [grid_m7_wires]
    set faults {}
    foreach net_name {VDD VSS} {
        set net_wires [dict get $wires $net_name]
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set good {}
                set bad {}
                set pads_on 1
                foreach pair [grid_via_cuts $box] {
                    lassign $pair cut pad
                    lassign $cut x1 y1 x2 y2
                    if {[grid_inside [list $x1 [expr {$y1 - $enclosure}] $x2 [expr {$y2 + $enclosure}]] $net_wires]} {
                        lappend good $cut
                    } else {
                        lappend bad $cut
                    }
                    if {![grid_inside $pad $net_wires]} {
                        set pads_on 0
                    }
                }
                if {[llength $bad] || !$pads_on} {
                    lappend faults [list $box $net_name $good $bad]
                }
            }
        }
    }
    return $faults
}

proc mend_grid_via_ends {} {
    set block [ord::get_db_block]
    set via78 [[ord::get_db_tech] findVia VIA78]
    set faults [grid_via_faults]
    set removed 0
    set placed 0
    set dropped 0
    foreach fault $faults {
        lassign $fault box net_name good bad
        set swire [lindex [[$block findNet $net_name] getSWires] 0]
        odb::dbSBox_destroy $box
        incr removed
        incr dropped [llength $bad]
        foreach cut $good {
            lassign $cut x1 y1 x2 y2
            odb::dbSBox_create $swire $via78 [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
            incr placed
        }
    }
    set left [llength [grid_via_faults]]
    puts "grid ends: $removed vias with a V7 cut short of M7 taken out, $placed single cuts put back,\
        $dropped cuts beyond the wires dropped, $left faulty vias left"
    if {$left} {
        error "grid ends: $left supply vias still hold a V7 cut short of M7"
    }
    return $removed
}
