set stage_input 4_place.odb
source flow/common/session.tcl
source flow/top/settings.tcl
source flow/top/report.tcl
set_routing_layers -signal $top_min_layer-$top_max_layer

# TIMING REPAIR
# Clocks are still ideal, so only setup is repaired here. Pin swaps are
# left out at every setup repair of the top: the resizer's pin swap ignores
# the crossing segments' dont_touch and stopped the tree stage of run 44
# with ODB-0372 on a load of one.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

report_stage 5_dplace
report_top_cells 5_dplace
write_db $::env(LEVEL_DIR)/5_dplace.odb
