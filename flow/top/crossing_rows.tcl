# Crossing rows: the global routes of the nets that cross a slice on its
# reserved M6 tracks, spread so that no global-route tile row over a slice
# carries more of them than it holds reserved tracks, and so that where
# bundles meet each row keeps a free track where one can be had.
#
# The global router sees the slices without their M6 obstructions (see the
# global-route stage), so it takes a tile row over a slice at the capacity
# of open metal, while the row holds one or two reserved tracks (0.32 um
# apart in 0.57 um rows). Run 25's routes put up to four crossing runs in
# one row, 234 runs over their row's tracks in all, and the detailed
# router has to push the surplus onto the next rows' tracks.
#
# Here each tile row over a slice gets the count of reserved tracks whose
# wire lies in it. M6 runs that end over a slice, or belong to a clock
# net, stay where they are and take their rows first; where they are more
# than a row holds, the surplus is counted on the nearest rows with a free
# track, since that is where the detailed router has to put it.
#
# The runs that cross whole slices and end outside them are then spread
# over the rows, pushed outward from the middle of the bundle of their row
# of slices, inner runs first. Each takes the first row at or beyond its own
# that leaves a free track in every window of three rows round it, so that a
# wire that the detailed router cannot keep on its track finds a free one
# within a row. Runs keep their order and move the least that this takes.
# Run 33 filled every row over slice 2 from y = 317 to 337 um to its tracks,
# and all 28 of the router's last markers were M6 shorts in such rows over
# slices 2 and 6. Where no row within reach keeps that free track, the
# nearest row with a free track is taken. A moved run gets guides on M5 and
# M7 along its two end tiles, from its old row to its new one, with the vias
# between, so that the router can join it to what the old row met there.
# Its ends lie in the channels, where M5 and M7 are open.

proc crossing_rows_tracks {slice_master layer_name period} {
    # Centres of the reserved tracks, in the slice's own coordinates: the
    # gaps of at least one pitch between its full-width obstructions on the
    # layer, the slice's edges included. The abstract obstructs the other
    # tracks one at a time, 32 nm apart, and those narrow gaps hold no
    # track.
    set width [$slice_master getWidth]
    set height [$slice_master getHeight]
    set pitch [[[ord::get_db_tech] findLayer $layer_name] getPitch]
    set strips [list {0 0} [list $height $height]]
    foreach box [$slice_master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $layer_name} {
            continue
        }
        if {[$box xMax] - [$box xMin] < 0.9 * $width} {
            continue
        }
        lappend strips [list [$box yMin] [$box yMax]]
    }
    set strips [lsort -integer -index 0 $strips]
    set tracks {}
    foreach a [lrange $strips 0 end-1] b [lrange $strips 1 end] {
        if {[lindex $b 0] - [lindex $a 1] >= $pitch} {
            lappend tracks [expr {([lindex $a 1] + [lindex $b 0]) / 2}]
        }
    }
    set expected [expr {($height / $pitch + $period - 1) / $period}]
    if {[llength $tracks] != $expected} {
        error "crossing rows: [llength $tracks] reserved $layer_name tracks found in [$slice_master getName],\
            $expected expected (every ${period}th track)"
    }
    return $tracks
}

