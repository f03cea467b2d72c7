# ==========================================================================
# eco.tcl : timing and electrical repair on the routed database
# ==========================================================================
#
# The last slew, capacitance, setup and hold misses show only once the
# routed wires are extracted. This stage reads the final database, times
# it with the extracted wires, repairs in place, and routes again only the
# nets whose pins changed, with every other wire held as routed. Cells that
# the repair does not touch stay where they are, and new and resized cells
# are legalized into the gaps that the removed fill leaves. eco_finish.tcl
# then repairs antennas, fills and checks the result.

source flow/common.tcl
source flow/repair.tcl
source flow/eco_route.tcl

# The base repairs its final database; an ECO revision repairs its patch
set eco_start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "6_final"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "6_1_eco"}]

load_stage $eco_start.odb
set_dont_use $repair_dont_use

set reports $build_dir/reports
file mkdir $reports

# Extracted wires leave little to estimate, so the margins are small
set eco_setup_margin 0.03
set eco_hold_margin  0.03
set eco_max_drive    8

# --------------------------------------------------------------------------
# Timing on extracted wires
# --------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_models
set_route_layer_rc

# The stage before extracted its routed wires after saving the database
read_extracted $eco_start
write_summary $reports/${eco_stage}_before_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${eco_stage}_before_electrical.txt

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Cells before the repair, to keep unchanged ones in place
set places [cell_places]

# Layer ranges as in global routing
set_routing_layers -signal $signal_layers -clock $trunk_layers
remove_fillers
set before [net_pins]

# --------------------------------------------------------------------------
# Clock balance (the base only: an ECO keeps the tree)
# --------------------------------------------------------------------------

# The final stage lays again the tree nets that global routing sent far
# round (final.tcl), so that the wires read here are those of the tree.
# Port budgets count from the registers' mean clock arrival, and sign-off
# holds each register on a port path to within 0.5 ns of that mean at every
# corner. The tree builder balances leaves only roughly, so a port register
# can sit on a late leaf: in run signoff-9, u_engine.flags[0]_reg and
# u_engine.flags[3]_reg, the last registers of two scan chains and so the
# sources of scan outputs, had their clock at 2.459 ns against a mean of
# 1.947 ns at the slow corner. A register on a port path more than
# port_skew_margin from the mean at some corner, and any register more
# than register_skew_margin from it, which sets the skew of the tree,
# moves to the nearest leaf of its clock whose registers all lie within
# leaf_skew_margin of the mean and that has room below the fanout limit.
set port_skew_margin     0.40e-9
set register_skew_margin 0.28e-9
set leaf_skew_margin     0.15e-9
set leaf_reach           150.0

# The buffer tree above a clock net ends at the clock gate or at the root
# of the trunk, and a register may only move between leaves below the same
# one. Leaves of other gates carry the same clock in timing, and a first
# form of this stage moved gated registers to them (run signoff-12).
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} {
            return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [$net getName]
}

