# ==========================================================================
# report_eco_sites.tcl : slack, room, clock leaves and chains at ECO sites
# ==========================================================================

source flow/common.tcl

set stage   [expr {[info exists ::env(SITES_STAGE)] ? $::env(SITES_STAGE) : "6_1_eco"}]
set reports $build_dir/reports
file mkdir $reports

set site_reach   50.0
set leaf_fanout  8
set tie_masters  {sg13g2_tiehi sg13g2_tielo}

# --------------------------------------------------------------------------
# Endpoints
# --------------------------------------------------------------------------

# ECO, site, label, kind, instance patterns and, for a macro, pin patterns
set endpoint_groups {
    1 receive   "Receive banks A_DIN"           macro {u_link_memory.u_*.g_macro.u_macro} {A_DIN*}
    1 receive   "Receive banks A_BM"            macro {u_link_memory.u_*.g_macro.u_macro} {A_BM*}
    1 receive   "Bank din registers"            reg   {u_link_memory.u_*.din*} {}
    1 receive   "Slice wr_data registers"       reg   {u_engine.u_even.wr_data* u_engine.u_odd.wr_data*} {}
    1 receive   "Slice d_data, d_mask"          reg   {u_engine.u_*.d_data* u_engine.u_*.d_mask*} {}
    1 offset    "Offset table A_DIN"            macro {u_offset_table.u_sram.g_macro.u_macro} {A_DIN*}
    1 offset    "Offset table A_BM"             macro {u_offset_table.u_sram.g_macro.u_macro} {A_BM*}
    1 offset    "Offset table A_WEN A_MEN A_ADDR" macro {u_offset_table.u_sram.g_macro.u_macro} {A_WEN A_MEN A_ADDR*}
    1 offset    "Offset table din registers"    reg   {u_offset_table.u_sram.din*} {}
    1 offset    "Offset table enable, row"      reg   {u_offset_table.u_sram.write_enable_reg u_offset_table.u_sram.mem_enable_reg u_offset_table.u_sram.row*} {}
    2 scheduler "Scheduler open-map time"       reg   {u_scheduler.judge*} {}
    2 scheduler "Scheduler frame registers"     reg   {u_scheduler.frame_rx_bits* u_scheduler.frame_rwr_words*} {}
}

proc matching_instances {patterns} {
    set found {}
    foreach inst [[block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Data pins of a group, each with the master that drives its net
# Registers are judged at D in func, and at D and SCD while shifting
proc group_pins {kind patterns pin_patterns {mode func}} {
    set register_pins [expr {$mode eq "func" ? {D} : {D SCD}}]
    set pins {}
    foreach inst [matching_instances $patterns] {
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {$kind eq "reg"} {
                set wanted [expr {$name in $register_pins}]
            } else {
                set wanted 0
                foreach pattern $pin_patterns {
                    if {[string match $pattern $name]} {
                        set wanted 1
                    }
                }
            }
            if {!$wanted} {
                continue
            }
            set driver ""
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [[[$other getInst] getMaster] getName]
                    }
                }
            }
            lappend pins [list [$inst getName]/$name $driver]
        }
    }
    return $pins
}

set sessions {
    slow func  max
    fast func  min
    fast shift min
}

# --------------------------------------------------------------------------
# Timing sessions
# --------------------------------------------------------------------------

# One corner and mode per session, as the port latencies and generated
# clocks mix otherwise. Each writes the worst slack of every group.
if {[info exists ::env(SITES_CORNER)]} {
    set corner $::env(SITES_CORNER)
    set mode   $::env(SITES_MODE)
    set check  [dict get {slow max fast min} $corner]
    read_db $build_dir/$stage.odb
    define_corners $corner
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
    set_wire_models
    read_extracted $stage $corner
    set ::clock_tree_built 1
    read_constraints constraints/ctc_$mode.sdc
    set_propagated_clock [all_clocks]

    set out [open $reports/${stage}_eco_slack_${corner}_$mode.txt w]
    foreach {eco site label kind patterns pin_patterns} $endpoint_groups {
        set worst ""
        set worst_pin ""
        set tied 0
        set timed 0
        set pins [group_pins $kind $patterns $pin_patterns $mode]
        foreach entry $pins {
            lassign $entry name driver
            if {$driver in $tie_masters} {
                incr tied
                continue
            }
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} {
                fail "no timing pin $name"
            }
            set slack [get_property $pin slack_$check]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                continue
            }
            incr timed
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_pin [string map {\\ {}} $name]
            }
        }
        if {![llength $pins]} {
            fail "$label matches no pin"
        }
        puts $out [list $label [llength $pins] $tied $timed $worst $worst_pin]
        flush $out
    }
    close $out
    exit 0
}

