set stage_input 8_1_eco.odb
set session_corners {ss ff}
set clock_tree_built 1
source flow/common/session.tcl
source flow/top/settings.tcl
source flow/top/report.tcl
set final $::env(LEVEL_DIR)/6_final

# FILL
# Every gap in the rows is filled, the one-site gaps of the padding too.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# DATABASE AND NETLIST
source flow/common/port_nets.tcl
name_port_nets [ord::get_db_block]
write_db $final.odb
write_def $final.def
write_verilog $final.v

# FINAL TIMING
source flow/common/extract.tcl
extract_and_annotate $final.spef
source flow/top/port_references.tcl
report_stage 6_final extracted
report_top_cells 6_final
report_hierarchy_skew 6_final
