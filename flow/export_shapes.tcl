# ==========================================================================
# export_shapes.tcl : placed shapes for the layout picture
# ==========================================================================

proc export_shapes {path} {
    set file [open $path w]
    set die [[block] getDieArea]
    set core [[block] getCoreArea]
    puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
    puts $file "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
    foreach inst [[block] getInsts] {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            set kind macro
        } elseif {[string match {sg13g2_*df*} $master]} {
            set kind [expr {[$inst getPlacementStatus] eq "FIRM" ? "pinned" : "register"}]
        } elseif {[string match {sg13g2_tie*} $master]} {
            set kind tie
        } else {
            set kind logic
        }
        puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach net {VDD VSS} {
        foreach wire [[[block] findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || ([$box getDX] < 10000 && [$box getDY] < 10000)} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer eq "Metal5"} {
                    puts $file "metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                } elseif {$layer eq "TopMetal1"} {
                    puts $file "topmetal [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
            }
        }
    }
    foreach bterm [[block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            puts $file "port [expr {$x - 3000}] [expr {$y - 3000}] [expr {$x + 3000}] [expr {$y + 3000}]"
        }
    }
    close $file
}
