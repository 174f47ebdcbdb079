set stage_input 8_route.odb
set session_corners {ss ff}
set clock_tree_built 1
source flow/common/session.tcl
source flow/top/settings.tcl
source flow/top/report.tcl
source flow/common/post_route.tcl
source flow/common/extract.tcl
set reports $::env(LEVEL_DIR)/reports
set_routing_layers -signal $top_min_layer-$top_max_layer -clock [join $top_clock_layers -]

# EXTRACTED PARASITICS
# The routed top's own SPEF, read at each corner of the session. Setup on
# the slice te_valid paths, slew on long nets across the slices and hold
# at the scan inputs are judged on these wires only: the placement and
# global-route estimates missed them by 50 to 600 ps (run 19).
# The loop keeps off the session's corner variable, which names the
# corner in the stage report's header.
foreach spef_corner $session_corners {
    read_spef -corner $spef_corner $::env(LEVEL_DIR)/8_route.spef
}
source flow/top/port_references.tcl
proc eco_figures {when} {
    tee -variable slews -quiet {report_check_types -max_slew -max_capacitance -violators}
    set over [regexp -all -line {\(VIOLATED\)} $slews]
    puts [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" $when \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $over]
    return $over
}
eco_figures before

# GRID
# The supply vias whose V7 cuts stand past an M7 wire's end come out first,
# so that the router sees the grid as it is written (see grid_ends.tcl).
source flow/top/grid_ends.tcl
mend_grid_via_ends

# EDITS
# Setup first, since upsizing the drivers of long nets also mends most of
# their slew; the loads still over the limit then get a buffer among them,
# and hold is repaired last with the kit's delay cells freed, as at the
# clock tree stage. Cells stay free, since setup repair sizes them.
eco_begin 0
# Only sizing: on the routed top, buffer removal crashed the resizer
# (signal 11 in stitchTrees) and new buffers stopped it with RSZ-0074 (no
# global route for the net), both on run 19. Pin swaps, here and in the
# last gasp, ignore the crossing segments' dont_touch (ODB-0372 on run 44).
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 500 -sequence "sizeup" \
    -skip_pin_swap -skip_last_gasp

# LONG WIRES ON SETUP PATHS
# A failing path's load that sits more than 35 ps of wire from its driver
# gets a buffer halfway along the wire (run 44: 129 ps between two of
# rst_sync_n's buffers, from the east channel into the band; on its final
# database proj_ready still missed setup by 17.6 ps at SS with 52 ps of
# wire into the reset gate's NOR2, whose input slewed at 159 ps, and 38 ps
# from the gate's buffer to the output buffer at the west edge).
proc split_long_wires {buffer min_wire} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
    # The pins of every path first: reading arrivals can free the paths.
    set paths [lmap path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max 0] {lmap pin [lreverse [[$path_end path] pins]] {get_full_name $pin}}]
    set loads [dict create]
    foreach names $paths {
        set driver ""
        foreach name $names {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set driver ""
                continue
            }
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
                continue
            }
            if {$driver eq "" || [get_property $pin is_clock]} {
                continue
            }
            set wire [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])
                            - max([get_property $driver arrival_max_rise], [get_property $driver arrival_max_fall])}]
            if {$wire > $min_wire} {
                dict set loads $name [list [get_full_name $driver] $wire]
            }
        }
    }
    set inserted 0
    dict for {load info} $loads {
        lassign $info driver wire
        set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $load]]]
        if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $load]]] getLocation] load_x load_y
        if {[get_pins -quiet $driver] eq ""} {
            continue
        }
        lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver]]] getLocation] driver_x driver_y
        # The midpoint, or else the middle of either L-shaped route, whichever
        # first lies off the slices, since no cell can stand over a slice.
        set half [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / 2}]
        set step_x [expr {min($half, abs($load_x - $driver_x)) * ($load_x >= $driver_x ? 1 : -1)}]
        set step_y [expr {min($half, abs($load_y - $driver_y)) * ($load_y >= $driver_y ? 1 : -1)}]
        set rest_x [expr {($half - abs($step_y)) * ($load_x >= $driver_x ? 1 : -1)}]
        set rest_y [expr {($half - abs($step_x)) * ($load_y >= $driver_y ? 1 : -1)}]
        set candidates [list [list [expr {($load_x + $driver_x) / 2}] [expr {($load_y + $driver_y) / 2}]] \
            [list [expr {$driver_x + $step_x}] [expr {$driver_y + $rest_y}]] \
            [list [expr {$driver_x + $rest_x}] [expr {$driver_y + $step_y}]]]
        set site ""
        foreach point $candidates {
            lassign $point x y
            set over 0
            foreach box $macros {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set over 1
                }
            }
            if {!$over} {
                set site $point
                break
            }
        }
        if {$site eq ""} {
            puts "eco: $load, [format %.1f $wire] ps of wire from $driver, has no place off the slices"
            continue
        }
        lassign $site x y
        insert_buffer -buffer_cell $buffer -load_pins [get_pins $load] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_wire_$inserted -net_name eco_wire_net_$inserted
        puts [format "eco: %s, %.1f ps of wire from %s, behind a %s at (%.2f, %.2f)" $load $wire $driver $buffer \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr inserted
    }
    return $inserted
}
split_long_wires BUFx12f_ASAP7_75t_L 35

