# ==========================================================================
# check_placed.tcl : placed design against floorplan and scan targets
# ==========================================================================

source flow/common.tcl
source flow/scan_chains.tcl

read_db $build_dir/3_place.odb

set passed 0
set failed 0

proc judge {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc box_um {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlap_area {a b} {
    lassign $a alx aly aux auy
    lassign $b blx bly bux buy
    set dx [expr {min($aux, $bux) - max($alx, $blx)}]
    set dy [expr {min($auy, $buy) - max($aly, $bly)}]
    return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

set core [box_um [[block] getCoreArea]]
lassign $core core_lx core_ly core_ux core_uy
set die [box_um [[block] getDieArea]]
lassign $die die_lx die_ly die_ux die_uy

set cells {}
set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match {sg13g2_fill*} [$master getName]] &&
        ![string match {sg13g2_decap*} [$master getName]]} {
        lappend cells [list $inst [box_um [$inst getBBox]]]
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}

# --------------------------------------------------------------------------
# Outline and utilization
# --------------------------------------------------------------------------

set aspect [expr {($die_ux - $die_lx) / ($die_uy - $die_ly)}]
judge outline [expr {abs($aspect - $die_aspect) <= 0.01}] [format "die %.2f x %.2f um, aspect %.3f" \
    [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] $aspect]

set macro_area 0.0
foreach inst [macro_instances] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
judge utilization [expr {$utilization >= $start_utilization - 0.01 && $utilization <= $max_utilization}] \
    [format "%.1f%% of the core, from %.0f%% at floorplan, at most %.0f%%" \
    [expr {100.0 * $utilization}] [expr {100.0 * $start_utilization}] [expr {100.0 * $max_utilization}]]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set macros [macro_instances]
set slot_place [dict create]
foreach {slot row column orient master pattern} $macro_plan {
    set matches {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        judge "macro $slot" 0 "[llength $matches] instances match $pattern"
        continue
    }
    set inst [lindex $matches 0]
    set box [box_um [$inst getBBox]]
    dict set slot_place $slot [list $row $column $box]
    set inside [expr {[lindex $box 0] >= $core_lx && [lindex $box 1] >= $core_ly &&
                      [lindex $box 2] <= $core_ux && [lindex $box 3] <= $core_uy}]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set on_grid [expr {[[$inst getBBox] xMin] % $grid == 0 && [[$inst getBBox] yMin] % $grid == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}]
    set turned [expr {[$inst getOrient] eq $orient}]
    judge "macro $slot" [expr {$inside && $on_grid && $fixed && $turned}] \
        [format "%s %s at %.2f %.2f, inside %d, on grid %d, fixed %d" [$inst getName] [$inst getOrient] \
        [lindex $box 0] [lindex $box 1] $inside $on_grid $fixed]
}

# Rows run south to north, the west column lies west of the east one, the
# east column is flush with the core and the spine keeps its width
set rows_ordered 1
set columns_ok 1
set previous ""
foreach row {receive_b receive_a tables slots transmit} {
    set bottoms {}
    dict for {slot place} $slot_place {
        lassign $place slot_row column box
        if {$slot_row eq $row} {
            lappend bottoms [lindex $box 1]
            if {$column eq "east" && $core_ux - [lindex $box 2] > 1.0} {
                set columns_ok 0
            }
        }
    }
    if {[llength [lsort -unique -real $bottoms]] != 1} {
        set rows_ordered 0
        continue
    }
    if {$previous ne "" && [lindex $bottoms 0] <= $previous} {
        set rows_ordered 0
    }
    set previous [lindex $bottoms 0]
}
judge "macro rows" $rows_ordered "receive B, receive A, offset table, slot table and transmit rows from south to north"
set spine {}
dict for {slot place} $slot_place {
    lassign $place row column box
    dict lappend spine $column [lindex $box [expr {$column eq "west" ? 2 : 0}]]
}
if {[dict exists $spine west] && [dict exists $spine east]} {
    set gap [expr {[tcl::mathfunc::min {*}[dict get $spine east]] - [tcl::mathfunc::max {*}[dict get $spine west]]}]
    set columns_ok [expr {$columns_ok && abs($gap - $spine_width) < 1.0}]
    judge "macro columns" $columns_ok [format "east column on the core edge, spine %.2f um" $gap]
} else {
    judge "macro columns" 0 "a column is empty"
}

set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        if {[overlap_area [box_um [[lindex $macros $i] getBBox]] [box_um [[lindex $macros $j] getBBox]]] > 0} {
            incr overlaps
        }
    }
}
judge "macro overlap" [expr {$overlaps == 0}] "$overlaps overlapping pairs among [llength $macros] macros"

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------

set intruders 0
foreach inst $macros {
    lassign [box_um [$inst getBBox]] lx ly ux uy
    set keep_out [list [expr {$lx - $macro_halo}] [expr {$ly - $macro_halo}] [expr {$ux + $macro_halo}] [expr {$uy + $macro_halo}]]
    foreach cell $cells {
        if {[overlap_area [lindex $cell 1] $keep_out] > 0} {
            incr intruders
        }
    }
}
judge "macro halos" [expr {$intruders == 0}] "$intruders cells inside a $macro_halo um halo"

