# DESIGN RULE WIDTH OF AN ABSTRACT'S OBSTRUCTIONS
# An abstract obstructs a layer in strips several tracks wide between the
# tracks that it leaves open. A router or checker takes such a strip as
# wide metal and keeps the wide-metal spacing from it, so a wire on an open
# track between two strips would always be in violation. Where every shape
# of the layer inside the block has the layer's minimum width, the strips
# may say so with that width as their DESIGNRULEWIDTH. This returns the
# width in um, and stops on any wider shape or routing rule of the layer.
proc abstract_design_rule_width {block layer} {
    set min_width [$layer getWidth]
    set wide {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer
                    && min([$box getDX], [$box getDY]) != $min_width} {
                    lappend wide "[$net getName] strap [$box getDX] x [$box getDY]"
                }
            }
        }
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule ne "NULL" && [$layer_rule getWidth] != $min_width} {
                lappend wide "[$net getName] rule [$rule getName] width [$layer_rule getWidth]"
            }
        }
    }
    if {[llength $wide]} {
        error "abstract: [$layer getName] shapes wider than its minimum width: [lrange $wide 0 9]"
    }
    return [format %.3f [expr {double($min_width) / [$block getDbUnitsPerMicron]}]]
}

# TRACKS OF A SPAN
# The centres of the layer's tracks (its one pattern across its preferred
# direction) whose wire of minimum width lies wholly between low and high,
# in database units. The abstract stages obstruct a layer track by track
# with these.
proc abstract_tracks_within {block layer low high} {
    set width [$layer getWidth]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set patterns [expr {$grid eq "NULL" ? 0 : ($vertical ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY])}]
    if {$patterns != 1} {
        error "abstract: no single [$layer getName] track pattern across its direction"
    }
    lassign [expr {$vertical ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
    set centres {}
    set first [expr {max(0, int(ceil(double($low + $width / 2 - $origin) / $step)))}]
    for {set i $first} {$i < $count} {incr i} {
        set centre [expr {$origin + $i * $step}]
        if {$centre + $width / 2 > $high} {
            break
        }
        lappend centres $centre
    }
    return $centres
}
