set stage_input 8_route.odb
set session_corners {ss ff}
set clock_tree_built 1
source flow/common/session.tcl
source flow/slice/settings.tcl
source flow/common/post_route.tcl
set reports $::env(LEVEL_DIR)/reports
set_routing_layers -signal $slice_min_layer-$slice_max_layer -clock [join $slice_clock_layers -]
source flow/common/extract.tcl

# EXTRACTED PARASITICS
# The loop keeps off the session's corner variable, which names the
# corner in the stage report's header.
foreach spef_corner $session_corners {
    read_spef -corner $spef_corner $::env(LEVEL_DIR)/8_route.spef
}

# MISSES
# A clean routed database passes through unchanged. Any edit makes the
# detailed router revisit the whole block: one slew buffer and 11 hold
# buffers took half as long as the first route and left untouched pins
# without access (DRT-1231).
tee -variable slews -quiet {report_check_types -max_slew -max_capacitance -violators}
set over [regexp -all -line {\(VIOLATED\)} $slews]
set hold [sta::worst_slack_cmd min]
puts [format "eco: %d slew or capacitance violations, worst hold %.1f ps" $over [expr {$hold * 1e12}]]
if {!$over && $hold >= 0} {
    write_db $::env(LEVEL_DIR)/8_1_eco.odb
    file copy -force $::env(LEVEL_DIR)/8_route.spef $::env(LEVEL_DIR)/8_1_eco.spef
    report_stage 8_1_eco extracted
} else {
    # EDITS
    eco_begin
    split_slow_loads BUFx8_ASAP7_75t_L
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
    repair_timing -hold
    set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
    eco_end
    check_drivers
    global_connect
    check_placement -verbose

    # DETAILED ROUTE
    detailed_route \
        -output_drc $reports/8_1_eco_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
    set markers [count_markers $reports/8_1_eco_drc.rpt]
    write_db $::env(LEVEL_DIR)/8_1_eco.odb

    # CHECKS
    # The stage fails on any marker, or on a pin still over the slew limit
    # once the new wires are extracted.
    extract_and_annotate $::env(LEVEL_DIR)/8_1_eco.spef
    report_stage 8_1_eco extracted
    tee -variable slews -quiet {report_check_types -max_slew -max_capacitance -violators}
    set over [regexp -all -line {\(VIOLATED\)} $slews]
    if {$markers || $over} {
        error "eco: $markers routing violations and $over slew or capacitance violations left"
    }
}