# Spine and density regions from the macro places
if {[dict exists $spine west] && [dict exists $spine east]} {
    set stack_ly $core_uy
    dict for {slot place} $slot_place {
        set stack_ly [expr {min($stack_ly, [lindex $place 2 1])}]
    }
    set spine_box [list [tcl::mathfunc::max {*}[dict get $spine west]] $stack_ly [tcl::mathfunc::min {*}[dict get $spine east]] $core_uy]
    set used 0.0
    foreach cell $cells {
        set used [expr {$used + [overlap_area [lindex $cell 1] $spine_box]}]
    }
    set spine_area [expr {([lindex $spine_box 2] - [lindex $spine_box 0]) * ([lindex $spine_box 3] - [lindex $spine_box 1])}]
    set fill [expr {$used / $spine_area}]
    judge spine [expr {$fill <= $spine_max_fill}] [format "cells cover %.1f%% of the spine, at most %.0f%%" \
        [expr {100.0 * $fill}] [expr {100.0 * $spine_max_fill}]]
}

proc row_area {box} {
    set area 0.0
    foreach row [[block] getRows] {
        set area [expr {$area + [overlap_area [box_um [$row getBBox]] $box]}]
    }
    return $area
}

proc band_box {lower upper} {
    global slot_place core_lx core_ux
    set ly ""
    set uy ""
    dict for {slot place} $slot_place {
        lassign $place row column box
        if {$row eq $lower} {
            set ly [lindex $box 3]
        }
        if {$row eq $upper} {
            set uy [lindex $box 1]
        }
    }
    if {$ly eq "" || $uy eq ""} {
        return ""
    }
    return [list $core_lx $ly $core_ux $uy]
}