# SLOW DATA PINS
# A failing endpoint whose data pin slews at over 60 ps, on a net with no
# other load, gets a buffer beside the net's driver, which then drives only
# the buffer (run 44: the held te_data registers of slice 7 sit in the east
# column, 13 fF of wire from their AOI21x1 gates, whose output slewed at 183
# ps at SS; setup -18.0 ps into te_data[343]). On run 44's final database,
# with placement estimates, such a buffer on 19 endpoints took
# te_data[343] from -45.6 to -23.8 ps and te_data[336] from -48.2 to -25.1
# ps.
proc buffer_slow_endpoints {buffer min_slew} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set endpoints [lmap path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max 0] {get_full_name [$path_end pin]}]
    set inserted 0
    foreach name $endpoints {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"
            || [get_property $pin slew_max] <= $min_slew} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net isDoNotTouch] || [$db_net getSigType] eq "CLOCK"
            || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
            continue
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
        set slew [get_property $pin slew_max]
        insert_buffer -buffer_cell $buffer -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_slow_$inserted -net_name eco_slow_net_$inserted
        puts [format "eco: %s slews at %.1f ps, a %s beside its driver %s" $name $slew $buffer \
            [get_full_name $driver]]
        incr inserted
    }
    return $inserted
}
buffer_slow_endpoints BUFx6f_ASAP7_75t_L 60
split_slow_loads BUFx8_ASAP7_75t_L
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# LAST HOLD MISSES
# The hold repair above leaves endpoints whose fast path shares its gates
# with slower ones (run 36: the held te_data registers behind te_ready,
# -16.2 ps at FF after 17 resizes, RSZ-0064). Each such endpoint gets a
# delay cell on the input pin nearest to it along its fast path that has
# 60 ps of setup slack, sized up while hold is short and setup keeps 20 ps,
# up to three cells an endpoint.
proc mend_hold_endpoints {hold_margin setup_margin setup_floor} {
    set delay_cells [lmap size {1 2 3 4} {lindex [get_lib_cells */HB${size}xp67_ASAP7_75t_L] 0}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set paths [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max [expr {$hold_margin * 1e-12}]]
    set endpoints [lmap path $paths {$path pin}]
    set inserted 0
    set short {}
    foreach endpoint $endpoints {
        for {set round 0} {$round < 3 && [get_property $endpoint slack_min] < $hold_margin} {incr round} {
            set path [lindex [find_timing_paths -path_delay min -to $endpoint] 0]
            set target ""
            foreach pin [[$path path] pins] {
                if {[get_property $pin direction] eq "input" && [string first / [get_full_name $pin]] >= 0
                    && [get_property $pin slack_max] > $setup_margin} {
                    set target $pin
                    break
                }
            }
            if {$target eq ""} {
                break
            }
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $target]] getLocation] x y
            insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $target \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name hold_end_$inserted -net_name hold_end_net_$inserted
            incr inserted
            # insert_buffer appends a number to the names it is given.
            set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $target] -filter "direction == output"]]
            for {set size 1} {$size < [llength $delay_cells] && [get_property $endpoint slack_min] < $hold_margin} {incr size} {
                replace_cell $cell [lindex $delay_cells $size]
                if {[get_property [get_pins -of_objects $cell -filter "direction == input"] slack_max] < $setup_floor} {
                    replace_cell $cell [lindex $delay_cells [expr {$size - 1}]]
                    break
                }
            }
        }
        if {[get_property $endpoint slack_min] < 0} {
            lappend short [get_full_name $endpoint]
        }
    }
    puts "eco: $inserted delay cells on the last hold misses, [llength $short] endpoints still below 0 [lrange $short 0 4]"
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
mend_hold_endpoints 5 60 20
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
# Only new and resized cells are legalized: every cell that kept its master
# and place is locked for the legalizer, and eco_end frees it again. With
# all cells free the legalizer moved routed neighbours as well, and the
# router then found no access to one of them (DRT-1231 on
# port_data[29]$_DFFE_PP_/SE, run 33).
set block [ord::get_db_block]
set locked 0
dict for {name cell} $eco_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"
        && $cell eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        incr locked
    }
}
puts "eco: $locked unchanged cells locked for legalization"
# The global router takes the slices' reserved M6 tracks as blocked (see the
# global-route stage), so a changed net that crosses a slice overflows
# there, and run 36's stage stopped with GRT-0116. Its guides still lead the
# detailed router, which sees the tracks.
eco_end -allow_congestion
check_drivers
global_connect
check_placement -verbose