read_db $build_dir/$stage.odb

set slacks [dict create]
set counts [dict create]
foreach {corner mode check} $sessions {
    set ::env(SITES_CORNER) $corner
    set ::env(SITES_MODE)   $mode
    set ::env(SITES_STAGE)  $stage
    set result $reports/${stage}_eco_slack_${corner}_$mode.txt
    file delete $result
    if {[catch {exec openroad -no_init -no_splash -exit -threads [ord::thread_count] \
            -log $build_dir/report_eco_sites_${corner}_$mode.log flow/report_eco_sites.tcl > /dev/null 2>@1} message]
            || ![file exists $result]} {
        fail "no slack from the $corner $mode session: $message"
    }
    set file [open $result]
    while {[gets $file line] >= 0} {
        lassign $line label pins tied timed worst worst_pin
        dict set slacks $label $corner,$mode [list $worst $worst_pin]
        if {![dict exists $counts $label]} {
            dict set counts $label [list $pins $tied $timed]
        }
    }
    close $file
}
unset ::env(SITES_CORNER)

set report [open $reports/${stage}_eco_sites.txt w]
puts $report "Endpoint slack (ns): setup slow func, hold fast func, hold fast shift"
puts $report "Register pins: D in func, D and SCD in shift; pins counted in func"
puts $report [format "%-3s %-34s %5s %5s  %8s %8s %8s  %s" ECO group pins tied setup hold hold_sh "worst setup pin"]
foreach {eco site label kind patterns pin_patterns} $endpoint_groups {
    lassign [dict get $counts $label] pins tied timed
    set figures {}
    foreach key {slow,func fast,func fast,shift} {
        lassign [dict get $slacks $label $key] worst worst_pin
        if {$worst eq ""} {
            lappend figures -
        } else {
            lappend figures [format %+.3f $worst]
        }
        if {$key eq "slow,func"} {
            set setup_pin $worst_pin
        }
    }
    puts $report [format "%-3s %-34s %5d %5d  %8s %8s %8s  %s" $eco $label $pins $tied {*}$figures $setup_pin]
}
puts $report ""
puts $report "Worst hold pins"
foreach {eco site label kind patterns pin_patterns} $endpoint_groups {
    puts $report [format "%-34s func %s, shift %s" $label \
        [lindex [dict get $slacks $label fast,func] 1] [lindex [dict get $slacks $label fast,shift] 1]]
}

# --------------------------------------------------------------------------
# Room within reach of each site
# --------------------------------------------------------------------------

# Free rows within site_reach of every cell of a site, counted in sites
# of the rows, with fill taken as free
set reach [database_units $site_reach]
set site_cells [dict create]
foreach {eco site label kind patterns pin_patterns} $endpoint_groups {
    if {$kind eq "reg"} {
        dict lappend site_cells $site {*}[matching_instances $patterns]
    }
}

set by_row [dict create]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {sg13g2_fill_*} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax]]
}

proc merged {intervals} {
    set result {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {[llength $result] && $low <= [lindex $result end 1]} {
            lset result end 1 [expr {max($high, [lindex $result end 1])}]
        } else {
            lappend result [list $low $high]
        }
    }
    return $result
}

puts $report ""
puts $report "Room within $site_reach um of each site's registers"
puts $report [format "%-10s %5s %10s %10s %8s %10s %8s  %s" site cells row_um2 used_um2 density free_um2 sites \
    "cells' box (um)"]