proc spread_crossing_rows {block slice_master layer_name period report_file {max_shift 80} {window 3} {jog_um 8.0}} {
    set tech [[$block getDataBase] getTech]
    set layer [$tech findLayer $layer_name]
    set below [$tech findRoutingLayer [expr {[$layer getRoutingLevel] - 1}]]
    set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
    set jog_span [expr {round($jog_um * [$block getDbUnitsPerMicron])}]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "crossing rows: the block has no global-route tile grid"
    }
    set rows_y [$grid getGridY]
    set step [expr {[lindex $rows_y 1] - [lindex $rows_y 0]}]
    set origin [lindex $rows_y 0]
    foreach y [lrange $rows_y 1 end] prev [lrange $rows_y 0 end-1] {
        if {$y - $prev != $step} {
            error "crossing rows: the tile grid is not uniform in y ($prev, $y)"
        }
    }

    # Slices and the capacity of each tile row that lies wholly over one.
    set tracks [crossing_rows_tracks $slice_master $layer_name $period]
    set slices {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $slice_master} {
            lappend slices $inst
        }
    }
    if {[llength $slices] == 0} {
        error "crossing rows: no instance of [$slice_master getName]"
    }
    set slice_x {}
    foreach inst $slices {
        set box [$inst getBBox]
        set name [$inst getName]
        dict set slice_x $name [list [$box xMin] [$box xMax]]
        dict set slice_y $name [$box yMin]
        lassign [$inst getOrigin] ox oy
        set first [expr {([$box yMin] - $origin + $step - 1) / $step}]
        set last [expr {([$box yMax] - $origin) / $step - 1}]
        for {set r $first} {$r <= $last} {incr r} {
            set cap($name,$r) 0
        }
        foreach t $tracks {
            set r [expr {($oy + $t - $origin) / $step}]
            if {[info exists cap($name,$r)]} {
                incr cap($name,$r)
            }
        }
    }

    # M6 runs: a net's wire guides on the layer, one row high, merged along
    # each row.
    set runs {}
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
            continue
        }
        set spans [dict create]
        set tall {}
        foreach guide [$net getGuides] {
            if {[$guide getLayer] ne $layer || [$guide getViaLayer] ne $layer} {
                continue
            }
            set box [$guide getBox]
            if {[$box yMax] - [$box yMin] != $step} {
                lappend tall $guide
                continue
            }
            set r [expr {([$box yMin] - $origin) / $step}]
            dict lappend spans $r [list [$box xMin] [$box xMax] $guide]
        }
        foreach guide $tall {
            set box [$guide getBox]
            set r0 [expr {([$box yMin] - $origin) / $step}]
            set r1 [expr {([$box yMax] - $origin - 1) / $step}]
            for {set r $r0} {$r <= $r1} {incr r} {
                lappend runs [list $net $r [$box xMin] [$box xMax] {} fixed]
            }
        }
        dict for {r list} $spans {
            set list [lsort -integer -index 0 $list]
            set cur {}
            foreach item $list {
                lassign $item x0 x1 guide
                if {$cur ne {} && $x0 <= [lindex $cur 1]} {
                    lset cur 1 [expr {max([lindex $cur 1], $x1)}]
                    lset cur 2 [concat [lindex $cur 2] [list $guide]]
                } else {
                    if {$cur ne {}} {
                        lappend runs [list $net $r {*}$cur [expr {$type eq "CLOCK" ? "fixed" : "free"}]]
                    }
                    set cur [list $x0 $x1 [list $guide]]
                }
            }
            lappend runs [list $net $r {*}$cur [expr {$type eq "CLOCK" ? "fixed" : "free"}]]
        }
    }

    # Which slices each run lies over, and whether it may move.
    set fixed {}
    set movable {}
    foreach run $runs {
        lassign $run net r x0 x1 guides kind
        set over {}
        set whole 1
        foreach name [dict keys $slice_x] {
            lassign [dict get $slice_x $name] sx0 sx1
            if {$x1 <= $sx0 || $x0 >= $sx1 || ![info exists cap($name,$r)]} {
                continue
            }
            lappend over $name
            if {$x0 > $sx0 || $x1 < $sx1} {
                set whole 0
            }
        }
        if {[llength $over] == 0} {
            continue
        }
        if {$kind eq "free" && $whole} {
            lappend movable [list $net $r $x0 $x1 $guides $over]
        } else {
            lappend fixed [list $net $r $over]
        }
    }
    foreach item $fixed {
        lassign $item net r over
        foreach name $over {
            incr used($name,$r)
        }
    }
    set over_before 0
    foreach key [array names cap] {
        set demand [expr {[info exists used($key)] ? $used($key) : 0}]
        foreach item $movable {
            if {[lindex $item 1] == [lindex [split $key ,] 1] && [lindex [split $key ,] 0] in [lindex $item 5]} {
                incr demand
            }
        }
        if {$demand > $cap($key)} {
            incr over_before [expr {$demand - $cap($key)}]
        }
    }

    # Fixed runs over their row's tracks: the surplus is counted on the
    # nearest rows of the same slice with a free track.
    set over_fixed 0
    set rows_over 0
    set spilled 0
    foreach key [lsort [array names cap]] {
        if {![info exists used($key)] || $used($key) <= $cap($key)} {
            continue
        }
        lassign [split $key ,] name r
        set surplus [expr {$used($key) - $cap($key)}]
        incr over_fixed $surplus
        incr rows_over
        for {set d 1} {$d <= $max_shift && $surplus > 0} {incr d} {
            foreach candidate [list [expr {$r - $d}] [expr {$r + $d}]] {
                while {$surplus > 0 && [crossing_rows_fits cap used [list $name] $candidate 0]} {
                    incr used($name,$candidate)
                    incr surplus -1
                    incr spilled
                }
            }
        }
    }

    # Bundle middles, by row of slices
    set naturals [dict create]
    foreach item $movable {
        lassign $item net r x0 x1 guides over
        dict lappend naturals [dict get $slice_y [lindex $over 0]] $r
    }
    set middle [dict create]
    dict for {slice_row list} $naturals {
        set list [lsort -integer $list]
        dict set middle $slice_row [lindex $list [expr {[llength $list] / 2}]]
    }

    # Push outward, inner runs first
    set order {}
    foreach item $movable {
        lassign $item net r x0 x1 guides over
        set m [dict get $middle [dict get $slice_y [lindex $over 0]]]
        lappend order [list [expr {abs($r - $m)}] [expr {$r >= $m ? 1 : -1}] $item]
    }
    set order [lsort -integer -index 0 [lsort -command crossing_rows_order_entries $order]]
    set moved 0
    set moved_tight 0
    set shift_sum 0
    set shift_max 0
    set stuck {}
    foreach entry $order {
        lassign $entry distance direction item
        lassign $item net r x0 x1 guides over
        set target ""
        foreach spare [list $window 0] {
            foreach sign [list $direction [expr {-$direction}]] {
                for {set d 0} {$d <= $max_shift && $target eq ""} {incr d} {
                    set candidate [expr {$r + $sign * $d}]
                    if {[crossing_rows_fits cap used $over $candidate $spare]} {
                        set target $candidate
                    }
                }
            }
            if {$target ne ""} {
                break
            }
        }
        if {$target eq ""} {
            lappend stuck [$net getName]
            continue
        }
        foreach name $over {
            incr used($name,$target)
        }
        if {$target == $r} {
            continue
        }
        set west [lindex [lsort -integer [lmap name $over {lindex [dict get $slice_x $name] 0}]] 0]
        set east [lindex [lsort -integer [lmap name $over {lindex [dict get $slice_x $name] 1}]] end]
        crossing_rows_move $block $layer $below $above $origin $step $net $r $target $x0 $x1 $guides \
            $west $east $jog_span
        incr moved
        incr moved_tight [expr {$spare == 0}]
        incr shift_sum [expr {abs($target - $r)}]
        set shift_max [expr {max($shift_max, abs($target - $r))}]
    }

    # Rows at their tracks, and rows at their tracks between two rows at
    # theirs (no free track within a row of a run there), per slice.
    set full 0
    set full_run 0
    set track_sum 0
    set used_sum 0
    foreach counts {slice_tracks slice_used slice_full slice_packed} {
        set $counts [dict create]
    }
    foreach key [array names cap] {
        lassign [split $key ,] name r
        set u [expr {[info exists used($key)] ? $used($key) : 0}]
        incr track_sum $cap($key)
        incr used_sum [expr {min($u, $cap($key))}]
        dict incr slice_tracks $name $cap($key)
        dict incr slice_used $name [expr {min($u, $cap($key))}]
        dict incr slice_full $name 0
        dict incr slice_packed $name 0
        if {$cap($key) == 0 || $u < $cap($key)} {
            continue
        }
        incr full
        dict incr slice_full $name
        set packed 1
        foreach n [list [expr {$r - 1}] [expr {$r + 1}]] {
            if {[info exists cap($name,$n)] && [crossing_rows_fits cap used [list $name] $n 0]} {
                set packed 0
            }
        }
        incr full_run $packed
        dict incr slice_packed $name $packed
    }
    set out [open $report_file w]
    puts $out "crossing rows: $layer_name runs over [llength $slices] slices"
    puts $out "  tile rows wholly over a slice          [array size cap]"
    puts $out "  reserved tracks in them                $track_sum"
    puts $out "  fixed runs (end over a slice, clock)   [llength $fixed]"
    puts $out "  fixed runs over a row's tracks         $over_fixed in $rows_over rows, $spilled counted on rows beside"
    puts $out "  runs that cross whole slices           [llength $movable]"
    puts $out "  runs over a row's tracks, before       $over_before"
    puts $out "  runs moved                             $moved ($moved_tight of them with no spare track within reach)"
    puts $out "  shift of a moved run, rows             mean [format %.2f [expr {$moved ? double($shift_sum) / $moved : 0}]], most $shift_max"
    puts $out "  runs with no row within $max_shift rows     [llength $stuck] $stuck"
    puts $out "  tracks taken                           $used_sum of $track_sum"
    puts $out "  rows filled to their tracks            $full, $full_run of them between two such rows"
    puts $out "  by slice: tracks taken, rows full, rows full between full rows"
    foreach name [lsort [dict keys $slice_tracks]] {
        puts $out [format "    %-10s %4d of %4d (%2.0f%%)  %4d  %4d" $name [dict get $slice_used $name] \
            [dict get $slice_tracks $name] [expr {100.0 * [dict get $slice_used $name] / max(1, [dict get $slice_tracks $name])}] \
            [dict get $slice_full $name] [dict get $slice_packed $name]]
    }
    close $out
    puts "crossing rows: $moved of [llength $movable] crossing runs moved, $over_before over before, $over_fixed fixed over after,\
        $full rows full ($full_run between full rows), [llength $stuck] without a row"
    if {[llength $stuck] > 0} {
        error "crossing rows: no row with a free reserved track for [llength $stuck] runs: [lrange $stuck 0 9]"
    }
    return [list $moved $over_before $over_fixed $full_run]
}

