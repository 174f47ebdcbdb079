set stage_input 7_groute.odb
set session_corners {ss ff}
set clock_tree_built 1
source flow/common/session.tcl
source flow/top/settings.tcl
source flow/top/report.tcl
set reports $::env(LEVEL_DIR)/reports
set_routing_layers -signal $top_min_layer-$top_max_layer -clock [join $top_clock_layers -]

# SLICES AS THE DETAILED ROUTER SEES THEM
# The abstract obstructs M6 one track at a time, each obstruction of the
# minimum width and saying so as its design rule width, so that a wire on a
# reserved track keeps the minimum spacing to them (see the slice's
# abstract stage). The stage stops on an abstract without that width.
set block [ord::get_db_block]
set lef_in [open [lindex $::env(EXTRA_LEFS) 0]]
set text [read $lef_in]
close $lef_in
if {![regexp {\n    LAYER M6 DESIGNRULEWIDTH [0-9.]+ ;} $text]} {
    error "route: the slice abstract's M6 obstructions carry no design rule width"
}

# CROSSING ROWS
# The global router saw the slices without their M6 obstructions, so the
# guides of the nets that cross a slice are spread over the tile rows by
# the reserved tracks that each row holds (flow/top/crossing_rows.tcl)
# before the detailed router reads them. A run with no free row within
# reach stops the stage. The step lives here rather than at the end of the
# global-route stage, so that a change to it restarts from that stage's
# database.
source flow/slice/settings.tcl
source flow/top/crossing_rows.tcl
spread_crossing_rows $block [[ord::get_db] findMaster $top_slice_master] \
    $slice_reserved_layer $slice_reserved_period $reports/8_route_crossing_rows.rpt

# DETAILED ROUTE
# The guides come from the global route stored in the database. With the
# slice abstract in strips, the router's track assignment put the crossing
# wires on obstructed tracks and each routing window stepped them back at
# its edges (221,876 markers after the first pass of run 24); with one
# obstruction per track the first pass left 25,136, most of them in the
# band (run 28). The first passes sweep every window; the later ones work
# where markers are left, and take the band's pin-access clusters down
# (run 32: 2,897 after two passes, 137 after four, in 19 more minutes). A later call starts again with sweeps that leave routed
# nets alone, so the passes are run here. Trunk guides on one clock layer
# are copied onto the other, so that the router's jogs stay on M6-M7.
source flow/common/clock_tree.tcl
foreach port {clk ring_clk} {
    widen_trunk_guides $block $port $top_clock_layers
}
detailed_route \
    -output_drc $reports/8_route_drc.rpt \
    -droute_end_iter 20 \
    -verbose 1

# CHECKS
# Markers the router leaves are counted and reported, and the layout goes
# on to fill, GDS and sign-off, which judges them.
source flow/top/markers.tcl
set markers [report_markers $reports/8_route_drc.rpt 8_route]
check_antennas -report_file $reports/8_route_antennas.rpt
write_db $::env(LEVEL_DIR)/8_route.odb

source flow/common/extract.tcl
extract_and_annotate $::env(LEVEL_DIR)/8_route.spef
report_stage 8_route extracted
report_top_cells 8_route
report_hierarchy_skew 8_route
puts "route: $markers routing violations left, see $reports/8_route_drc.rpt"