foreach {band lower upper} {merge receive_b receive_a north slots transmit} {
    set box [band_box $lower $upper]
    if {$box eq ""} {
        judge "density $band" 0 "band not found"
        continue
    }
    set used 0.0
    foreach cell $cells {
        set used [expr {$used + [overlap_area [lindex $cell 1] $box]}]
    }
    set density [expr {$used / [row_area $box]}]
    judge "density $band" [expr {100.0 * $density <= $eco_density_pct}] \
        [format "%.1f%% of the rows, at most %d%%" [expr {100.0 * $density}] $eco_density_pct]
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

proc port_edge {bterm} {
    global die_lx die_ly die_ux die_uy
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lassign [box_um $box] lx ly ux uy
    set distances [dict create west [expr {$lx - $die_lx}] east [expr {$die_ux - $ux}] \
        south [expr {$ly - $die_ly}] north [expr {$die_uy - $uy}]]
    set edge ""
    set best ""
    dict for {side distance} $distances {
        if {$best eq "" || $distance < $best} {
            set best $distance
            set edge $side
        }
    }
    set along [expr {$edge in {west east} ? ($ly + $uy) / 2.0 : ($lx + $ux) / 2.0}]
    return [list $edge $along $best]
}

proc port_names {groups} {
    set names {}
    foreach group $groups {
        set bits {}
        foreach bterm [[block] getBTerms] {
            set name [$bterm getName]
            set prefix "$group\["
            if {$name eq $group} {
                lappend bits [list 0 $name]
            } elseif {[string first $prefix $name] == 0} {
                lappend bits [list [string range $name [string length $prefix] end-1] $name]
            }
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}

foreach {edge groups} [list west $west_pins north $north_pins south [concat $south_pins $corner_pin]] {
    set wrong {}
    set previous -1.0
    set ordered 1
    set names [port_names $groups]
    foreach name $names {
        set bterm [[block] findBTerm $name]
        if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
            lappend wrong $name
            continue
        }
        lassign [port_edge $bterm] side along distance
        if {$side ne $edge || $distance > 1.0} {
            lappend wrong $name
        }
        if {$along <= $previous} {
            set ordered 0
        }
        set previous $along
    }
    judge "pins $edge" [expr {![llength $wrong] && $ordered && [llength $names]}] \
        "[llength $names] pins, in order $ordered, off the edge: [lrange $wrong 0 4]"
}
set clock_term [[block] findBTerm $corner_pin]
lassign [port_edge $clock_term] side along distance
judge "pin $corner_pin" [expr {$side eq "south" && $die_ux - $along <= 2.0 * $clock_pin_inset}] \
    [format "%s edge, %.1f um from the southeast corner" $side [expr {$die_ux - $along}]]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

set registers [register_instances]
set plain 0
foreach inst $registers {
    if {![string match $scan_cells [[$inst getMaster] getName]]} {
        incr plain
    }
}
judge "scan flops" [expr {$plain == 0 && [llength $registers] > 0}] \
    "[llength $registers] registers, [expr {[llength $registers] - $plain}] on $scan_cells"

# Loads reached from a net through buffers and delay cells, which repair
# puts on the scan ports and the shift paths
proc buffered_loads {net} {
    set loads {}
    set ports {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set frontier [lassign $frontier current]
        foreach bterm [$current getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set gate [string match "scan_out_gate_*" [$inst getName]]
            if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] || ($gate && [[$iterm getMTerm] getName] eq "A")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend frontier [$output getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $ports]
}

# Each chain from scan_in through SCD and Q to scan_out
set on_chain [dict create]
set chains_found 0
set chain_faults {}
set lengths [dict create]
for {set chain 0} {$chain < 64} {incr chain} {
    set input [[block] findBTerm "scan_in\[$chain\]"]
    set output [[block] findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        break
    }
    set net [$input getNet]
    set length 0
    set clocks {}
    set last ""
    set reaches_out 0
    while {$net ne "NULL"} {
        lassign [buffered_loads $net] loads ports
        if {[$output getName] in $ports} {
            set reaches_out 1
        }
        set next ""
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "" || [dict exists $on_chain [$next getName]]} {
            break
        }
        dict set on_chain [$next getName] $chain
        lappend clocks [clock_source $next]
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    if {$length == 0} {
        continue
    }
    incr chains_found
    if {!$reaches_out} {
        lappend chain_faults "chain $chain does not reach scan_out"
    }
    if {[llength [lsort -unique $clocks]] != 1} {
        lappend chain_faults "chain $chain mixes [lsort -unique $clocks]"
    }
    set expected [expr {$chain in $scan_host_chains ? "clk_host" : "clk_core"}]
    if {[lindex $clocks 0] ne $expected} {
        lappend chain_faults "chain $chain is on [lindex $clocks 0], its ports on $expected"
    }
    if {[string match $sync_first_stage [$last getName]]} {
        lappend chain_faults "chain $chain ends on [$last getName]"
    }
    dict lappend lengths [lindex $clocks 0] $length
}
judge "scan chains" [expr {$chains_found == $scan_chains}] "$chains_found chains, $scan_chains planned"
judge "scan coverage" [expr {[dict size $on_chain] == [llength $registers]}] \
    "[dict size $on_chain] of [llength $registers] registers on a chain"
set balanced 1
dict for {clock values} $lengths {
    if {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] > 1} {
        set balanced 0
    }
    append chain_summary "$clock [llength $values] x [tcl::mathfunc::min {*}$values]-[tcl::mathfunc::max {*}$values] "
}
judge "scan balance" [expr {$balanced && [dict size $lengths]}] [string trim [expr {[info exists chain_summary] ? $chain_summary : "none"}]]
judge "scan structure" [expr {![llength $chain_faults]}] "[llength $chain_faults] faults [lrange $chain_faults 0 3]"

# --------------------------------------------------------------------------
# Layers
# --------------------------------------------------------------------------

set tech [[ord::get_db] getTech]
proc layer_level {name} {
    global tech
    set layer [$tech findLayer $name]
    return [expr {$layer eq "NULL" ? -1 : [$layer getRoutingLevel]}]
}
lassign [split $signal_layers -] signal_low signal_high
set pin_layers {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pin_layers [[$box getTechLayer] getName]
        }
    }
}
set pin_layers [lsort -unique $pin_layers]
set pins_low 1
foreach layer $pin_layers {
    if {[layer_level $layer] < [layer_level Metal1] || [layer_level $layer] > [layer_level Metal5]} {
        set pins_low 0
    }
}
judge "signal layers" [expr {[layer_level $signal_low] >= [layer_level Metal1] &&
                             [layer_level $signal_high] <= [layer_level Metal5] &&
                             [layer_level $signal_low] > 0 && [layer_level $signal_high] > 0 && $pins_low}] \
    "settings route signals on $signal_layers, signal pins on $pin_layers"

set supply_layers [dict create]
set top_shapes 0
foreach net [[block] getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                continue
            }
            set name [[$box getTechLayer] getName]
            dict incr supply_layers $name
            if {$name eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                    incr top_shapes
                }
            }
        }
    }
}
foreach blockage [[block] getObstructions] {
    if {[[[$blockage getBBox] getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
    }
}
# The south band keeps Metal5 free of straps for the clock trunk
set band_straps 0
if {[info exists stack_ly]} {
    foreach net {VDD VSS} {
        foreach wire [[[block] findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5" && [microns [$box getDX]] > 10.0 &&
                    [overlap_area [box_um $box] [list $core_lx $core_ly $core_ux $stack_ly]] > 0} {
                    incr band_straps
                }
            }
        }
    }
    judge "south band" [expr {$band_straps == 0}] [format "%d Metal5 straps below %.2f um" $band_straps $stack_ly]
} else {
    judge "south band" 0 "no macro rows found"
}

set extra [lsearch -all -inline -not -regexp [dict keys $supply_layers] {^(Metal1|Metal5|TopMetal1)$}]
judge "supply layers" [expr {![llength $extra] && [dict exists $supply_layers Metal5] && [dict exists $supply_layers TopMetal1]}] \
    "straps on [lsort [dict keys $supply_layers]]"
judge "top metal" [expr {$top_shapes == 0}] "$top_shapes shapes on TopMetal2"

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

puts "place-check: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
