set stage_input 5_dplace.odb
set session_corners {ss ff}
source flow/common/session.tcl
source flow/top/settings.tcl
source flow/top/report.tcl
source flow/common/clock_tree.tcl
source flow/top/clock_trunk.tcl
set_routing_layers -signal $top_min_layer-$top_max_layer -clock [join $top_clock_layers -]
set block [ord::get_db_block]

# SLICE CLOCK PINS
# The tree builder would put the slices on a macro tree of its own and
# delay every register to match their insertion, gated branches aside.
# Their pins are taken off the clock for the build and fed afterwards by a
# trunk of their own.
set slice_clock_pins [detach_macro_clock_pins $block clk]

# REGISTER COLUMNS
# The tile-engine register slices in a vertical channel get a tree of
# their own, so that the band's tree stays over the band.
set column_nets [split_register_columns $block clk BUFx16f_ASAP7_75t_L \
    $top_column_min_sinks $top_column_band_clear]

# CLOCK TREE
# LVT buffers, as the flops, so that the tree tracks them across corners.
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -repair_clock_nets

split_long_leaves $block {clk ring_clk} $top_leaf_span $top_leaf_fanout

build_slice_trunk clk $slice_clock_pins BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L $top_trunk_tap_offset

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again with the tree in place.
set clock_tree_built 1
read_sdc constraints/tbu_top_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# COLUMN BALANCE
# The tree builder balances the columns' trees against the band's only
# coarsely. Each column is delayed at its root, a buffer at a time, until
# its registers' mean arrival at SS comes within the skew target of the
# other registers' mean.
set delay_cell BUFx6f_ASAP7_75t_L
set column_target 10.0
foreach column $column_nets {
    set column_root [[$column getFirstOutput] getInst]
    set column_buffers 0
    while {$column_buffers < 4} {
        lassign [column_arrivals clk $column ss] inside outside
        puts [format "clock tree: %s mean %.1f ps, the other registers %.1f ps at SS" \
            [$column getName] $inside $outside]
        if {$inside >= $outside - $column_target} {
            break
        }
        lassign [$column_root getLocation] root_x root_y
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$column_root getName]/A] \
            -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
            -buffer_name [$column_root getName]_delay_$column_buffers \
            -net_name [$column getName]_delay_$column_buffers
        estimate_parasitics -placement
        incr column_buffers
    }
    puts "clock tree: $column_buffers buffers ahead of [$column_root getName]"
}

# HIERARCHY BALANCE
# A slice clocks its registers its own insertion after its pin, and the
# trunk can't reach the pins that early. The top's own tree is therefore
# delayed at its root, a buffer at a time, until the slices' registers
# come within 15 ps of the top's mean at SS.
set skew_target 15.0
set register_root ""
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    if {![string match clkbuf_slice_* [get_full_name $pin]]} {
        set register_root [get_full_name $pin]
    }
}
set root_buffers 0
while {[lindex [hierarchy_skew ss] 0] > $skew_target && $root_buffers < 6} {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $register_root]]] getLocation] root_x root_y
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $register_root] \
        -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
        -buffer_name clkbuf_register_delay_$root_buffers -net_name clknet_register_delay_$root_buffers
    estimate_parasitics -placement
    incr root_buffers
}
puts "clock tree: $root_buffers buffers ahead of the register tree"

# Where the top's tree comes out later than the slices' registers, the
# slice trunk is delayed at its root instead.
set trunk_buffers 0
while {[lindex [hierarchy_skew ss] 0] < -$skew_target && $trunk_buffers < 6} {
    set trunk_root [get_cells clkbuf_slice_root]
    lassign [[sta::sta_to_db_inst $trunk_root] getLocation] root_x root_y
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins clkbuf_slice_root/A] \
        -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
        -buffer_name clkbuf_slice_delay_$trunk_buffers -net_name clknet_slice_delay_$trunk_buffers
    estimate_parasitics -placement
    incr trunk_buffers
}
puts "clock tree: $trunk_buffers buffers ahead of the slice trunk"
report_hierarchy_skew 6_cts

# TIMING REPAIR
# Setup is repaired at SS and hold at both corners. The margins cover the
# change from placement to extracted routes.
set setup_margin 20
set hold_margin 10
repair_design
# Neither pin swaps nor gate clones honour the crossing segments'
# dont_touch: on run 44 they stopped this repair with ODB-0372 and then
# ODB-0373 on cross_404_net, a segment that ends on a gate's input.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning

# Most hold repairs are scan shift paths between neighbouring flops. The
# kit's delay cells are freed for them alone, since each replaces two or
# three minimum buffers. Hold cells stay off paths within the setup margin
# of failing: in run 21 two delay cells (240 ps at SS) went on the net of a
# register slice's 48 data selects and gave the stage's worst setup.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

report_stage 6_cts
report_top_cells 6_cts
report_hierarchy_skew 6_cts
write_db $::env(LEVEL_DIR)/6_cts.odb
