set stage_input 7_1_guides.odb
set session_corners {ss ff}
set clock_tree_built 1
source flow/common/session.tcl
source flow/top/settings.tcl
source flow/top/report.tcl
set reports $::env(LEVEL_DIR)/reports
set_routing_layers -signal $top_min_layer-$top_max_layer -clock [join $top_clock_layers -]

# DETAILED ROUTE
# The guides come from the global route stored in the database, those of
# the nets across the slices from the guide stage. A report is written
# after every iteration, so that a run stopped early still shows its
# markers by type.
detailed_route \
    -output_drc $reports/8_route_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter 12 \
    -verbose 1

# CHECKS
# Markers the router leaves are counted and reported, and the layout goes
# on to fill, GDS and sign-off, which judges them.
set markers 0
if {[file exists $reports/8_route_drc.rpt]} {
    set drc [open $reports/8_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
check_antennas -report_file $reports/8_route_antennas.rpt
write_db $::env(LEVEL_DIR)/8_route.odb

source flow/common/extract.tcl
extract_and_annotate $::env(LEVEL_DIR)/8_route.spef
report_stage 8_route extracted
report_top_cells 8_route
report_hierarchy_skew 8_route
puts "route: $markers routing violations left, see $reports/8_route_drc.rpt"