proc crossing_rows_order {a b} {
    foreach i {1 2} {
        set d [expr {[lindex $a $i] - [lindex $b $i]}]
        if {$d != 0} {
            return $d
        }
    }
    return [string compare [[lindex $a 0] getName] [[lindex $b 0] getName]]
}

proc crossing_rows_fits {cap_name used_name over r window} {
    # Whether row r has a free track over every slice in over. With a
    # window of rows, each window of that many rows round r must keep a
    # free track after the run is added.
    upvar 1 $cap_name cap $used_name used
    foreach name $over {
        if {![info exists cap($name,$r)]} {
            return 0
        }
        set u [expr {[info exists used($name,$r)] ? $used($name,$r) : 0}]
        if {$u >= $cap($name,$r)} {
            return 0
        }
        for {set first [expr {$r - $window + 1}]} {$window > 0 && $first <= $r} {incr first} {
            set free 0
            for {set row $first} {$row < $first + $window} {incr row} {
                if {[info exists cap($name,$row)]} {
                    set u [expr {[info exists used($name,$row)] ? $used($name,$row) : 0}]
                    incr free [expr {max(0, $cap($name,$row) - $u)}]
                }
            }
            if {$free < 2} {
                return 0
            }
        }
    }
    return 1
}

proc crossing_rows_order_entries {a b} {
    return [crossing_rows_order [lindex $a 2] [lindex $b 2]]
}

