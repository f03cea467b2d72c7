# ==========================================================================
# eco.tcl : timing and electrical repair on the routed database
# ==========================================================================
#
# The last slew, capacitance, setup and hold misses show only once the
# routed wires are extracted. This stage reads the final database, times
# it with the extracted wires, repairs in place, and routes again only the
# nets whose pins changed. Cells that the repair does not touch stay where
# they are; new and resized cells are legalized into the gaps that the
# removed fill leaves.

source flow/common.tcl

load_stage 6_final.odb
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

# The final stage extracted its routed wires after saving the database
read_extracted 6_final
write_summary $reports/6_1_eco_before_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_eco_before_electrical.txt

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Pins of every net before the repair, to find the nets it changes
proc net_pins {} {
    set pins [dict create]
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
                [$inst getOrient] [[$iterm getMTerm] getName]]
        }
        foreach bterm [$net getBTerms] {
            lappend terms [$bterm getName]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# Masters before the repair, to keep unchanged cells in place
set masters [dict create]
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
}

# Layer ranges as in global routing
set_routing_layers -signal $signal_layers -clock $trunk_layers
remove_fillers
set before [net_pins]

# Drivers of nets over the slew or capacitance limit take a stronger cell
# of their kind. repair_design is not used here: it counts the antenna
# diodes at the macro pins as loads, buffers those nets for fanout with
# buffers sized on wire-load models, and in run route-3 those buffers then
# drove 0.35 pF each on their routed wires.
proc over_limit_drivers {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators -corner slow
    }
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [[sta::sta_to_db_inst [$driver instance]] getName]
            if {$inst ni $drivers} {
                lappend drivers $inst
            }
        }
    }
    return $drivers
}

proc stronger_master {master} {
    global repair_dont_use
    if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family drive]} {
        return ""
    }
    set best ""
    set best_drive $drive
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {![regexp {^(.*)_([0-9]+)$} [$other getName] -> other_family other_drive] ||
                $other_family ne $family || [$other getName] in $repair_dont_use ||
                $other_drive <= $best_drive || $other_drive > $::eco_max_drive} {
                continue
            }
            set best $other
            set best_drive $other_drive
        }
    }
    return $best
}

set upsized 0
foreach name [over_limit_drivers] {
    set inst [[block] findInst $name]
    set master [stronger_master [$inst getMaster]]
    if {$master eq ""} {
        puts "FLOW ECO no stronger cell for $name ([[$inst getMaster] getName])"
        continue
    }
    puts "FLOW ECO $name [[$inst getMaster] getName] to [$master getName]"
    $inst swapMaster $master
    incr upsized
}
puts "FLOW ECO $upsized drivers upsized for slew and capacitance"

# Sizes and pin swaps only, since new buffers would be placed on wire-load
# estimates
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_buffering -skip_gate_cloning
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Only new and resized cells move while legalizing
set held {}
set resized 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    } else {
        incr resized
    }
}
set added 0
foreach inst [[block] getInsts] {
    if {![dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        incr added
    }
}
puts "FLOW ECO $added cells added, $resized resized"
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every changed net go, and the router lays them again
set after [net_pins]
set rerouted 0
foreach net [[block] getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "FLOW ECO $rerouted nets to route again"

# Every net gets a global route, so that the router can lay again any net
# that it rips up beside the changed ones. With guides for the changed
# nets alone it left two clock nets open in a trial of run route-4.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $reports/6_1_eco_congestion.rpt

# The router leaves double-width clock nets open when it lays part of
# them again without their guides (146 nets in the first trial of run
# route-4), so their rule is taken off while it runs. Their wires stay as
# routed, and the rule is put back afterwards.
set ruled {}
foreach net [[block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend ruled $net $rule
        $net setNonDefaultRule NULL
    }
}

set route_args [list -output_drc $reports/6_1_eco_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < $antenna_rounds} {
    repair_antennas $antenna_cell
    detailed_route {*}$route_args
    incr rounds
}

foreach {net rule} $ruled {
    $net setNonDefaultRule $rule
}
check_antennas -report_file $reports/6_1_eco_antennas.txt
if {![design_is_routed]} {
    fail "nets are left unrouted after the ECO"
}

# --------------------------------------------------------------------------
# Fill, supplies and views
# --------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "$net grid after the ECO: $message"
    }
}

save_stage 6_1_eco
write_def $build_dir/6_1_eco.def

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

write_extracted 6_1_eco
read_extracted 6_1_eco

# A net whose extraction does not reach every pin is open
with_output_to_variable annotation {
    report_parasitic_annotation
}
if {![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    fail "no parasitic annotation report"
}
if {$partial} {
    fail "$partial nets are open after the ECO"
}
report_checks -path_delay max -group_path_count 20 -format end -corner slow > $reports/6_1_eco_setup_end.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 \
    -corner slow > $reports/6_1_eco_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format end -corner fast > $reports/6_1_eco_hold_end.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_eco_electrical.txt
write_summary $reports/6_1_eco_summary.txt

set markers 0
set drc [open $reports/6_1_eco_drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match {violation type:*} [string trim $line]]} {
        incr markers
    }
}
close $drc
puts "FLOW ECO $markers router markers"
