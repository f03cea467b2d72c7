# ==========================================================================
# report_paths.tcl : worst paths by group, corner and mode
# ==========================================================================

source flow/common.tcl

set stage   [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "6_1_eco"}]
set reports $build_dir/reports
file mkdir $reports

set sessions {
    slow func  max
    slow shift max
    fast func  min
    fast shift min
}

# --------------------------------------------------------------------------
# Sessions
# --------------------------------------------------------------------------

# Generated clocks and port latencies mix when several corners are loaded,
# so each corner and mode is timed in a session of its own and this one
# only gathers their excerpts.
if {![info exists ::env(PATHS_CORNER)]} {
    set failed {}
    set excerpts [open $reports/${stage}_paths.txt w]
    foreach {corner mode check} $sessions {
        set ::env(PATHS_CORNER) $corner
        set ::env(PATHS_MODE)   $mode
        set ::env(PATHS_STAGE)  $stage
        set log $build_dir/report_paths_${stage}_${corner}_$mode.log
        set part $reports/${stage}_paths_${corner}_$mode.txt
        file delete $part
        if {[catch {exec openroad -no_init -no_splash -exit -threads [ord::thread_count] \
                -log $log flow/report_paths.tcl > /dev/null 2>@1} message] || ![file exists $part]} {
            lappend failed "$corner $mode"
            continue
        }
        puts $excerpts [string trimright [exec cat $part]]
        puts $excerpts ""
    }
    close $excerpts
    puts [exec cat $reports/${stage}_paths.txt]
    if {[llength $failed]} {
        fail "no path report from [join $failed {, }]"
    }
    exit 0
}

set corner $::env(PATHS_CORNER)
set mode   $::env(PATHS_MODE)
set check  [dict get {slow max fast min} $corner]

read_db $build_dir/$stage.odb
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
}

# Port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read. The wires are therefore
# read first, as sign-off does, so that the pick sees extracted latencies.
set_wire_models
read_extracted $stage $corner
set ::clock_tree_built 1
read_constraints constraints/ctc_$mode.sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

set flops   [get_cells -filter "ref_name =~ sg13g2_*df*" *]
set macros  [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
if {![llength $flops] || [llength $macros] != 8} {
    fail "[llength $flops] flops and [llength $macros] macros found"
}

set groups [list \
    reg-reg   $flops  $flops \
    in-reg    $inputs $flops \
    reg-out   $flops  $outputs \
    macro-reg $macros $flops \
    reg-macro $flops  $macros]

# --------------------------------------------------------------------------
# Excerpts
# --------------------------------------------------------------------------

# The worst path of a group and the lines that explain it: both clock
# latencies, the external delay, the slowest stage and the totals
proc excerpt {text} {
    set blocks [regexp -all -inline -indices -line {^Startpoint: .*$} $text]
    if {![llength $blocks]} {
        return ""
    }
    set first [lindex $blocks 0 0]
    set last  [expr {[llength $blocks] > 1 ? [lindex $blocks 1 0] - 1 : "end"}]
    set lines [split [string range $text $first $last] "\n"]

    set kept {}
    set slowest ""
    set endpoint ""
    set slowest_delay -1.0
    set stages 0
    set section launch
    foreach line $lines {
        set trimmed [string trim $line]
        if {[regexp {^(Startpoint|Endpoint|Path Group|Path Type):} $trimmed]} {
            lappend kept $trimmed
            continue
        }
        if {[regexp {clock network delay|clock uncertainty|reconvergence|max_delay|external delay|data arrival time|data required time|library (setup|hold|recovery|removal) time|slack \(} $trimmed]
                && ($line ni $kept || [string match {*clock network delay*} $line])} {
            lappend kept $line
        }
        set step [regexp {^(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+\S+\s+\(\S+\)$} $trimmed -> delay]
        if {$section eq "launch" && [regexp {clock network delay|input external delay} $trimmed]} {
            set section data
            continue
        }
        if {$section eq "launch" && $step} {
            set section data
        }
        if {$section eq "data" && [string match {*data arrival time*} $trimmed]} {
            set section capture
        } elseif {$section eq "data" && $step} {
            incr stages
            set endpoint $line
            if {$delay > $slowest_delay} {
                set slowest_delay $delay
                set slowest $line
            }
        }
    }
    if {$slowest ne ""} {
        set at [lsearch -glob $kept {*data arrival time*}]
        set steps [expr {$slowest eq $endpoint ? [list $slowest] : [list $slowest $endpoint]}]
        set kept [linsert $kept $at {*}$steps]
    }
    return [list [join $kept "\n"] [expr {max($stages - 2, 0)}]]
}

set part [open $reports/${stage}_paths_${corner}_$mode.txt w]
foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    puts $part [format "%-5s %-4s reference  %-8s at %s" $mode $corner $clock $pin]
}
puts $part ""
set full [open $reports/${stage}_paths_${corner}_${mode}_full.txt w]
foreach {group from to} $groups {
    # with_output_to_variable runs its body in a procedure and swallows
    # errors, so the report goes through a file
    set scratch $reports/${stage}_paths_${corner}_$mode.part
    report_checks -path_delay $check -from $from -to $to -group_path_count 1 \
        -sort_by_slack -digits 3 > $scratch
    set text [exec cat $scratch]
    file delete $scratch
    puts $full "== $mode $corner $check $group\n$text"
    set title [format "%-5s %-4s %-5s %-9s" $mode $corner [dict get {max setup min hold} $check] $group]
    if {[string match {*No paths found*} $text]} {
        puts $part "$title  no path\n"
        continue
    }
    set result [excerpt $text]
    if {$result eq "" || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack verdict]} {
        close $part
        fail "unparsed report for $title"
    }
    lassign $result lines stages
    puts $part [format "%s  slack %+.3f ns, %d cells on the data path" $title $slack $stages]
    puts $part "$lines\n"
}
close $full
close $part
