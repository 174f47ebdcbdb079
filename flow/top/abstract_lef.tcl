# Every layer that the top uses is obstructed whole, except the reserved M7
# tracks, which are opened with their spacing for the SoC's own routing.
# The north-east keep-out stays obstructed on M1-M7, the reserved tracks
# through it too, since nothing may be routed there on those layers. M7 is
# obstructed one track at a time, each obstruction of the layer's minimum
# width on a track's centre line, as the top's own wires lie there: every
# M7 shape in the top has that width (supply straps, signal wires, and
# clock wires whose rule widens only their spacing), so the obstructions
# carry it as their design rule width (flow/common/abstract_width.tcl);
# the stage stops if a wider M7 shape or rule is found. A router's track
# assignment puts a via cost along the border of an obstruction wider than
# two tracks, which would reach over the open tracks between strips (see
# the slice's abstract stage, whose M6 strips sent the top's crossing wires
# onto obstructed tracks in run 27).
write_abstract_lef -bloat_occupied_layers $views/tbu_top_whole.lef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set spacing [$m7 getSpacing]
source flow/common/abstract_width.tcl
set design_rule_width [abstract_design_rule_width $block $m7]
set keepout [expr {round($top_keepout_size * $dbu)}]
set keepout_x [expr {[$die xMax] - $keepout}]
set keepout_y [expr {[$die yMax] - $keepout}]

proc rect {x1 y1 x2 y2} {
    global dbu
    return [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
        [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}

# Reserved tracks run the whole height, so the keep-out's own obstructions
# on M7, which are shorter, are left out here.
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
        lappend reserved [list [$box xMin] [$box xMax]]
    }
}
if {![llength $reserved]} {
    error "abstract: no reserved M7 tracks in the database"
}

# M7 tracks between the reserved ones, each wholly inside a span kept the
# layer's spacing from them, and the keep-out over them all
set width [$m7 getWidth]
set m7_rects {}
set west [$die xMin]
lappend reserved [list [expr {[$die xMax] + $spacing}] [$die xMax]]
foreach track [lsort -integer -index 0 $reserved] {
    lassign $track low high
    set east [expr {$low - $spacing}]
    set centres [abstract_tracks_within $block $m7 $west $east]
    foreach centre $centres {
        lappend m7_rects [rect [expr {$centre - $width / 2}] [$die yMin] [expr {$centre + $width / 2}] [$die yMax]]
    }
    if {![llength $centres] && $east - $west >= $width} {
        error "abstract: the M7 span from [expr {double($west) / $dbu}] to [expr {double($east) / $dbu}] um holds no track"
    }
    set west [expr {$high + $spacing}]
}
lappend m7_rects [rect $keepout_x $keepout_y [$die xMax] [$die yMax]]

# Lower layers: the whole outline, the keep-out with it
set lower_rects [list [rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]

set whole [open $views/tbu_top_whole.lef]
set text [read $whole]
close $whole
foreach layer {LVTN LVTP M1 M2 M3 M4 M5 M6 M7} {
    set rects [expr {$layer eq "M7" ? $m7_rects : $lower_rects}]
    set pattern "(\n    LAYER $layer ;\n)     RECT  \[^\n\]*\n"
    set layer_line [expr {$layer eq "M7" ? "\n    LAYER M7 DESIGNRULEWIDTH $design_rule_width ;\n" : "\\1"}]
    if {[regsub $pattern $text "$layer_line[join $rects \n]\n" text] != 1 && $layer in {M1 M7}} {
        error "abstract: no whole $layer obstruction found in the LEF"
    }
}
# M8 AND M9
# Neither layer is obstructed, so that the SoC's grid can meet the M9 pins
# from above. The M8 straps are given as shapes of their supply pins
# instead, so that they are still seen.
set m8 [[ord::get_db_tech] findLayer M8]
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m8} {
                lappend straps [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {![llength $straps]} {
        error "abstract: no M8 strap of $net_name in the database"
    }
    set pattern "(\n  PIN $net_name\n(?:\[^\n\]*\n)*?    PORT\n(?:\[^\n\]*\n)*?)(    END\n  END $net_name\n)"
    set straps [string map {"     RECT" "        RECT"} [join $straps \n]]
    if {[regsub $pattern $text "\\1      LAYER M8 ;\n$straps\n\\2" text] != 1} {
        error "abstract: no supply pin $net_name found in the LEF"
    }
}
foreach layer {M8 M9} {
    if {[regsub "\n    LAYER $layer ;\n     RECT  \[^\n\]*\n" $text "\n" text] != 1} {
        error "abstract: no whole $layer obstruction found in the LEF"
    }
}

set lef [open $views/tbu_top.lef w]
puts -nonewline $lef $text
close $lef
puts "abstract: [expr {[llength $reserved] - 1}] reserved M7 tracks, M8 and M9 left open, the keep-out obstructed on M1-M7"
