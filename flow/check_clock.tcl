# ==========================================================================
# check_clock.tcl : clk_core insertion delay and skew at slow
# ==========================================================================

source flow/common.tcl

set stage $::env(CLOCK_STAGE)
read_db $build_dir/$stage.odb

# The slow corner alone, so that no other corner's latency mixes in
define_corners slow
foreach lib [dict get $corner_libs slow] {
    read_liberty -corner slow $lib
}
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Routed wires are extracted, placed ones estimated
set_wire_models
if {[string match {6_*} $stage]} {
    write_extracted reports/${stage}_clock
    read_extracted reports/${stage}_clock slow
    file delete $build_dir/reports/${stage}_clock.spef
} elseif {[string match {5_*} $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Latency at every sink
# --------------------------------------------------------------------------

# Late rising arrival at each register and macro clock pin, with the
# constraints' derates
set latencies {}
set macro_pins 0
foreach pin [all_registers -clock clk_core -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        fail "no arrival at [get_full_name $pin]"
    }
    lappend latencies [list $arrival [get_full_name $pin]]
    if {[string match "*/$macro_clock_pin" [get_full_name $pin]]} {
        incr macro_pins
    }
}
set register_pins [expr {[llength $latencies] - $macro_pins}]
if {$register_pins == 0 || $macro_pins != [llength [macro_instances]]} {
    fail "clk_core reaches $register_pins register and $macro_pins of [llength [macro_instances]] macro clock pins"
}

set ordered   [lsort -real -index 0 $latencies]
set earliest  [lindex $ordered 0]
set latest    [lindex $ordered end]
set insertion [lindex $latest 0]
set skew      [expr {[lindex $latest 0] - [lindex $earliest 0]}]

set report [open $build_dir/reports/${stage}_clock.txt w]
puts $report [format "%-10s %8s  %s" latency_ns rank pin]
foreach rank {0 1 2 end-2 end-1 end} {
    lassign [lindex $ordered $rank] arrival name
    puts $report [format "%-10.3f %8s  %s" $arrival $rank $name]
}
puts $report ""
foreach entry $ordered {
    lassign $entry arrival name
    if {[string match "*/$macro_clock_pin" $name]} {
        puts $report [format "%-10.3f %8s  %s" $arrival macro $name]
    }
}
close $report

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

set failed 0
foreach {name value limit} [list insertion $insertion $insertion_max skew $skew $skew_max] {
    set ok [expr {$value <= $limit}]
    puts [format "%s %s: %.3f ns over %d register and %d macro clock pins, at most %.3f ns" \
        [expr {$ok ? "PASS" : "FAIL"}] $name $value $register_pins $macro_pins $limit]
    if {!$ok} {
        incr failed
    }
}
puts [format "earliest %.3f ns at %s" {*}$earliest]
puts [format "latest   %.3f ns at %s" {*}$latest]
if {$failed} {
    exit 1
}