proc register_moves {} {
    global port_skew_margin register_skew_margin leaf_skew_margin leaf_reach cts_cluster_size
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set means [dict create]
    dict for {clock pins} $latencies {
        set sums {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend sums $corner $time
            }
        }
        dict for {corner values} $sums {
            dict set means $clock $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni {clk_core clk_host}} {
            lappend inputs $port
        }
    }
    set outputs [all_outputs]

    # Each register's worst distance from its clock's mean
    set off [dict create]
    dict for {clock pins} $latencies {
        dict for {pin corners} $pins {
            set name [[sta::sta_to_db_inst [$pin instance]] getName]
            set worst 0.0
            dict for {corner time} $corners {
                set worst [expr {max($worst, abs($time - [dict get $means $clock $corner]))}]
            }
            dict set off $name $worst
        }
    }
    # Leaves whose registers all lie near the mean, with room
    set leaves {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set sinks {}
        set other 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[dict exists $off [[$iterm getInst] getName]]} {
                lappend sinks [[$iterm getInst] getName]
            } else {
                incr other
            }
        }
        if {$driver eq "" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]] || $other
                || ![llength $sinks] || [llength $sinks] >= $cts_cluster_size} {
            continue
        }
        set good 1
        foreach sink $sinks {
            if {[dict get $off $sink] > $leaf_skew_margin} {
                set good 0
            }
        }
        if {$good} {
            set box [$driver getBBox]
            lappend leaves [list $net [clock_root $net] [microns [$box xMin]] [microns [$box yMin]] \
                [llength $sinks]]
        }
    }

    set moves 0
    foreach name [lsort [dict keys $off]] {
        set distance_off [dict get $off $name]
        if {$distance_off <= $port_skew_margin && $distance_off <= $register_skew_margin} {
            continue
        }
        set inst [[block] findInst $name]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} {
            continue
        }
        set kind register
        if {$distance_off <= $register_skew_margin} {
            set on_port [llength [find_timing_paths -from $inputs -to [get_pins $name/*] -path_delay max]]
            incr on_port [llength [find_timing_paths -from [get_pins $name/CLK] -to $outputs -path_delay max]]
            if {!$on_port} {
                continue
            }
            set kind "port register"
        }
        set x [microns [[$inst getBBox] xMin]]
        set y [microns [[$inst getBBox] yMin]]
        set best ""
        set best_distance $leaf_reach
        set root [clock_root [$clock_pin getNet]]
        foreach leaf $leaves {
            lassign $leaf net clock leaf_x leaf_y count
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$clock eq $root && $count < $cts_cluster_size && $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts [format "FLOW ECO %s %s, %.3f ns from the mean clock arrival, finds no leaf within %.0f um" \
                $kind $name [expr {$distance_off * 1e9}] $leaf_reach]
            continue
        }
        set old [[$clock_pin getNet] getName]
        $clock_pin disconnect
        $clock_pin connect [lindex $best 0]
        set index [lsearch -exact $leaves $best]
        set leaves [lreplace $leaves $index $index [lreplace $best 4 4 [expr {[lindex $best 4] + 1}]]]
        puts [format "FLOW ECO %s %s, %.3f ns from the mean clock arrival, moves from %s to %s (%.1f um)" $kind $name \
            [expr {$distance_off * 1e9}] $old [[lindex $best 0] getName] $best_distance]
        incr moves
    }
    return $moves
}

if {$eco_stage eq "6_1_eco"} {
    puts "FLOW ECO [register_moves] registers moved to a leaf near the mean clock arrival"
}

# Drivers of nets over the slew or capacitance limit, or within 3% of it,
# take the strongest cell of their kind up to a drive of 8. The margin
# covers the small step from this extraction to sign-off's, where in run
# signoff-4 place18894 drove 300.3 fF against its 300 fF limit after this
# stage had passed it. A strong driver also brings more diffusion to a long
# net that is routed again: with sg13g2_buf_2 in place of sg13g2_buf_8,
# net18788 broke the antenna rule after routing in a trial of run route-5.
# A second pass takes drivers that the larger input pins pushed near a
# limit.
# The repairs run inside an incremental global-route session. The global
# router follows every cell change, and outside such a session its callback
# stopped repair_timing with signal 11 at the first move (run signoff-12).
global_route -start_incremental

# scan_en and test_mode are freed here, because a net that only shift mode
# drives, such as a scan output behind its test_mode gate, carries a
# constant in the functional mode and its load went unchecked (run
# signoff-12: scan_out_gate_9 at 325 fF against 300 fF)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set eco_limit_ratio 0.97
set upsized 0
for {set pass 1} {$pass <= 2} {incr pass} {
    set changed 0
    foreach name [near_limit_drivers $eco_limit_ratio] {
        set master [[[block] findInst $name] getMaster]
        set stronger [stronger_master $master $eco_max_drive]
        if {$stronger eq ""} {
            continue
        }
        puts "FLOW ECO upsize $name [$master getName] to [$stronger getName]"
        replace_cell [sta::find_instance $name] [lindex [get_lib_cells */[$stronger getName]] 0]
        incr changed
    }
    incr upsized $changed
    if {!$changed} {
        break
    }
}
puts "FLOW ECO $upsized drivers upsized near a slew or capacitance limit"
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Sizes and pin swaps only, since new buffers would be placed on wire-load
# estimates. On the patched database of revision eco1, repair_timing
# -setup once stopped with signal 11, so a revision can leave setup repair
# out (ECO_SETUP_REPAIR=0) and its misses stand open.
if {![info exists ::env(ECO_SETUP_REPAIR)] || $::env(ECO_SETUP_REPAIR)} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal
} else {
    puts "FLOW ECO setup repair left out"
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
global_route -end_incremental

# Only new and resized cells move while legalizing. A register that the
# floorplan fixed at a macro pin (FIRM) may move too once it is resized,
# because the larger cell overlaps its neighbour where it stands.
set held {}
set firm {}
set resized 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {![dict exists $places $name] || $status ni {PLACED FIRM}} {
        continue
    }
    if {[lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]} {
        if {$status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    } else {
        if {$status eq "FIRM"} {
            $inst setPlacementStatus PLACED
            lappend firm $inst
        }
        incr resized
    }
}
set added 0
foreach inst [[block] getInsts] {
    if {![dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        incr added
    }
}
puts "FLOW ECO $added cells added, $resized resized"
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach inst $firm {
    $inst setPlacementStatus FIRM
}
check_placement -verbose

set release_boxes [changed_cell_boxes $places]
puts "FLOW ECO [llength $release_boxes] cells new, resized or moved"

# --------------------------------------------------------------------------
# Routing of the changed nets
# --------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
read_rule_widths
set rerouted [route_changed_nets $before $reports/${eco_stage}_drc.rpt]
set markers [router_markers $reports/${eco_stage}_drc.rpt]
puts "FLOW ECO $markers router markers"
# A marker's nets are routed again by the first antenna round
hand_on_markers [marker_nets $reports/${eco_stage}_drc.rpt]

set routed_list [open $reports/${eco_stage}_routed_nets.txt w]
puts $routed_list [join [lsort -unique $rerouted] "\n"]
close $routed_list

# The router keeps the view of the block that it read, so each antenna
# round goes on in a session of its own (eco_antenna.tcl)
save_stage ${eco_stage}_route

