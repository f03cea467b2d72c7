# ==========================================================================
# cts.tcl : clock tree, port budgets and timing repair
# ==========================================================================

source flow/common.tcl

load_stage 3_place.odb
read_constraints $::env(FLOW_SDC)
set_wire_models
set_dont_use $repair_dont_use

set reports $build_dir/reports
file mkdir $reports

# --------------------------------------------------------------------------
# Net queries
# --------------------------------------------------------------------------

# Loads of a net, its driver left out
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# The net at the top of a chain of tree buffers
proc tree_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# --------------------------------------------------------------------------
# Macro clock pins
# --------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, balanced only roughly
# against the registers. Each macro clock pin is taken off its net here and
# joins a leaf of its own read and write registers once the tree is built.
set macro_clocks {}
foreach macro [macro_instances] {
    set pin [$macro findITerm $macro_clock_pin]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        fail "macro [$macro getName] has no clock on $macro_clock_pin"
    }
    lappend macro_clocks [list $macro [$pin getNet]]
    $pin disconnect
}

# --------------------------------------------------------------------------
# Trunk
# --------------------------------------------------------------------------

# clk_core enters at the southeast corner. The trunk runs west along the
# south band, under no Metal5 strap, to the spine between the macro columns
# and north up the spine to the level of the registers' centroid, where the
# tree builder takes over. A buffer stands every trunk_step along it.
set clock_port [[block] findBTerm $corner_pin]
set root_net [$clock_port getNet]
$root_net setSigType CLOCK
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

set core [[block] getCoreArea]
set core_middle [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set west_edge [microns [$core xMin]]
set east_edge [microns [$core xMax]]
set stack_ly [microns [$core yMax]]
foreach macro [macro_instances] {
    set box [$macro getBBox]
    if {[microns [$box xMin]] < $core_middle} {
        set west_edge [expr {max($west_edge, [microns [$box xMax]])}]
    } else {
        set east_edge [expr {min($east_edge, [microns [$box xMin]])}]
    }
    set stack_ly [expr {min($stack_ly, [microns [$box yMin]])}]
}
set spine_x [expr {($west_edge + $east_edge) / 2.0}]
set band_y  [expr {([microns [$core yMin]] + $stack_ly) / 2.0}]

set sum_y 0.0
set loads [net_loads $root_net]
foreach iterm $loads {
    set sum_y [expr {$sum_y + [microns [lindex [[$iterm getInst] getLocation] 1]]}]
}
set tap_y [expr {max($stack_ly, $sum_y / [llength $loads])}]

set across [expr {$pin_x - $spine_x}]
set length [expr {$across + $tap_y - $band_y}]
set stops {}
for {set distance 0.0} {$distance < $length - $trunk_step / 2.0} {set distance [expr {$distance + $trunk_step}]} {
    lappend stops $distance
}
lappend stops $length

set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set half_width [expr {[microns [$trunk_master getWidth]] / 2.0}]
set net $root_net
set index 0
foreach distance $stops {
    if {$distance <= $across} {
        set x [expr {$pin_x - $distance}]
        set y $band_y
    } else {
        set x $spine_x
        set y [expr {$band_y + $distance - $across}]
    }
    # Buffers and nets take different names, since a netlist cannot hold both
    set buffer [odb::dbInst_create [block] $trunk_master "clock_trunk_buf_$index"]
    $buffer setLocation [database_units [expr {$x - $half_width}]] [database_units $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create [block] "clock_trunk_$index"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    puts [format "FLOW TRUNK clock_trunk_buf_%d at %8.2f %8.2f" $index $x $y]
    incr index
}

# Registers and clock gates move from the port to the tap
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

# The tree builder works below the tap, at every other clock port and
# below every clock gate, and would otherwise buffer the trunk again
set tree_nets [list [$net getName]]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set other [[[block] findBTerm [get_full_name $source]] getNet]
        if {$other ne $root_net} {
            lappend tree_nets [$other getName]
        }
    }
}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

clock_tree_synthesis \
    -clk_nets [join $tree_nets " "] \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -sink_clustering_levels $cts_cluster_levels \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets

# --------------------------------------------------------------------------
# Split of wide tree nets
# --------------------------------------------------------------------------

# The tree builder clusters the leaves to the fanout limit, but where the
# H-tree's segments are shorter than the buffer distance it leaves the
# branch points unbuffered, so one buffer drives every leaf buffer of a
# small tree (clk_host's root drove 16). Such a net's loads are halved
# across their wider extent until each part is within the limit, and each
# part gets a buffer of the driver's own type at its loads' centre. Every
# load of the net passes one more buffer, so the branches stay balanced.
proc split_loads {loads} {
    if {[llength $loads] <= $::cts_cluster_size} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [iterm_center $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set keyed {}
    foreach iterm $loads {
        lappend keyed [list [lindex [iterm_center $iterm] $axis] [[$iterm getInst] getName] $iterm]
    }
    # lsort is stable, so equal coordinates keep the order of their names
    set sorted {}
    foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] {
        lappend sorted [lindex $item 2]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]]
}

