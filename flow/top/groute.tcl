set stage_input 6_cts.odb
set session_corners {ss ff}
set clock_tree_built 1
source flow/common/session.tcl
source flow/top/settings.tcl
source flow/top/report.tcl
set reports $::env(LEVEL_DIR)/reports
set_routing_layers -signal $top_min_layer-$top_max_layer -clock [join $top_clock_layers -]

# SLICES AS THE GLOBAL ROUTER SEES THEM
# The global router takes the last free track of a macro's obstructed tile
# as blocked too, so it finds no capacity on the reserved M6 tracks over
# the slices, where a tile holds one or two of them. For the global route
# alone, the slices take a copy of their abstract without M6 obstructions.
# The slices' supply pins, bundles of four M6 wires on the free tracks
# between reserved ones, go to M5 in that copy for the same reason: a
# bundle across two cells took both to no capacity over the whole width of
# the slice (run 21, 163 cells a row), though it takes no reserved track.
# The detailed router reads the true abstract.
source flow/slice/settings.tcl
set block [ord::get_db_block]
set slice_master [[ord::get_db] findMaster $top_slice_master]
set lef_in [open [lindex $::env(EXTRA_LEFS) 0]]
set layer ""
set obstructions 0
set lines {}
foreach line [split [read $lef_in] \n] {
    regexp {^\s*(OBS|END)\s*$} $line -> obstructions
    regexp {^\s*LAYER (\S+)( DESIGNRULEWIDTH \S+)? ;} $line -> layer
    if {$obstructions eq "OBS" && $layer eq $slice_reserved_layer && [regexp {^\s*(LAYER|RECT)} $line]} {
        continue
    }
    if {[regexp {^\s*PIN (\S+)\s*$} $line -> pin]} {
        set supply [expr {$pin in {VDD VSS}}]
    } elseif {$obstructions eq "OBS"} {
        set supply 0
    }
    if {[info exists supply] && $supply && [regexp "^\\s*LAYER $slice_reserved_layer ;" $line]} {
        regsub $slice_reserved_layer $line M5 line
    }
    lappend lines $line
}
close $lef_in
set routing_lef $::env(LEVEL_DIR)/tbu_slice_global_route.lef
set lef_out [open $routing_lef w]
puts -nonewline $lef_out [join $lines \n]
close $lef_out
read_lef -library $routing_lef
set routing_master [[[ord::get_db] findLib tbu_slice_global_route] findMaster $top_slice_master]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $slice_master} {
        $inst swapMaster $routing_master
    }
}

# SLICE PIN VIAS AS THE GLOBAL ROUTER SEES THEM
# The top's VIA67 on each slice supply bundle sit on the bundle's own
# tracks, between reserved ones, but the router takes their M6 ends as a
# blockage of every tile along the bundle's row, and of two tiles where the
# bundle crosses a tile edge. The 46 tile-engine segments that still went
# round the east slices in run 23 lay on such rows. The vias are taken out
# for the global routes and put back before the database is written.
set hidden_vias {}
set via67 [[ord::get_db_tech] findVia VIA67]
set slice_boxes [lmap inst [$block getInsts] {
    if {[$inst getMaster] ne $routing_master} continue
    $inst getBBox
}]
foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    foreach box [$swire getWires] {
        if {![$box isVia] || [$box getTechVia] ne $via67} {
            continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach slice $slice_boxes {
            if {$x > [$slice xMin] && $x < [$slice xMax] && $y > [$slice yMin] && $y < [$slice yMax]} {
                lappend hidden_vias [list $swire $x $y [$box getWireShapeType] [$box xMin] [$box yMin]]
                odb::dbSBox_destroy $box
                break
            }
        }
    }
}
puts "global route: [llength $hidden_vias] slice pin vias out of the router's view"

# GLOBAL ROUTE
# Trunk nets keep to the clock layers, since the router applies that range
# only to clock nets that reach no register. M6 and M7 keep their whole
# capacity: derating M6 to its share over the slices starved the band.
# The wires that cross a slice mostly run from a register slice straight to
# its pin in the same row, on the pin's own reserved track. An overflow
# stops the stage.
set_global_routing_layer_adjustment $top_min_layer-M5 $top_layer_adjustment
set_global_routing_layer_adjustment M6-$top_max_layer 0
global_route -congestion_iterations 100 -congestion_report_file $reports/7_groute_congestion.rpt -verbose
source flow/common/clock_tree.tcl
source flow/common/trunk_routes.tcl
hold_trunks_to_clock_layers $block {clk ring_clk} $top_clock_layers $::env(LEVEL_DIR)/7_groute_trunks.seg

# ELECTRICAL REPAIR ON GLOBAL ROUTES
# Slew and capacitance are repaired from the global routes' parasitics with
# a margin, since long nets over the slices gain slew once extracted. The
# design is then legalized and routed again whole: the router's incremental
# mode stopped with GRT-0228 (an edge usage of 65535) here. Setup repair on
# these parasitics ran past ten minutes in its first step (WNS -316 ps), so
# setup is repaired at the clock tree and after extraction instead.
set slew_margin 20
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $slew_margin

# HOLD REPAIR ON GLOBAL ROUTES
# Hold is repaired again here at both corners. Long nets that cross the
# slices run on M6 and M7 once routed, so their delay falls well below the
# placement estimate that the clock tree stage repaired against, while the
# top's clock arrivals rise. A scan input port to a held register slice lost
# 200 ps that way (run 17).
# Hold buffers stay off paths within 60 ps of failing setup here: in run
# 19 they lengthened the slice te_valid paths to the register slices' skid
# enables, whose extracted delay then came out well over this estimate.
set hold_margin 10
set setup_margin 60
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
detailed_placement
global_route -congestion_iterations 100 -congestion_report_file $reports/7_groute_congestion_repair.rpt -verbose
hold_trunks_to_clock_layers $block {clk ring_clk} $top_clock_layers $::env(LEVEL_DIR)/7_groute_trunks.seg
foreach via $hidden_vias {
    lassign $via swire x y type x_min y_min
    set box [odb::dbSBox_create $swire $via67 $x $y $type]
    if {[$box xMin] != $x_min || [$box yMin] != $y_min} {
        error "global route: a slice pin via came back off its place at ($x_min, $y_min)"
    }
}
global_connect
check_placement -verbose

# ANTENNAS
# The kit's technology LEF states no antenna rule, so the check is run for
# the record and finds nothing to repair.
check_antennas -report_file $reports/7_groute_antennas.rpt

# The true abstract again, before the database is written
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $routing_master} {
        $inst swapMaster $slice_master
    }
}
odb::dbLib_destroy [[ord::get_db] findLib tbu_slice_global_route]

report_stage 7_groute global_routing
report_crossings 7_groute
report_top_cells 7_groute
report_hierarchy_skew 7_groute
write_db $::env(LEVEL_DIR)/7_groute.odb
