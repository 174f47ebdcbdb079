# SLICE CLOCK TRUNK
# The slices' clock pins are fed by an H-tree of their own from the clock
# port, since each slice clocks its registers a full tree later than its
# pin. Its taps follow the floorplan: one in the channel above each pair of
# slice pins, one in the middle of each row's channel, and the centre in
# the vertical channel between the rows' middles. Every pin is then equally
# far from the root. Buffers are placed at the taps and legalized later.
# Each slice pin has a leaf buffer of its own just above it. The global
# router keeps only clock nets that reach no register to the trunk layers,
# and it takes a slice's clock pin for a register's, so a pair buffer that
# drove both pins was routed on M2 to M4 (357 ps of slew at a slice pin).

# A buffer of the given master at (x, y) in microns, driven from net, with
# a new clock net on its output that is returned.
proc trunk_buffer {name master x y net} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell clkbuf_slice_$name]
    set output [odb::dbNet_create $block clknet_slice_$name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [ord::microns_to_dbu [expr {$x - [ord::dbu_to_microns [$cell getWidth]] / 2}]] \
        [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $output
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc build_slice_trunk {port pins trunk_master leaf_master tap_offset} {
    set block [ord::get_db_block]
    set root_net [[$block findBTerm $port] getNet]
    set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set port_x [ord::dbu_to_microns [$port_box xMax]]
    set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

    # Pins by row, north first, each row west to east
    set rows [dict create]
    foreach iterm $pins {
        lassign [pin_centre $iterm] x y
        dict lappend rows [format %.3f $y] [list $x $iterm]
    }
    set row_keys [lsort -real -decreasing [dict keys $rows]]
    set xs {}
    foreach {y row} $rows {
        foreach pin $row {
            lappend xs [lindex $pin 0]
        }
    }
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set tap_ys {}
    foreach y $row_keys {
        lappend tap_ys [expr {$y + $tap_offset}]
    }
    set centre_y [expr {([tcl::mathfunc::min {*}$tap_ys] + [tcl::mathfunc::max {*}$tap_ys]) / 2}]

    # Root at the port, two repeaters along the band, and the centre
    set net [trunk_buffer root $trunk_master [expr {$port_x + 2.0}] $port_y $root_net]
    set net [trunk_buffer band_west $trunk_master [expr {($port_x + $centre_x) / 2}] $port_y $net]
    set net [trunk_buffer band_east $trunk_master $centre_x $port_y $net]
    set centre_net [trunk_buffer centre $trunk_master $centre_x $centre_y $net]

    # A tap in each row's channel, one over each pair of pins, and a leaf
    # buffer over each pin
    set buffers 4
    set row_index 0
    foreach y $row_keys {
        set tap_y [expr {$y + $tap_offset}]
        set row_net [trunk_buffer row_$row_index $trunk_master $centre_x $tap_y $centre_net]
        incr buffers
        set row [lsort -real -index 0 [dict get $rows [format %.3f $y]]]
        for {set pair 0} {$pair < [llength $row]} {incr pair 2} {
            set members [lrange $row $pair [expr {$pair + 1}]]
            set pair_x 0.0
            foreach pin $members {
                set pair_x [expr {$pair_x + [lindex $pin 0] / [llength $members]}]
            }
            set pair_name row_${row_index}_pair_[expr {$pair / 2}]
            set pair_net [trunk_buffer $pair_name $trunk_master $pair_x $tap_y $row_net]
            incr buffers
            set member 0
            foreach pin $members {
                set leaf [trunk_buffer ${pair_name}_leaf_$member $leaf_master [lindex $pin 0] $tap_y $pair_net]
                [lindex $pin 1] connect $leaf
                incr buffers
                incr member
            }
        }
        incr row_index
    }
    puts "clock trunk: $buffers buffers feed [llength $pins] slice clock pins"
}

# REGISTER COLUMNS
# Registers that stand in a vertical channel well below the band (the
# tile-engine register slices) are taken onto a net of their own, driven by
# a buffer at the channel's north end, so that the tree builder gives them
# a tree along the channel and the band's tree covers the band alone.
# With one tree over both, its root stood over the slices in the middle of
# the die, and branches that reached the band through long repaired wires
# came one or two buffers later than others beside them (run 23: the top's
# registers from 466 to 677 ps at SS after the tree).
# A channel with fewer than min_sinks such registers keeps them on the
# band's tree; band_clear (um) keeps registers just under the band on it.
# Returns the new nets.
proc split_register_columns {block port master min_sinks band_clear} {
    set net [[$block findBTerm $port] getNet]
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend slices [$inst getBBox] }
    }
    set band_bottom 0
    set edges {}
    foreach box $slices {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
        lappend edges [list [$box xMin] [$box xMax]]
    }
    # Channels: gaps between the slice columns
    set lefts [lsort -integer -unique [lmap e $edges {lindex $e 0}]]
    set rights [lsort -integer -unique [lmap e $edges {lindex $e 1}]]
    set channels {}
    foreach r $rights {
        foreach l $lefts {
            if {$l > $r} { lappend channels [list $r $l]; break }
        }
    }
    set limit [expr {$band_bottom - [ord::microns_to_dbu $band_clear]}]
    set nets {}
    set index 0
    foreach channel $channels {
        lassign $channel x0 x1
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            if {$x >= $x0 && $x < $x1 && $y < $limit} { lappend sinks $iterm }
        }
        if {[llength $sinks] < $min_sinks} continue
        set top 0
        foreach iterm $sinks { set top [expr {max($top, [lindex [[$iterm getInst] getLocation] 1])}] }
        set master [[ord::get_db] findMaster $master]
        set buffer [odb::dbInst_create $block $master clkbuf_column_$index]
        set column [odb::dbNet_create $block clknet_column_$index]
        $column setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $column
        foreach iterm $sinks { $iterm disconnect; $iterm connect $column }
        $buffer setLocation [expr {($x0 + $x1 - [$master getWidth]) / 2}] $top
        $buffer setPlacementStatus PLACED
        puts [format "clock tree: %d registers in the channel at x %.1f-%.1f um on %s" \
            [llength $sinks] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [$column getName]]
        lappend nets $column
        incr index
    }
    return $nets
}

