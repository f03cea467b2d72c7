# ==========================================================================
# place_global.tcl : macro registers, ties and global placement
# ==========================================================================

source flow/common.tcl

load_stage 2_3_pdn.odb
read_constraints $::env(FLOW_SDC)
set_wire_models

# --------------------------------------------------------------------------
# Registers at the macro pins
# --------------------------------------------------------------------------

# Rows facing a macro's pin edge, nearest first, as {y orientation segments}
proc facing_rows {inst count} {
    global macro_halo
    set box [$inst getBBox]
    set pins_up [expr {[$inst getOrient] eq "MX"}]
    set halo [database_units $macro_halo]
    set rows {}
    foreach row [[block] getRows] {
        set row_box [$row getBBox]
        if {$pins_up && [$row_box yMin] >= [$box yMax] + $halo} {
            lappend rows [list [$row_box yMin] [$row getOrient] [$row_box xMin] [$row_box xMax]]
        } elseif {!$pins_up && [$row_box yMax] <= [$box yMin] - $halo} {
            lappend rows [list [$row_box yMin] [$row getOrient] [$row_box xMin] [$row_box xMax]]
        }
    }
    set rows [lsort -integer -index 0 [expr {$pins_up ? "-increasing" : "-decreasing"}] $rows]
    set levels {}
    foreach row $rows {
        lassign $row y orient lx ux
        if {[llength $levels] && [lindex $levels end 0] == $y} {
            lset levels end 2 [concat [lindex $levels end 2] [list [list $lx $ux]]]
        } elseif {[llength $levels] < $count} {
            lappend levels [list $y $orient [list [list $lx $ux]]]
        }
    }
    return $levels
}

# Each SRAM's read register lies under its DOUT pin and its write register
# under its DIN pin, so the merge slices and shifters line up with the bits.
# Output registers take the two rows next to the pins, alternating by bit.
set fixed_registers 0
foreach macro [macro_instances] {
    set levels [facing_rows $macro 4]
    set origin [[$macro getBBox] xMin]
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^A_(DIN|DOUT)\[([0-9]+)\]$} $pin -> kind bit]} {
            continue
        }
        set register [pin_register $iterm [expr {$kind eq "DIN" ? "in" : "out"}]]
        if {$register eq "" || [$register getPlacementStatus] eq "FIRM"} {
            continue
        }
        set level [expr {($kind eq "DIN" ? 2 : 0) + $bit % 2}]
        if {$level >= [llength $levels]} {
            continue
        }
        lassign [lindex $levels $level] y orient segments
        set width [[$register getMaster] getWidth]
        set pin_box [$iterm getBBox]
        set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set site [[lindex [[block] getRows] 0] getSite]
        set step [$site getWidth]
        set x [expr {[lindex $segments 0 0] + (($center - $width / 2 - [lindex $segments 0 0]) / $step) * $step}]
        foreach segment $segments {
            lassign $segment lx ux
            if {$x >= $lx && $x + $width <= $ux} {
                $register setOrient $orient
                $register setLocation $x $y
                $register setPlacementStatus FIRM
                incr fixed_registers
                break
            }
        }
    }
}
puts "FLOW REGISTERS $fixed_registers macro data registers placed at their pins"

# --------------------------------------------------------------------------
# Ties
# --------------------------------------------------------------------------

# Tie cells beside their loads
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 2 $library/$cell/$port
}

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

# Routability mode is left out: at this density its congestion estimate
# stayed flat over nine rounds and cost a minute and a half
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global
