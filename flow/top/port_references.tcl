# SIGN-OFF'S PORT REFERENCES
# The functional constraints count each port budget from the register
# nearest the clock's mean arrival, and a flow session chooses it when it
# reads them: before any parasitics, and against both of its corners at
# once. Sign-off chooses it with the extracted wires, one corner at a time.
# The two choices differ by up to 15 ps of latency (run 44: te_ready[1] to
# te_data[55], hold +1.3 ps at FF in the repair stage and -13.7 ps at
# sign-off). Once the extracted parasitics are read, each budget is given
# again from the register nearest the mean at the fast corner (min delays)
# and at the slow corner (max delays). OpenSTA holds one delay for each
# clock edge at a port, so these take the place of the first. On run 44's
# final database the session then read sign-off's figures to within 1 ps
# (hold -13.2 ps at FF into te_data[55], setup -18.0 ps into te_data[343],
# -17.6 ps at proj_ready).
# The ring chain's scan input is timed against clk in functional mode,
# whose crossing to ring_clk has no hold check; the shift mode counts it from
# ring_clk's mean (run 44: -36.9 ps of hold at SS into ring_out_data[1]/SI,
# -37.9 ps here once added), so it gets that budget here too.

# The register clock pin nearest the clock's mean arrival at the corner,
# where the clock reaches it upright, as at_mean_arrival chooses it with
# one corner.
proc corner_reference {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $corner]} {
        error "port references: no mean arrival of $clock at $corner"
    }
    set mean [dict get $means $corner]
    set ranked {}
    dict for {pin corners} $pins {
        if {![dict exists $corners $corner]} {
            continue
        }
        lappend ranked [list [expr {abs([dict get $corners $corner] - $mean)}] [sta::get_full_name $pin] $pin]
    }
    foreach entry [lsort -real -index 0 [lsort -index 1 $ranked]] {
        lassign $entry off label pin
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $rising $name]} {
            return $pin
        }
    }
    error "port references: $clock reaches no register upright at $corner"
}

# budgets: {clock {direction ports max min} ...}, as in the functional
# constraints' port budgets; a max of {} leaves the max delay alone.
proc add_corner_references {fast slow budgets} {
    foreach {clock entries} $budgets {
        set early [corner_reference $clock $fast]
        set late [corner_reference $clock $slow]
        puts "port references: $clock from [sta::get_full_name $early] at $fast,\
            [sta::get_full_name $late] at $slow"
        foreach entry $entries {
            lassign $entry direction ports max min
            set command [expr {$direction eq "in" ? "set_input_delay" : "set_output_delay"}]
            $command -clock $clock -reference_pin $early -min $min -add_delay $ports
            if {$max ne ""} {
                $command -clock $clock -reference_pin $late -max $max -add_delay $ports
            }
        }
    }
}

set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_inputs [lmap chain [lsort -integer [lmap port [get_ports {scan_in[*]}] {
    regexp {\[(\d+)\]} [get_full_name $port] -> index; set index}]] {
    expr {$chain == $ring_chain ? [continue] : "scan_in\[$chain\]"}}]
add_corner_references ff ss [list \
    clk [list \
        [list in [get_ports {proj_valid proj_data[*] proj_last}] 360 0] \
        [list in [get_ports {te_ready[*]}] 450 0] \
        [list in [get_ports $core_scan_inputs] 0 0] \
        [list out [get_ports proj_ready] 360 0] \
        [list out [get_ports {te_valid[*] te_data[*]}] 450 0]] \
    ring_clk [list \
        [list in [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}] 4500 0] \
        [list out [get_ports {ring_out_valid ring_out_data[*]}] 4500 0] \
        [list in [get_ports "scan_in\[$ring_chain\]"] {} 0]]]
