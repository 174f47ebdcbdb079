# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# The block views are written without a driver on the clocks, because
# write_timing_model would count that driver's delay into every arc.
if {![info exists views_without_clock_driver]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}
set_load 5 [all_outputs]

# CROSSINGS
# ring_clk and clk are asynchronous. Every crossing passes a tbu_sync or the
# data of a four-phase handshake, which is held until acknowledged. One core
# period bounds each path, so that the bits of a word arrive within one
# synchronizer stage of each other, and hold is not checked across.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The status words return from clk to ring_clk the same way.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ASYNCHRONOUS RESET
# rst_n is asserted at any time and reaches the reset synchronizer's clear
# pins and, through them, the gating of proj_ready and te_valid. One core
# period bounds those paths, and the release is timed at the synchronizer.
# The input delay of 0 only marks the port as driven, since the bound
# counts from the pin.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Projection port, west edge
set proj_inputs [get_ports {proj_valid proj_data[*] proj_last}]
set_input_delay {*}$outside -max 360 $proj_inputs
set_input_delay {*}$outside -min 0 $proj_inputs
set_output_delay {*}$outside -max 360 [get_ports proj_ready]
set_output_delay {*}$outside -min 0 [get_ports proj_ready]

# Tile-engine ports, east edge
set te_outputs [get_ports {te_valid[*] te_data[*]}]
set_input_delay {*}$outside -max 450 [get_ports {te_ready[*]}]
set_input_delay {*}$outside -min 0 [get_ports {te_ready[*]}]
set_output_delay {*}$outside -max 450 $te_outputs
set_output_delay {*}$outside -min 0 $te_outputs

# Configuration ring, south edge
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan chain ends, south edge
# The chains shift only in the shift mode, where these ports have their
# budgets. In functional mode scan_in reaches only deselected scan inputs and
# scan_out is not observed, so each path is only held to one core period.
# scan_in counts from the mean clock arrival, as in the shift mode, so that
# its hold check is the port budget's and not the whole tree's latency: with
# a delay of 0 from the clock's source, the flow put 4 to 9 hold cells (270
# to 630 ps at SS) on each chain's input (run 31), whose delay then moved by
# up to 111 ps between the global-route estimate and the extracted routes;
# from the mean, no hold cell is needed there (run 34). The
# delay of 0 on scan_out marks the port as timed, since its bound counts
# from the pin. The bound on scan_out leaves out the clock's latency, since
# the launching register's tree would otherwise take most of the period
# from a path that carries no functional data.
set_input_delay {*}$outside 0 [get_ports {scan_in[*]}]
set_output_delay 0 -clock clk [get_ports {scan_out[*]}]
set_max_delay 909 -from [get_ports {scan_in[*]}]
set_max_delay 909 -ignore_clock_latency -to [get_ports {scan_out[*]}]
