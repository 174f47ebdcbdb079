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
