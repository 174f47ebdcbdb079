# Every layer that the slice uses is obstructed whole, except the reserved
# M6 tracks, which are opened with their spacing so that the top can route
# over the slice on them.
#
# M6 is obstructed track by track: each track between two reserved ones
# gets an obstruction of the layer's minimum width on its centre line, as
# the slice's own wires lie there. Every M6 shape inside the slice has that
# width (supply straps, signal wires, and clock wires whose rule widens only
# their spacing), and the obstructions say so with a DESIGNRULEWIDTH of that
# width, so that a wire on a reserved track keeps the minimum spacing to
# them. The stage stops if a wider M6 shape or rule is found.
#
# The obstructions were strips four tracks high before (run 26 and
# earlier). The top's detailed router puts a via cost along the border of
# a block obstruction wider than two tracks, which covers the reserved
# track between two strips, so its track assignment put the wires that
# cross a slice on obstructed tracks; each routing window then joined them
# to the reserved tracks with a jog through M7 (run 27). Obstructions one
# track wide carry no such border and cover the same tracks.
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
# Free spans between reserved tracks, each kept the layer's spacing from
# them, and one obstruction per track of the slice's grid wholly inside.
set width [$layer getWidth]
set spans {}
set bottom [$die yMin]
foreach track [lsort -integer -index 0 $reserved] {
    lassign $track low high
    lappend spans [list $bottom [expr {$low - $spacing}]]
    set bottom [expr {$high + $spacing}]
}
lappend spans [list $bottom [$die yMax]]
set rects {}
set empty 0
foreach span $spans {
    lassign $span low high
    set centres [abstract_tracks_within $block $layer $low $high]
    foreach centre $centres {
        lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] \
            [expr {double($centre - $width / 2) / $dbu}] [expr {double([$die xMax]) / $dbu}] \
            [expr {double($centre + $width / 2) / $dbu}]]
    }
    if {![llength $centres] && $high - $low >= $width} {
        incr empty
    }
}
if {$empty > 0} {
    error "abstract: $empty free $slice_reserved_layer spans hold no track of the slice's grid"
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
puts "abstract: [llength $reserved] reserved $slice_reserved_layer tracks left open, [llength $rects] obstructed tracks at a design rule width of $design_rule_width um"
