# ==========================================================================
# check_clock.tcl : clk_core insertion delay and skew by corner and mode
# ==========================================================================

source flow/common.tcl

set stage   $::env(CLOCK_STAGE)
set reports $build_dir/reports
file mkdir $reports

# The flow times two corners, and this check also reads the kit's typical
# views. The SRAMs' typical view keeps its unusable read data limit, which
# the constraints replace on those pins.
dict set corner_libs typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
    dict lappend corner_libs typ $platform_dir/lib/${master}_typ_1p20V_25C.lib
}
dict set extracted_cap_scale typ 1.0

set clock_sessions {
    slow func
    slow shift
    typ  func
    typ  shift
    fast func
    fast shift
}

# --------------------------------------------------------------------------
# Sessions
# --------------------------------------------------------------------------

# A generated clock or a port latency mixes the corners loaded in one
# session, so every corner and mode is measured in a session of its own
# and this one extracts the wires once and judges the figures.
if {![info exists ::env(CLOCK_CORNER)]} {
    set parasitics ""
    if {[regexp {^[6-9]_} $stage]} {
        read_db $build_dir/$stage.odb
        set parasitics reports/${stage}_clock
        write_extracted $parasitics
    }

    set summary [open $reports/${stage}_clock.txt w]
    puts $summary [format "%-5s %-6s %10s %9s %9s %6s  %s" corner mode insertion skew registers macros latest]
    set failed 0
    foreach {corner mode} $clock_sessions {
        set ::env(CLOCK_CORNER)     $corner
        set ::env(CLOCK_MODE)       $mode
        set ::env(CLOCK_PARASITICS) $parasitics
        set log $build_dir/check_clock_${stage}_${corner}_$mode.log
        set status [catch {exec openroad -no_init -no_splash -exit -threads [ord::thread_count] \
            -log $log flow/check_clock.tcl 2>@1} output]
        if {$status || ![regexp -line {^CLOCK RESULT (.*)$} $output -> result]} {
            puts "FAIL $corner $mode: no measurement, see $log"
            puts $summary [format "%-5s %-6s no measurement" $corner $mode]
            incr failed
            continue
        }
        lassign $result insertion skew register_pins macro_pins earliest earliest_pin latest latest_pin
        puts $summary [format "%-5s %-6s %10.3f %9.3f %9d %6d  %s" \
            $corner $mode $insertion $skew $register_pins $macro_pins $latest_pin]
        foreach {name value limit} [list insertion $insertion $insertion_max skew $skew $skew_max] {
            set ok [expr {$value <= $limit}]
            puts [format "%s %-4s %-5s %s: %.3f ns over %d register and %d macro clock pins, at most %.3f ns" \
                [expr {$ok ? "PASS" : "FAIL"}] $corner $mode $name $value $register_pins $macro_pins $limit]
            if {!$ok} {
                incr failed
            }
        }
        puts [format "     %-4s %-5s earliest %.3f ns at %s, latest %.3f ns at %s" \
            $corner $mode $earliest $earliest_pin $latest $latest_pin]
    }
    close $summary
    if {$parasitics ne ""} {
        file delete $build_dir/$parasitics.spef
    }
    if {$failed} {
        exit 1
    }
    exit 0
}

# --------------------------------------------------------------------------
# One corner and mode
# --------------------------------------------------------------------------

set corner $::env(CLOCK_CORNER)
set mode   $::env(CLOCK_MODE)

read_db $build_dir/$stage.odb
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
}

# Routed wires are extracted, placed ones estimated
set_wire_models
if {$::env(CLOCK_PARASITICS) ne ""} {
    read_extracted $::env(CLOCK_PARASITICS) $corner
} elseif {[string match {5_*} $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints constraints/ctc_$mode.sdc
set_propagated_clock [all_clocks]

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

set report [open $reports/${stage}_clock_${corner}_$mode.txt w]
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

puts [format "CLOCK RESULT %.4f %.4f %d %d %.4f %s %.4f %s" $insertion $skew $register_pins $macro_pins \
    {*}$earliest {*}$latest]