proc crossing_rows_move {block layer below above origin step net r target x0 x1 guides west east span} {
    # The run's guides from row r to row target. Along each end, as far as
    # span or the slice edge (west, east), M5 and M7 guides join the two
    # rows, with the old row's M6 and the vias between, so that the jogs of
    # a bundle can stand side by side in the channel rather than in one tile.
    foreach guide $guides {
        odb::dbGuide_destroy $guide
    }
    set y0 [expr {$origin + $target * $step}]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 [expr {$y0 + $step}]] 0
    set lo [expr {$origin + min($r, $target) * $step}]
    set hi [expr {$origin + (max($r, $target) + 1) * $step}]
    set ends [list [list $x0 [expr {max($x0 + $step, min($x0 + $span, $west))}]] \
                   [list [expr {min($x1 - $step, max($x1 - $span, $east))}] $x1]]
    foreach end $ends {
        lassign $end ex0 ex1
        foreach side [list $below $above] {
            odb::dbGuide_create $net $side $side [odb::new_Rect $ex0 $lo $ex1 $hi] 0
        }
        set ry [expr {$origin + $r * $step}]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $ex0 $ry $ex1 [expr {$ry + $step}]] 0
        foreach row [list $r $target] {
            set ry [expr {$origin + $row * $step}]
            odb::dbGuide_create $net $below $layer [odb::new_Rect $ex0 $ry $ex1 [expr {$ry + $step}]] 0
            odb::dbGuide_create $net $layer $above [odb::new_Rect $ex0 $ry $ex1 [expr {$ry + $step}]] 0
        }
    }
}