# The registers under a net of the tree, through its buffers, by name.
proc registers_under {net} {
    set found [dict create]
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            } elseif {[string match SDF* $master] || [string match DFF* $master]} {
                dict set found [$inst getName] 1
            }
        }
    }
    return $found
}

# Mean clock arrival at a corner (ps) of the top's registers under the
# column net and of all its other registers on the clock, as a pair.
proc column_arrivals {port column corner} {
    set inside [registers_under $column]
    # Arrivals are searched afresh after the last change to the tree.
    sta::worst_slack_cmd max
    set sums {0.0 0.0}
    set counts {0 0}
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        if {![string match SDF* $master] && ![string match DFF* $master]} continue
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrivals $port]} continue
        set by_corner [dict get $arrivals $port]
        set seconds [expr {[dict exists $by_corner $corner] ? [dict get $by_corner $corner] : [lindex [dict values $by_corner] 0]}]
        set side [expr {[dict exists $inside [$inst getName]] ? 0 : 1}]
        lset sums $side [expr {[lindex $sums $side] + [sta::time_sta_ui $seconds]}]
        lset counts $side [expr {[lindex $counts $side] + 1}]
    }
    if {[lindex $counts 0] == 0 || [lindex $counts 1] == 0} {
        error "clock tree: no registers to compare under [$column getName]"
    }
    return [list [expr {[lindex $sums 0] / [lindex $counts 0]}] [expr {[lindex $sums 1] / [lindex $counts 1]}]]
}

# LONG LEAVES
# The tree builder sets some leaf buffers far from their registers: on the
# register column a leaf reached 16 registers over 165 um of the channel,
# and on ring_clk leaf buffers stood 85 um from theirs, so that 84 clock
# pins came over 60 ps of slew at SS on global routes (run 24). Each leaf
# net whose registers, with their buffer, span more than max_span um is cut
# into runs along its longer side, each at most max_span long and with at
# most max_fanout registers. Every run gets a copy of the leaf buffer, fed
# from the same net, at the run's centre, so that no register changes its
# depth in the tree; the first run keeps the buffer itself, moved there.
proc split_long_leaves {block ports max_span max_fanout} {
    set span [ord::microns_to_dbu $max_span]
    set leaves 0
    set copies 0
    foreach port $ports {
        set pending [list [[$block findBTerm $port] getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            set registers {}
            set others 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] || [string match DFF* $master]} {
                    lappend registers $iterm
                } else {
                    incr others
                    # Down through buffers and clock gates only
                    if {[regexp {^(BUF|ICG)} $master]} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend pending [$output getNet]
                            }
                        }
                    }
                }
            }
            set driver [$net getFirstOutput]
            if {$others || ![llength $registers] || $driver eq "NULL"} continue
            set buffer [$driver getInst]
            if {![string match BUF* [[$buffer getMaster] getName]]} continue
            lassign [$buffer getLocation] bx by
            set xs [list $bx]
            set ys [list $by]
            foreach iterm $registers {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {max($dx, $dy) <= $span} continue

            # Runs along the longer side of the registers alone
            set axis [expr {$dx >= $dy ? 0 : 1}]
            set placed {}
            foreach iterm $registers {
                set location [[$iterm getInst] getLocation]
                lappend placed [list [lindex $location $axis] $location $iterm]
            }
            set placed [lsort -integer -index 0 $placed]
            set runs {}
            set run {}
            foreach entry $placed {
                if {[llength $run] && ([lindex $entry 0] - [lindex $run 0 0] > $span
                        || [llength $run] >= $max_fanout)} {
                    lappend runs $run
                    set run {}
                }
                lappend run $entry
            }
            lappend runs $run

            set parent [[$buffer findITerm A] getNet]
            set master [$buffer getMaster]
            set index 0
            foreach run $runs {
                set sum_x 0
                set sum_y 0
                foreach entry $run {
                    lassign [lindex $entry 1] x y
                    incr sum_x $x
                    incr sum_y $y
                }
                set x [expr {$sum_x / [llength $run] - [$master getWidth] / 2}]
                set y [expr {$sum_y / [llength $run]}]
                if {$index == 0} {
                    $buffer setLocation $x $y
                } else {
                    set name [$buffer getName]_run_$index
                    set copy [odb::dbInst_create $block $master $name]
                    set output [odb::dbNet_create $block [$net getName]_run_$index]
                    $output setSigType CLOCK
                    [$copy findITerm A] connect $parent
                    [$copy findITerm Y] connect $output
                    foreach entry $run {
                        set iterm [lindex $entry 2]
                        $iterm disconnect
                        $iterm connect $output
                    }
                    $copy setLocation $x $y
                    $copy setPlacementStatus PLACED
                    incr copies
                }
                incr index
            }
            incr leaves
        }
    }
    puts "clock tree: $leaves long leaves cut into runs, $copies leaf buffer copies"
}