set split_index 0
set wide_nets {}
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [net_loads $net]] <= $cts_cluster_size} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} {
        continue
    }
    lappend wide_nets [list [$net getName] $net $driver]
}
foreach entry [lsort -index 0 $wide_nets] {
    lassign $entry name net driver
    set master [$driver getMaster]
    set half_width [expr {[$master getWidth] / 2}]
    set parts [split_loads [net_loads $net]]
    if {[llength $parts] > $cts_cluster_size} {
        fail "clock net $name has [llength [net_loads $net]] loads, more than one split level serves"
    }
    foreach part $parts {
        set sum_x 0
        set sum_y 0
        foreach iterm $part {
            lassign [iterm_center $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        set buffer [odb::dbInst_create [block] $master "clock_split_buf_$split_index"]
        $buffer setLocation [expr {$sum_x / [llength $part] - $half_width}] [expr {$sum_y / [llength $part]}]
        $buffer setPlacementStatus PLACED
        set part_net [odb::dbNet_create [block] "clock_split_$split_index"]
        $part_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $part_net
        foreach iterm $part {
            $iterm disconnect
            $iterm connect $part_net
        }
        puts [format "FLOW CLOCK SPLIT %-28s clock_split_buf_%d drives %d of %d loads" $name $split_index \
            [llength $part] [llength [concat {*}$parts]]]
        incr split_index
    }
}
puts "FLOW CLOCK SPLIT [llength $wide_nets] nets split by $split_index buffers"

# --------------------------------------------------------------------------
# Macro leaves
# --------------------------------------------------------------------------

# Each macro joins the leaf of its data registers nearest its clock pin
# that has room below the fanout limit, on the tree of its old clock net
foreach entry $macro_clocks {
    lassign $entry macro old_net
    set pin [$macro findITerm $macro_clock_pin]
    lassign [iterm_center $pin] pin_x pin_y
    set candidates {}
    foreach iterm [$macro getITerms] {
        if {![regexp {^A_(DIN|DOUT)\[[0-9]+\]$} [[$iterm getMTerm] getName] -> kind]} {
            continue
        }
        set register [pin_register $iterm [expr {$kind eq "DIN" ? "in" : "out"}]]
        if {$register eq ""} {
            continue
        }
        set leaf [[$register findITerm CLK] getNet]
        if {[llength [net_loads $leaf]] >= $cts_cluster_size || [tree_root $leaf] ne $old_net} {
            continue
        }
        set register_x [[$register getBBox] xMin]
        set register_y [[$register getBBox] yMin]
        set distance [expr {abs($register_x - $pin_x) + abs($register_y - $pin_y)}]
        lappend candidates [list $distance [$leaf getName] $leaf]
    }
    if {![llength $candidates]} {
        fail "macro [$macro getName] finds no leaf of its data registers with room for its clock pin"
    }
    set leaf [lindex [lsort -integer -index 0 $candidates] 0 2]
    $pin connect $leaf
    puts [format "FLOW MACRO CLOCK %-44s on %-28s %6.1f um from its pin, %d loads" [$macro getName] [$leaf getName] \
        [microns [lindex [lsort -integer -index 0 $candidates] 0 0]] [llength [net_loads $leaf]]]
}

# --------------------------------------------------------------------------
# Trunk rule
# --------------------------------------------------------------------------

# The trunk and the nets between tree buffers take double width and
# spacing, the leaves keep the default rule to reach their pins
set rule_widths {}
set rule_spaces {}
set tech [[ord::get_db] getTech]
foreach layer $clock_ndr_layers {
    set tech_layer [$tech findLayer $layer]
    lappend rule_widths $layer [expr {2.0 * [microns [$tech_layer getWidth]]}]
    lappend rule_spaces $layer [expr {2.0 * [microns [$tech_layer getSpacing]]}]
}
create_ndr -name clock_double -width $rule_widths -spacing $rule_spaces

set trunk_nets 0
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set inner 1
    foreach iterm [net_loads $net] {
        if {![string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]} {
            set inner 0
        }
    }
    if {$inner && [llength [net_loads $net]]} {
        assign_ndr -ndr clock_double -net [$net getName]
        incr trunk_nets
    }
}
puts "FLOW TRUNK $trunk_nets nets on clock_double"

# --------------------------------------------------------------------------
# Timing after the tree
# --------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which the
# constraints read from the built tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks clk_core > $reports/4_cts_latency.txt
write_summary $reports/4_cts_unrepaired.txt

repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# Hold cells on the SRAM inputs are counted apart, because those pins need
# the most delay at the fast corner
set before [dict create]
foreach inst [[block] getInsts] {
    dict set before [$inst getName] 1
}

# Shift paths need hold repair too, so scan_en and test_mode are freed
# for it and the scan inputs are timed beside the functional ones.
# Legalizing moves the new cells, so a second round mends what it broke.
foreach round {1 2} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    repair_timing -hold -hold_margin $hold_margin
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    detailed_placement
}
optimize_mirroring
check_placement -verbose

set added 0
foreach inst [[block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
    }
}
set macro_inputs 0
set macro_repaired 0
foreach macro [macro_instances] {
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $macro_clock_pin || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && ![string match {sg13g2_tie*} [[[$other getInst] getMaster] getName]]} {
                incr macro_inputs
                if {![dict exists $before [[$other getInst] getName]]} {
                    incr macro_repaired
                }
            }
        }
    }
}
set hold_report [open $reports/4_cts_hold.txt w]
puts $hold_report [format "%-28s %6d" "hold cells added" $added]
puts $hold_report [format "%-28s %6d" "macro inputs driven" $macro_inputs]
puts $hold_report [format "%-28s %6d" "macro inputs on hold cells" $macro_repaired]
close $hold_report
puts "FLOW HOLD $added cells added, $macro_repaired of $macro_inputs driven macro inputs behind them"

save_stage 4_cts

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_cts -out_file $reports/4_cts_tree.txt
report_checks -path_delay max -group_path_count 20 -format end -corner slow > $reports/4_cts_setup_end.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 \
    -corner slow > $reports/4_cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format end -corner fast > $reports/4_cts_hold_end.txt
write_summary $reports/4_cts_summary.txt
