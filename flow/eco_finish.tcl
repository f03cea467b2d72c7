# ==========================================================================
# eco_finish.tcl : antennas, fill and checks after the repair stage
# ==========================================================================

source flow/common.tcl
source flow/eco_route.tcl

set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "6_1_eco"}]

load_stage ${eco_stage}_route.odb
set reports $build_dir/reports

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

# The rounds of eco_antenna.tcl have run before this session
set routed_list $reports/${eco_stage}_routed_nets.txt
set rerouted [split [string trim [exec cat $routed_list]] "\n"]
if {[file exists $reports/${eco_stage}_marker_nets.txt]} {
    fail "router markers are left after the antenna rounds"
}
if {[check_antennas -report_file $reports/${eco_stage}_antennas.txt]} {
    fail "antenna violations are left after the antenna rounds"
}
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

save_stage $eco_stage
write_def $build_dir/$eco_stage.def

# The router's own check over the whole saved block, in a session of its
# own. It finds nine same-net spacing markers on four double-width clock
# nets of the route-4 final database, which passed DRC in run signoff-2.
# A marker whose sources are all held nets therefore predates the ECO, and
# one that names a routed or new net, a cell or a supply is new.
set layout_report $reports/${eco_stage}_layout_drc.rpt
file delete $layout_report
set ::env(CHECK_STAGE) $eco_stage
set ::env(CHECK_REPORT) $layout_report
if {[catch {exec openroad -no_init -no_splash -exit -threads [ord::thread_count] \
        -log $build_dir/${eco_stage}_check.log flow/check_layout.tcl > /dev/null 2>@1} message]} {
    fail "layout check: $message"
}
if {![file exists $layout_report]} {
    fail "the layout check wrote no report"
}

set layout_markers 0
set new_markers {}
set marker {}
set report [open $layout_report]
while {[gets $report line] >= 0} {
    set line [string trim $line]
    if {[string match {violation type:*} $line]} {
        set marker [list $line]
    } elseif {[llength $marker] == 1 && [regexp {^srcs:(.*)$} $line -> sources]} {
        lappend marker $line
        set sources [split [string trim $sources]]
        set held_only [llength $sources]
        foreach source $sources {
            if {![regexp {^net:(.+)$} $source -> name] || $name in $rerouted} {
                set held_only 0
            }
        }
    } elseif {[llength $marker] == 2 && [string match {bbox =*} $line]} {
        lappend marker $line
        incr layout_markers
        if {!$held_only} {
            lappend new_markers [join $marker ", "]
        }
        set marker {}
    } elseif {$line ne ""} {
        fail "unparsed line in the layout check: $line"
    }
}
close $report
if {[llength $marker]} {
    fail "the layout check ends inside a marker"
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_models
set_route_layer_rc
write_extracted $eco_stage
read_extracted $eco_stage

# A net whose extraction does not reach every pin is open
with_output_to_variable annotation {
    report_parasitic_annotation
}
if {![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    fail "no parasitic annotation report"
}
puts "FLOW ECO $partial partially unannotated drivers"
if {$partial} {
    fail "$partial nets are open after the ECO"
}
report_checks -path_delay max -group_path_count 20 -format end -corner slow > $reports/${eco_stage}_setup_end.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 \
    -corner slow > $reports/${eco_stage}_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format end -corner fast > $reports/${eco_stage}_hold_end.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${eco_stage}_electrical.txt
write_summary $reports/${eco_stage}_summary.txt
# A patch stage leaves its limits to the repair stage that follows it
set left [near_limit_drivers 1.0]
set repaired_later [expr {[info exists ::env(ECO_REPAIR_FOLLOWS)] && $::env(ECO_REPAIR_FOLLOWS)}]
if {[llength $left] && $repaired_later} {
    puts "FLOW ECO [llength $left] drivers over a slew or capacitance limit, for the repair stage: $left"
} elseif {[llength $left]} {
    fail "drivers over a slew or capacitance limit after the ECO: $left"
}

puts "FLOW ECO layout check: $layout_markers markers, [llength $new_markers] of them new"
foreach marker $new_markers {
    puts "FLOW ECO new marker: $marker"
}
if {[llength $new_markers]} {
    fail "the ECO leaves new markers in the layout check"
}
