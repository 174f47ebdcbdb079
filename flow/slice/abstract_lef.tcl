# Every layer that the slice uses is obstructed whole, except the reserved
# M6 tracks, which are opened with their spacing so that the top can route
# over the slice on them.
#
# The M6 obstructions are strips several tracks high, which a router or
# checker takes as wide metal and keeps the wide-metal spacing from, so a
# wire on a reserved track between two strips would always be in violation.
# Every M6 shape inside the slice has the layer's minimum width (supply
# straps, signal wires, and clock wires whose rule widens only their
# spacing), and the strips say so with a DESIGNRULEWIDTH of that width. The
# stage stops if a wider M6 shape or rule is found.
write_abstract_lef -bloat_occupied_layers $views/tbu_slice_whole.lef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $slice_reserved_layer]
set spacing [$layer getSpacing]
set die [$block getDieArea]
source flow/common/abstract_width.tcl
set design_rule_width [abstract_design_rule_width $block $layer]
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
        lappend reserved [list [$box yMin] [$box yMax]]
    }
}
if {![llength $reserved]} {
    error "abstract: no reserved $slice_reserved_layer tracks in the database"
}
set bottom [$die yMin]
set rects {}
foreach track [lsort -integer -index 0 $reserved] {
    lassign $track low high
    if {$low - $spacing > $bottom} {
        lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] \
            [expr {double($bottom) / $dbu}] [expr {double([$die xMax]) / $dbu}] \
            [expr {double($low - $spacing) / $dbu}]]
    }
    set bottom [expr {$high + $spacing}]
}
if {$bottom < [$die yMax]} {
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] \
        [expr {double($bottom) / $dbu}] [expr {double([$die xMax]) / $dbu}] \
        [expr {double([$die yMax]) / $dbu}]]
}

set whole [open $views/tbu_slice_whole.lef]
set text [read $whole]
close $whole
set pattern "(\n    LAYER $slice_reserved_layer ;\n)     RECT  \[^\n\]*\n"
set layer_line "\n    LAYER $slice_reserved_layer DESIGNRULEWIDTH $design_rule_width ;\n"
if {[regsub $pattern $text "$layer_line[join $rects \n]\n" text] != 1} {
    error "abstract: no whole $slice_reserved_layer obstruction found in the LEF"
}
set lef [open $views/tbu_slice.lef w]
puts -nonewline $lef $text
close $lef
puts "abstract: [llength $reserved] reserved $slice_reserved_layer tracks left open, strips at a design rule width of $design_rule_width um"