# DETAILED ROUTE
# The router takes up the changed nets and the markers that the route
# stage left, and revisits the whole top on its first pass. A later call's
# first three passes leave routed nets alone and route only the changed
# ones (run 30: three passes took 4,166 markers to 3,927), so the passes
# that rip up nets round each marker come from the fourth on; the run
# stops earlier once no marker is left.
# The router can stop with DRT-1231 (a pin without an access point) on a
# pin of a net that the edits did not touch (port_data[29]$_DFFE_PP_/SE in
# run 33, with and without the unchanged cells locked). Each such net's
# wire is then destroyed and the router called again, up to five times;
# any other error stops the stage.
proc eco_detailed_route {drc_report} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        set failed [catch {
            tee -variable output [list detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1]
        } message]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
        if {$message ne "DRT-1231" || [llength $pins] == 0} {
            error "eco: detailed_route stopped: $message"
        }
        foreach {match pin_name} $pins {
            # The router prints the database's name, whose brackets may
            # carry backslashes.
            set slash [string last / $pin_name]
            set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "eco: no instance for DRT-1231 pin $pin_name"
            }
            set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "eco: DRT-1231 on $pin_name, wire of [$net getName] destroyed, routing again (attempt $attempt)"
        }
    }
    error "eco: detailed_route still stops with DRT-1231 after five attempts"
}
eco_detailed_route $reports/8_1_eco_drc.rpt
source flow/top/markers.tcl
set markers [report_markers $reports/8_1_eco_drc.rpt 8_1_eco]
check_antennas -report_file $reports/8_1_eco_antennas.rpt
write_db $::env(LEVEL_DIR)/8_1_eco.odb

# CHECKS
# Markers and misses are reported and handed on to sign-off, which judges
# them.
extract_and_annotate $::env(LEVEL_DIR)/8_1_eco.spef
report_stage 8_1_eco extracted
report_top_cells 8_1_eco
report_hierarchy_skew 8_1_eco
eco_figures after
puts "eco: $markers routing violations left, see $reports/8_1_eco_drc.rpt"
