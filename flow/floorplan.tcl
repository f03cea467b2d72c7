# ==========================================================================
# floorplan.tcl : outline, macro rows, pins and keep-outs
# ==========================================================================

source flow/common.tcl

read_physical
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design_top
read_constraints $::env(FLOW_SDC)
check_constraints

# Synthesis buffers are counted out of the area and rebuilt by repair
remove_buffers

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) / $start_utilization}]

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Rows start on the site grid, so the margins are rounded up to it
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]

# A 3:2 die around a core of the target area: with core height h,
# (1.5 h + 3 margin_y - 2 margin_x) h = area
set linear      [expr {3.0 * $margin_y - 2.0 * $margin_x}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $die_aspect * $core_target)) / (2.0 * $die_aspect)}]
set core_width  [expr {$die_aspect * ($core_height + 2.0 * $margin_y) - 2.0 * $margin_x}]

# Macro stack and bands
set macro_height [dict create]
foreach {slot row column orient master pattern} $macro_plan {
    set height [microns [[[ord::get_db] findMaster $master] getHeight]]
    dict set macro_height $row $height
}
set stack_height 0.0
dict for {row height} $macro_height {
    set stack_height [expr {$stack_height + $height}]
}
# The slot table stands on the offset table, a halo each between them
set stack_height [expr {$stack_height + 2.0 * $macro_halo}]
set band_total 0.0
dict for {band height} $band_plan {
    set band_total [expr {$band_total + $height}]
}
set band_scale [expr {($core_height - $stack_height) / $band_total}]
if {$band_scale * [dict get $band_plan south] < $south_band_min} {
    # The bands set the height where the logic alone would not
    set band_scale  [expr {$south_band_min / [dict get $band_plan south]}]
    set core_height [expr {$stack_height + $band_scale * $band_total}]
    set core_width  [expr {$die_aspect * ($core_height + 2.0 * $margin_y) - 2.0 * $margin_x}]
    puts "FLOW NOTE: core height set by the macro rows and bands"
}

