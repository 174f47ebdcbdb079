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
foreach corner $session_corners {
    read_spef -corner $corner $::env(LEVEL_DIR)/8_route.spef
}
proc eco_figures {when} {
    tee -variable slews -quiet {report_check_types -max_slew -max_capacitance -violators}
    set over [regexp -all -line {\(VIOLATED\)} $slews]
    puts [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" $when \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $over]
    return $over
}
eco_figures before

# ECO ROUND
# Setup repair resizes cells in place, which a locked cell refuses
# (ODB-0359), so unlike the slice's ECO round the top's cells stay free.
# Every net that reaches a new, resized or moved cell loses its wire, so
# that the detailed router routes it again.
proc top_eco_begin {} {
    global top_eco_cells
    set top_eco_cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set top_eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
}

proc top_eco_end {} {
    global top_eco_cells
    set block [ord::get_db_block]
    detailed_placement
    set changed 0
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $top_eco_cells $name]
            && [dict get $top_eco_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        incr changed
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
    global_route -end_incremental
    puts "eco: $changed new, resized or moved cells, [dict size $nets] nets to route again"
}

# EDITS
# Setup first, since upsizing the drivers of long nets also mends most of
# their slew; the loads still over the limit then get a buffer among them,
# and hold is repaired last with the kit's delay cells freed, as at the
# clock tree stage.
top_eco_begin
# Only sizing and pin swaps: on the routed top, buffer removal crashed the
# resizer (signal 11 in stitchTrees) and new buffers stopped it with
# RSZ-0074 (no global route for the net), both on run 19.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 500 -sequence "sizeup,swap"
split_slow_loads BUFx8_ASAP7_75t_L
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
top_eco_end
global_connect
check_placement -verbose

# DETAILED ROUTE
# The router takes up the changed nets and the markers that the route
# stage left, and revisits the whole top on its first pass.
detailed_route \
    -output_drc $reports/8_1_eco_drc.rpt \
    -droute_end_iter 2 \
    -verbose 1
set markers [count_markers $reports/8_1_eco_drc.rpt]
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
