# ==========================================================================
# common.tcl : views, constraints and checks shared by stages
# ==========================================================================

source flow/settings.tcl

proc fail {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

proc read_libraries {} {
    global corner_libs
    define_corners {*}[dict keys $corner_libs]
    dict for {corner libs} $corner_libs {
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_physical {} {
    global tech_lef cell_lef macro_lef
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lef {
        read_lef $lef
    }
}

proc load_stage {odb} {
    global build_dir
    read_db $build_dir/$odb
    read_libraries
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Object queries that match nothing stop the flow while the SDC is read,
# because an exception on an empty list silently covers the wrong paths.
proc read_constraints {sdc} {
    set queries {get_cells get_pins get_ports get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::flow_query_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_query_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set status [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flow_query_$query ::$query
    }
    if {$status} {
        fail "$sdc: $message"
    }
}

proc set_wire_models {} {
    global platform_dir signal_layers clock_layers
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Wire RC for estimates from global routes and for repair on routed
# wires: the layers' nominal values, and each corner's capacitance scaled
# as sign-off scales its extracted wires
proc set_route_layer_rc {} {
    global route_layer_rc extracted_cap_scale
    foreach {layer resistance capacitance} $route_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
        dict for {corner scale} $extracted_cap_scale {
            set_layer_rc -layer $layer -corner $corner -resistance $resistance \
                -capacitance [expr {$scale * $capacitance}]
        }
    }
}

# Every endpoint constrained, every input and output delayed but the
# asynchronous resets, which set_max_delay bounds instead, and no loop
proc check_constraints {} {
    global async_inputs
    with_output_to_variable text {
        check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints \
            -multiple_clock -no_clock -loops -generated_clocks
    }
    set findings {}
    set section ""
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^Warning: There (is|are) [0-9]+ input ports? missing set_input_delay} $line]} {
            set section inputs
            continue
        }
        if {[regexp {^Warning} $line]} {
            set section other
        }
        if {$section eq "inputs" && [string trim $line] in $async_inputs} {
            continue
        }
        lappend findings $line
    }
    if {[llength $findings]} {
        puts [join $findings "\n"]
        fail "check_setup reports [llength $findings] lines"
    }
}

# --------------------------------------------------------------------------
# Queries
# --------------------------------------------------------------------------

proc block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc microns {value} {
    return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc database_units {value} {
    return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc macro_instances {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc register_instances {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match {sg13g2_*df*} [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# The flop that drives a macro input, or the first flop that a macro output drives
proc pin_register {iterm direction} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {![string match {sg13g2_*df*} [[$inst getMaster] getName]]} {
            continue
        }
        set pin [[$other getMTerm] getName]
        if {($direction eq "in" && $pin eq "Q") || ($direction eq "out" && $pin eq "D")} {
            return $inst
        }
    }
    return ""
}

# --------------------------------------------------------------------------
# Extracted wires
# --------------------------------------------------------------------------

# Routed wires are extracted at nominal RC into $build_dir/NAME.spef.
# Extraction drops the router's patches from the database, so a stage
# saves its database and DEF before it extracts, and a later stage reads
# the SPEF that the earlier one wrote.
proc write_extracted {name} {
    global build_dir rcx_rules
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/$name.spef
}

# Each corner named reads a copy of NAME.spef whose capacitance unit
# carries that corner's RC scale (extracted_cap_scale), so that the slow
# corner times maximum and the fast corner minimum capacitance, as
# sign-off does. The timer sees extracted wires only once they are read.
proc read_extracted {name {corners {slow fast}}} {
    global build_dir extracted_cap_scale
    foreach corner $corners {
        set scale [dict get $extracted_cap_scale $corner]
        set in  [open $build_dir/$name.spef]
        set out [open $build_dir/$name.$corner.spef w]
        set header 1
        set scaled 0
        while {[gets $in line] >= 0} {
            if {$header && [regexp {^\*C_UNIT 1 PF$} $line]} {
                set line "*C_UNIT $scale PF"
                set scaled 1
            } elseif {[string match {\*NAME_MAP*} $line]} {
                set header 0
            }
            puts $out $line
        }
        close $in
        close $out
        if {!$scaled} {
            fail "$name.spef has no capacitance unit of 1 PF to scale"
        }
        read_spef -corner $corner $build_dir/$name.$corner.spef
        file delete $build_dir/$name.$corner.spef
    }
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

# Setup at the slow corner, hold at the fast one and the design area
proc write_summary {path} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    set summary [open $path w]
    puts $summary [format "setup WNS slow  %8.3f ns" [expr {1e9 * [sta::worst_slack_scene $slow max]}]]
    puts $summary [format "setup TNS slow  %8.3f ns" [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
    puts $summary [format "hold WNS fast   %8.3f ns" [expr {1e9 * [sta::worst_slack_scene $fast min]}]]
    puts $summary [format "hold TNS fast   %8.3f ns" [expr {1e9 * [sta::total_negative_slack_scene_cmd $fast min]}]]
    with_output_to_variable area {
        report_design_area
    }
    puts $summary [string trim $area]
    close $summary
    puts [exec cat $path]
}
