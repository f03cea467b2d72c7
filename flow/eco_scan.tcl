# ==========================================================================
# eco_scan.tcl : scan stitching of new registers in a written ECO script
# ==========================================================================
#
# eco_scan_stitch traces the scan chains of the routed database, hands
# them with the new registers to flow/eco_scan.py, which chooses where the
# registers join and which registers move between chains so that the
# chains of each clock stay within one register of each other, and applies
# the reconnections that it writes.

# The output pin that drives NET, or NULL
proc eco_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Loads of NET under the fanout limit; antenna diodes do not count
proc eco_scan_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}

# Clock port that a clock pin's net is driven from, through the tree's
# buffers and inverters and through clock gates
proc eco_scan_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [eco_net_driver $net]
        if {$driver eq "NULL"} {
            fail "scan stitch: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set input NULL
        foreach pin {A CLK} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                set input $iterm
                break
            }
        }
        if {$input eq "NULL"} {
            fail "scan stitch: clock net [$net getName] starts at [$inst getName]"
        }
        set net [$input getNet]
    }
    fail "scan stitch: no clock port above [$net getName]"
}

proc eco_scan_stitch {new_registers work report} {
    set unit [[block] getDbUnitsPerMicron]
    set scan_cells {}
    foreach inst [[block] getInsts] {
        if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
            dict set scan_cells [$inst getName] $inst
        }
    }

    # Predecessor of each scan register: the register or port whose output
    # reaches its SCD pin, straight or through buffers and delay cells
    set chains [open $work/scan_chains.tsv w]
    dict for {name inst} $scan_cells {
        if {[lsearch -exact $new_registers $name] >= 0} {
            continue
        }
        set scd_net [[$inst findITerm SCD] getNet]
        set net $scd_net
        set pred {}
        while {$pred eq {}} {
            set driver [eco_net_driver $net]
            if {$driver eq "NULL"} {
                set ports [$net getBTerms]
                if {[llength $ports] != 1} {
                    fail "scan stitch: the scan data of $name comes from no register or port"
                }
                set pred "port:[[lindex $ports 0] getName]"
                break
            }
            set source [$driver getInst]
            set master [[$source getMaster] getName]
            if {[string match "sg13g2_sdf*" $master]} {
                set pred [$source getName]
            } elseif {[regexp {^sg13g2_(buf|dlygate4sd\d)_\d+$} $master]} {
                set net [[$source findITerm A] getNet]
            } else {
                fail "scan stitch: the scan data of $name passes $master [$source getName]"
            }
        }
        set box [$inst getBBox]
        set sce_net [[$inst findITerm SCE] getNet]
        set direct [expr {$net eq $scd_net ? 1 : 0}]
        puts $chains [join [list flop $name $pred $direct \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}] \
            [eco_scan_clock_root [[$inst findITerm CLK] getNet]] [$sce_net getName] [eco_scan_loads $sce_net]] "\t"]
    }
    foreach {name x y} $new_registers {
        set inst [dict get $scan_cells $name]
        puts $chains [join [list new $name $x $y [eco_scan_clock_root [[$inst findITerm CLK] getNet]]] "\t"]
    }
    close $chains

    exec python3 flow/eco_scan.py --chains $work/scan_chains.tsv --script $work/scan_stitch.tcl \
        --report $report >@ stdout 2>@ stderr
    source $work/scan_stitch.tcl
}