set core_rows   [expr {int(ceil($core_height / $row_height))}]
set core_sites  [expr {int(ceil($core_width / $site_width))}]
set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$core_sites * $site_width}]
set die_width   [expr {$core_width + 2.0 * $margin_x}]
set die_height  [expr {$core_height + 2.0 * $margin_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site $site_name

set core [[block] getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

puts [format "FLOW FLOORPLAN cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]]

# --------------------------------------------------------------------------
# Tracks
# --------------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch $track_pitch_x -y_offset 0.0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# --------------------------------------------------------------------------
# Macro rows
# --------------------------------------------------------------------------

proc snap_down {value step origin} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Row bottoms from south to north; the transmit row is flush with the north edge
set south_band  [expr {$band_scale * [dict get $band_plan south]}]
set merge_band  [expr {$band_scale * [dict get $band_plan merge]}]
set engine_band [expr {$band_scale * [dict get $band_plan engine]}]
set north_band  [expr {$band_scale * [dict get $band_plan north]}]

set row_bottom [dict create]
dict set row_bottom receive_b [expr {$core_ly + $south_band}]
dict set row_bottom receive_a [expr {[dict get $row_bottom receive_b] + [dict get $macro_height receive_b] + $merge_band}]
dict set row_bottom tables    [expr {[dict get $row_bottom receive_a] + [dict get $macro_height receive_a] + $engine_band}]
dict set row_bottom slots     [expr {[dict get $row_bottom tables] + [dict get $macro_height tables] + 2.0 * $macro_halo}]
dict set row_bottom transmit  [expr {$core_uy - [dict get $macro_height transmit]}]
dict for {row y} $row_bottom {
    dict set row_bottom $row [snap_down $y $row_height $core_ly]
}

# Two columns flush with the east edge, the spine between them
set macro_width [microns [[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getWidth]]
set column_x [dict create]
dict set column_x east [snap_down [expr {$core_ux - $macro_width}] $site_width $core_lx]
dict set column_x west [snap_down [expr {[dict get $column_x east] - $spine_width - $macro_width}] $site_width $core_lx]
set west_strip [expr {[dict get $column_x west] - $core_lx}]
if {$west_strip < $west_strip_min} {
    fail [format "west strip of %.1f um is below %.1f um" $west_strip $west_strip_min]
}

set placed_slots [dict create]
foreach {slot row column orient master pattern} $macro_plan {
    set matches {}
    foreach inst [macro_instances] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        fail "macro slot $slot ($master, $pattern) matches [llength $matches] instances"
    }
    set inst [lindex $matches 0]
    set x [dict get $column_x $column]
    set y [dict get $row_bottom $row]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    dict set placed_slots [$inst getName] $slot
    puts [format "FLOW MACRO %-16s %-48s %s at %9.3f %9.3f" $slot [$inst getName] $orient $x $y]
}

# Every macro sits in a slot, inside the core, on the grid, alone and turned as planned
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [macro_instances]
foreach inst $macros {
    set name [$inst getName]
    if {![dict exists $placed_slots $name]} {
        fail "macro $name has no slot in the plan"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    set slot [dict get $placed_slots $name]
    set planned [lindex $macro_plan [expr {[lsearch -exact $macro_plan $slot] + 3}]]
    if {[$inst getOrient] ne $planned} {
        fail "macro $name is [$inst getOrient], planned $planned"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------

set west_x   [dict get $column_x west]
set east_x   [dict get $column_x east]
set stack_ly [dict get $row_bottom receive_b]

# The placer floods the spine between the columns, which must stay free
# for the clock trunk and the vertical routes past the macros
create_blockage -region [list [expr {$west_x + $macro_width}] $stack_ly $east_x $core_uy] -soft

# Room for the hold timeout changes in the merge channel. The north band
# takes the slot walk's entry registers and has no such blockage, and the
# placed-design check holds both bands to eco_density_pct.
set merge_ly [expr {$stack_ly + [dict get $macro_height receive_b]}]
set merge_uy [dict get $row_bottom receive_a]
create_blockage -region [list $core_lx $merge_ly $core_ux $merge_uy] -max_density $eco_density_pct

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Ports of a group in bit order
proc ordered_ports {groups} {
    set ordered {}
    foreach group $groups {
        set bits {}
        foreach bterm [[block] getBTerms] {
            set name [$bterm getName]
            set prefix "$group\["
            if {$name eq $group} {
                lappend bits [list 0 $name]
            } elseif {[string first $prefix $name] == 0} {
                set bit [string range $name [string length $prefix] end-1]
                if {[string is integer -strict $bit]} {
                    lappend bits [list $bit $name]
                }
            }
        }
        if {![llength $bits]} {
            fail "no port named $group"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ordered [lindex $bit 1]
        }
    }
    return $ordered
}

# Evenly spaced along one edge, snapped to the layer's tracks
proc place_edge {names edge from to} {
    global pin_layer_vertical pin_layer_horizontal track_pitch_x track_pitch_y die_width die_height
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set position [expr {$from + ($index + 0.5) * $step}]
        if {$edge in {north south}} {
            set position [expr {round($position / $track_pitch_x) * $track_pitch_x}]
            set y [expr {$edge eq "north" ? $die_height - 0.4 : 0.4}]
            place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position $y] \
                -pin_size {0.2 0.8} -force_to_die_boundary
        } else {
            set position [expr {round($position / $track_pitch_y) * $track_pitch_y}]
            set x [expr {$edge eq "east" ? $die_width - 0.4 : 0.4}]
            place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $position] \
                -pin_size {0.8 0.2} -force_to_die_boundary
        }
        incr index
    }
}

set west_ports  [ordered_ports $west_pins]
set north_ports [ordered_ports $north_pins]
set south_ports [ordered_ports $south_pins]

# MAC pins along the west edge, host pins over the west strip
place_edge $west_ports  west  [expr {$core_ly + 20.0}] [expr {$core_uy - 20.0}]
place_edge $north_ports north [expr {$core_lx + 20.0}] [expr {$west_x - 20.0}]
place_edge $south_ports south [expr {$core_lx + 20.0}] [expr {$core_ux - 80.0}]

set clock_x [expr {round(($die_width - $clock_pin_inset) / $track_pitch_x) * $track_pitch_x}]
place_pin -pin_name $corner_pin -layer $pin_layer_vertical -location [list $clock_x 0.4] \
    -pin_size {0.2 0.8} -force_to_die_boundary

set all_ports [concat $west_ports $north_ports $south_ports $corner_pin]
foreach bterm [[block] getBTerms] {
    if {[$bterm getName] ni $all_ports && [$bterm getSigType] ni {POWER GROUND}} {
        fail "port [$bterm getName] has no edge in the plan"
    }
}

save_stage 2_1_floorplan
