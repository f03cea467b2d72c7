# ==========================================================================
# scan_chains.tcl : scan chains stitched by location
# ==========================================================================

# Clock port behind a register, through clock gates and buffers
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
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
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_scan"]
        $q connect $net
    }
    return $net
}

# Serpentine order through bands of rows, so each chain covers one area
proc location_order {registers band} {
    set keyed {}
    foreach inst $registers {
        lassign [$inst getLocation] x y
        set level [expr {$y / $band}]
        set along [expr {$level % 2 ? -$x : $x}]
        lappend keyed [list $level $along [$inst getName] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $entry 3]
    }
    return $ordered
}

# A net left with only its driver goes, with the driver and its own inputs
proc remove_dangling {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        set driver [$iterm getInst]
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dangling $input
    }
}

proc stitch_scan_chains {} {
    global scan_chains scan_host_chains sync_first_stage scan_band
    set domains [dict create]
    foreach inst [register_instances] {
        set clock [clock_source $inst]
        if {$clock eq ""} {
            fail "no clock port found behind [$inst getName]"
        }
        dict lappend domains $clock $inst
    }

    # Chains by domain, as the constraints assign the scan ports
    set core_chains {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        if {$chain ni $scan_host_chains} {
            lappend core_chains $chain
        }
    }
    set chain_ports [dict create clk_core $core_chains clk_host $scan_host_chains]
    dict for {clock registers} $domains {
        if {![dict exists $chain_ports $clock]} {
            fail "registers on clock $clock have no scan chains"
        }
    }

    set scan_enable [[[block] findBTerm scan_en] getNet]
    set test_mode [[[block] findBTerm test_mode] getNet]
    set scan_gate_master [[ord::get_db] findMaster sg13g2_and2_1]
    dict for {clock registers} $domains {
        set ordered [location_order $registers [database_units $scan_band]]
        set chains [dict get $chain_ports $clock]
        set count [llength $chains]
        set total [llength $ordered]
        set start 0
        for {set index 0} {$index < $count} {incr index} {
            set length [expr {($total - $start) / ($count - $index)}]
            set members [lrange $ordered $start [expr {$start + $length - 1}]]
            set start [expr {$start + $length}]

            # A chain never ends on a synchronizer's first stage
            set last [expr {[llength $members] - 1}]
            if {[string match $sync_first_stage [[lindex $members $last] getName]]} {
                for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
                    if {![string match $sync_first_stage [[lindex $members $other] getName]]} {
                        set moved [lindex $members $other]
                        lset members $other [lindex $members $last]
                        lset members $last $moved
                        break
                    }
                }
            }

            set chain [lindex $chains $index]
            set input [[block] findBTerm "scan_in\[$chain\]"]
            set output [[block] findBTerm "scan_out\[$chain\]"]
            set net [$input getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] "scan_in_$chain"]
                $input connect $net
            }
            foreach inst $members {
                [$inst findITerm SCD] connect $net
                [$inst findITerm SCE] connect $scan_enable
                set net [output_net $inst]
            }

            # The output port leaves its tie for the chain's last register,
            # through an AND with test_mode, so that the port stays low in
            # functional mode as the RTL ties it
            set old [$output getNet]
            if {$old ne "NULL"} {
                $output disconnect
                remove_dangling $old
            }
            set gate [odb::dbInst_create [block] $scan_gate_master "scan_out_gate_$chain"]
            lassign [[lindex $members end] getLocation] x y
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
            [$gate findITerm A] connect $net
            [$gate findITerm B] connect $test_mode
            set net [odb::dbNet_create [block] "scan_out_$chain"]
            [$gate findITerm X] connect $net
            $output connect $net
            puts [format "FLOW CHAIN %2d %-8s %4d registers" $chain $clock [llength $members]]
        }
    }
}
