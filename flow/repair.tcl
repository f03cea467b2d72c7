# ==========================================================================
# repair.tcl : driver upsizing shared by the global route and ECO stages
# ==========================================================================

# Drivers of nets over the slew or capacitance limit at the slow corner.
# repair_design is not used for these: it counts the antenna diodes at the
# macro pins as loads, buffers those nets for fanout with buffers sized on
# wire-load models, and in run route-3 those buffers then drove 0.35 pF
# each on their routed wires.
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

# The strongest cell of the same kind up to drive strength MAX_DRIVE
proc stronger_master {master max_drive} {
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
                $other_drive <= $best_drive || $other_drive > $max_drive} {
                continue
            }
            set best $other
            set best_drive $other_drive
        }
    }
    return $best
}

# Each driver over a limit takes the strongest cell of its kind; returns
# the number of cells changed
proc upsize_over_limit_drivers {max_drive} {
    set upsized 0
    foreach name [over_limit_drivers] {
        set inst [[block] findInst $name]
        set master [stronger_master [$inst getMaster] $max_drive]
        if {$master eq ""} {
            puts "FLOW UPSIZE no stronger cell for $name ([[$inst getMaster] getName])"
            continue
        }
        puts "FLOW UPSIZE $name [[$inst getMaster] getName] to [$master getName]"
        replace_cell [sta::find_instance $name] [lindex [get_lib_cells */[$master getName]] 0]
        incr upsized
    }
    puts "FLOW UPSIZE $upsized drivers upsized for slew and capacitance"
    return $upsized
}
