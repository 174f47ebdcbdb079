# The shared stage report counts the slices as macros. The top's own cells
# and the fill of its rows are added here.
proc report_top_cells {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set taps 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match TAPCELL* [$master getName]]} {
      incr taps
    } else {
      incr cells
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }

  set report [open $::env(LEVEL_DIR)/reports/$stage.rpt a]
  puts $report [format "\ntop cells %d, taps and end caps %d" $cells $taps]
  puts $report [format "top rows %.1f um2, cells %.1f um2, row utilization %.1f%%" \
    $row_area $cell_area [expr {100.0 * $cell_area / $row_area}]]
  close $report
}

# SKEW ACROSS THE HIERARCHY
# A slice's registers are clocked at its pin's arrival plus the slice's own
# mean register arrival, which its views log gives for each corner. Without
# that log, as for the views of a placed slice, the clock tree path of the
# slice's Liberty view stands in.
proc slice_clock_arrival {corner} {
    set log [string map [list %CORNER% $corner] [expr {[info exists ::env(SLICE_CLOCK_LOG)] ? $::env(SLICE_CLOCK_LOG) : ""}]]
    if {$log ne "" && [file exists $log]} {
        set stream [open $log]
        set text [read $stream]
        close $stream
        if {[regexp "views: mean clock arrival at the registers, $corner: (\[-\\d.\]+) ps" $text -> value]} {
            return [list $value "views log"]
        }
    }
    foreach lib [string map [list %CORNER% $corner] $::env(EXTRA_LIBS)] {
        set stream [open $lib]
        set text [read $stream]
        close $stream
        if {[regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $text -> value]} {
            return [list $value "Liberty clock tree path"]
        }
    }
    error "no clock arrival of the slice at $corner"
}

# Each slice pin's register arrival against the top's mean, for a corner
proc hierarchy_skew {corner} {
    set scene [expr {[llength $::session_corners] > 1 ? $corner : ""}]
    set top [mean_clock_arrival clk $scene]
    lassign [slice_clock_arrival $corner] inside source
    set lines {}
    set worst 0.0
    foreach pin [get_pins u_slice_*/clk] {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set by_corner [dict get $arrivals clk]
        set seconds [expr {[dict exists $by_corner $corner] ? [dict get $by_corner $corner] : [lindex [dict values $by_corner] 0]}]
        set arrival [expr {[sta::time_sta_ui $seconds] + $inside}]
        set skew [expr {$arrival - $top}]
        if {abs($skew) > abs($worst)} {
            set worst $skew
        }
        lappend lines [format "  %s %s: pin %.1f ps, registers %.1f ps, against the top's mean %.1f ps: %+.1f ps" \
            $corner [get_full_name $pin] [sta::time_sta_ui $seconds] $arrival $top $skew]
    }
    lappend lines [format "  %s: worst %+.1f ps, slice arrival from its %s" $corner $worst $source]
    return [list $worst $lines]
}

proc report_hierarchy_skew {stage} {
    set report [open $::env(LEVEL_DIR)/reports/$stage.rpt a]
    puts $report "\nskew across the hierarchy"
    foreach corner $::session_corners {
        lassign [hierarchy_skew $corner] worst lines
        puts $report [join $lines \n]
        puts [format "hierarchy skew %s: worst %+.1f ps" $corner $worst]
    }
    close $report
}

# CROSSING SEGMENTS
# The repeaters in front of the slices and the segment that each drives
# over a slice: its length and the slowest slew at its far end, with the
# stage's parasitics at the session's corner.
proc report_crossings {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set worst_slew 0.0
    set worst_pin ""
    set longest 0.0
    set segments 0
    foreach inst [$block getInsts] {
        if {![string match cross_* [$inst getName]] || [string match *_exit [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        set box [$net getTermBBox]
        set length [expr {double([$box dx] + [$box dy]) / $dbu}]
        set longest [expr {max($longest, $length)}]
        foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            set slew [get_property $pin slew_max]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $pin]
            }
        }
        incr segments
    }
    set report [open $::env(LEVEL_DIR)/reports/$stage.rpt a]
    puts $report [format "\ncrossing segments %d, longest %.1f um, worst far-end slew %.1f ps at %s" \
        $segments $longest $worst_slew $worst_pin]
    close $report
    puts [format "crossings: %d segments, longest %.1f um, worst far-end slew %.1f ps at %s" \
        $segments $longest $worst_slew $worst_pin]
    if {$worst_pin ne ""} {
        report_checks -through [get_pins $worst_pin] -fields {slew cap} -digits 1 \
            > $::env(LEVEL_DIR)/reports/${stage}_crossing.rpt
    }
    return $worst_pin
}
