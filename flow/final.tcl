# ==========================================================================
# final.tcl : fill, supplies, final database and reports
# ==========================================================================

source flow/common.tcl
source flow/eco_route.tcl

load_stage 5_2_route.odb

set reports $build_dir/reports
file mkdir $reports

# --------------------------------------------------------------------------
# Detoured clock nets
# --------------------------------------------------------------------------

# Global routing, with the clock on Metal4 and Metal5 and the inner tree
# nets at double width and spacing, can send a tree net far round: in run
# signoff-9 clknet_6_26__leaf_clock_trunk_4_regs took 2,243 um for a
# half-perimeter of 338 um, which put 0.5 ns of wire on the path to 17
# leaves and brought the skew of clk_core to 0.93 ns. A tree net more than
# clock_detour_ratio times its half-perimeter plus clock_detour_extra long
# is laid again at single width with every other wire held, before the
# fill and the extraction.
set clock_detour_ratio 2.0
set clock_detour_extra 150.0

proc wire_length {net} {
    set total 0
    foreach shape [wire_shapes [$net getWire]] {
        if {[llength $shape] == 5} {
            lassign $shape layer x1 y1 x2 y2
            set total [expr {$total + max($x2 - $x1, $y2 - $y1)}]
        }
    }
    return [microns $total]
}

proc detoured_clock_nets {} {
    global clock_detour_ratio clock_detour_extra
    set found {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || [llength [$net getITerms]] < 2} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set half_perimeter [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
        set length [wire_length $net]
        if {$length > $clock_detour_ratio * $half_perimeter + $clock_detour_extra} {
            lappend found [list [$net getName] $length $half_perimeter]
        }
    }
    return $found
}

set eco_stage 6_final_clock
set release_boxes {}
set_routing_layers -signal $signal_layers -clock $trunk_layers
read_rule_widths
set before [net_pins]
set detoured {}
foreach item [detoured_clock_nets] {
    lassign $item name length half_perimeter
    puts [format "FLOW CLOCK net %s laid again: %.0f um for a half-perimeter of %.0f um" $name $length $half_perimeter]
    [[block] findNet $name] setNonDefaultRule NULL
    lappend detoured $name
}
if {[llength $detoured]} {
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    route_changed_nets $before $reports/6_final_clock_drc.rpt $detoured
    foreach name $detoured {
        puts [format "FLOW CLOCK net %s now %.0f um" $name [wire_length [[block] findNet $name]]]
    }
    set markers [router_markers $reports/6_final_clock_drc.rpt]
    if {$markers} {
        fail "$markers router markers after laying the detoured clock nets again"
    }
}
puts "FLOW CLOCK [llength $detoured] detoured tree nets laid again"

# --------------------------------------------------------------------------
# Fill and supplies
# --------------------------------------------------------------------------

# Plain fill only, since decap cells next to routed Metal1 break M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "$net grid after fill: $message"
    }
}

# Extraction drops the router's patches, so both views are written first
save_stage 6_final
write_def $build_dir/6_final.def

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_models

write_extracted 6_final
read_extracted 6_final

report_checks -path_delay max -group_path_count 20 -format end -corner slow > $reports/6_final_setup_end.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 \
    -corner slow > $reports/6_final_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format end -corner fast > $reports/6_final_hold_end.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
write_summary $reports/6_final_summary.txt

# Router markers left at the end of detailed routing
set markers 0
set drc [open $reports/5_2_route_drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match {violation type:*} [string trim $line]]} {
        incr markers
    }
}
close $drc
puts "FLOW ROUTE $markers router markers"