foreach {site cells} $site_cells {
    set boxes {}
    set extent {}
    foreach inst $cells {
        set box [$inst getBBox]
        if {![llength $extent]} {
            set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign $extent x0 y0 x1 y1
        set extent [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set total 0
    set used 0
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set site_area [expr {[microns $site_width] * [microns [[$row getSite] getHeight]]}]
        set spans {}
        foreach reach_box $boxes {
            lassign $reach_box x0 y0 x1 y1
            if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
                lappend spans [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]]
            }
        }
        set origin [$box xMin]
        foreach span [merged $spans] {
            lassign $span low high
            if {$high <= $low} {
                continue
            }
            set first [expr {int(ceil(double($low - $origin) / $site_width))}]
            set last  [expr {int(floor(double($high - $origin) / $site_width))}]
            incr total [expr {max(0, $last - $first)}]
            if {![dict exists $by_row [$box yMin]]} {
                continue
            }
            foreach cell [dict get $by_row [$box yMin]] {
                lassign $cell cell_low cell_high
                set cell_first [expr {($cell_low - $origin) / $site_width}]
                set cell_last  [expr {($cell_high - $origin) / $site_width}]
                incr used [expr {max(0, min($last, $cell_last) - max($first, $cell_first))}]
            }
        }
    }
    set free [expr {$total - $used}]
    puts $report [format "%-10s %5d %10.0f %10.0f %7.1f%% %10.0f %8d  %s" $site [llength $cells] \
        [expr {$total * $site_area}] [expr {$used * $site_area}] [expr {$total ? 100.0 * $used / $total : 0}] \
        [expr {$free * $site_area}] $free [join [lmap value $extent {format %.0f [microns $value]}] " "]]
    if {$total == 0} {
        fail "no rows within $site_reach um of site $site"
    }
}

# --------------------------------------------------------------------------
# Clock leaves
# --------------------------------------------------------------------------

# The net on a register's clock pin, and the clock gate or port above it
proc clock_leaf {inst} {
    set leaf [[$inst findITerm CLK] getNet]
    set net $leaf
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list $leaf [$bterm getName]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[string match {sg13g2_*lgcp*} [[$driver getMaster] getName]]} {
            return [list $leaf [$driver getName]]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return [list $leaf ""]
}

# Clock pins of registers and macros on a leaf, and its other loads
proc leaf_loads {net} {
    set sinks 0
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
            incr sinks
        } else {
            incr others
        }
    }
    return [list $sinks $others]
}

puts $report ""
puts $report "Clock leaves of each site's registers (fanout limit $leaf_fanout)"
puts $report [format "%-10s %-36s %6s %7s %6s %5s" site "clock gate or port" leaves sinks others room]
foreach {site cells} $site_cells {
    set gates [dict create]
    foreach inst $cells {
        lassign [clock_leaf $inst] leaf gate
        if {$gate eq ""} {
            fail "no clock gate or port above [$inst getName]"
        }
        dict set gates $gate [$leaf getName] [leaf_loads $leaf]
    }
    dict for {gate leaves} $gates {
        set sinks {}
        set others 0
        set room 0
        dict for {name loads} $leaves {
            lassign $loads count other
            lappend sinks $count
            incr others $other
            incr room [expr {max(0, $leaf_fanout - $count - $other)}]
        }
        puts $report [format "%-10s %-36s %6d %3d-%-3d %6d %5d" $site $gate [dict size $leaves] \
            [tcl::mathfunc::min {*}$sinks] [tcl::mathfunc::max {*}$sinks] $others $room]
    }
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Loads reached through the buffers and delay cells that repair puts on
# the shift paths
proc buffered_loads {net} {
    set loads {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set frontier [lassign $frontier current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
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
    return $loads
}

set on_chain [dict create]
set lengths [dict create]
for {set chain 0} {$chain < 64} {incr chain} {
    set input [[block] findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL"} {
        break
    }
    set net [$input getNet]
    set length 0
    while {$net ne "NULL"} {
        set next ""
        foreach iterm [buffered_loads $net] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "" || [dict exists $on_chain [$next getName]]} {
            break
        }
        dict set on_chain [$next getName] $chain
        incr length
        set net [[$next findITerm Q] getNet]
    }
    dict set lengths $chain $length
}
if {![dict size $lengths]} {
    fail "no scan chain found"
}

puts $report ""
puts $report "Scan chains of each site's registers"
puts $report [format "%-10s %6s %10s %8s" site chain registers length]
foreach {site cells} $site_cells {
    set members [dict create]
    foreach inst $cells {
        if {![dict exists $on_chain [$inst getName]]} {
            fail "[$inst getName] is on no scan chain"
        }
        dict incr members [dict get $on_chain [$inst getName]]
    }
    foreach chain [lsort -integer [dict keys $members]] {
        puts $report [format "%-10s %6d %10d %8d" $site $chain [dict get $members $chain] [dict get $lengths $chain]]
    }
}
close $report
puts [exec cat $reports/${stage}_eco_sites.txt]
