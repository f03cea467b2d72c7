# ==========================================================================
# eco.tcl : timing and electrical repair on the routed database
# ==========================================================================
#
# The last slew, capacitance, setup and hold misses show only once the
# routed wires are extracted. This stage reads the final database, times
# it with the extracted wires, repairs in place, and routes again only the
# nets whose pins changed, with every other wire held as routed. Cells that
# the repair does not touch stay where they are, and new and resized cells
# are legalized into the gaps that the removed fill leaves.

source flow/common.tcl
source flow/repair.tcl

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
# of their kind
upsize_over_limit_drivers $eco_max_drive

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

# --------------------------------------------------------------------------
# Routing of the changed nets
# --------------------------------------------------------------------------

# The router lays again any routed wire near one of its markers, and a net
# that it lays again without a guide can stay open (run route-4, trials 2
# to 5). While it runs, every other routed net is therefore made special,
# with its shapes copied as special wires, which the router keeps as they
# are. Its own wire is detached meanwhile and attached again afterwards,
# so it comes back unchanged.

# Widths of the non-default rule by layer rule
set rule_widths [dict create]
foreach rule [[block] getNonDefaultRules] {
    foreach layer [[[ord::get_db] getTech] getLayers] {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            dict set rule_widths [$layer_rule getId] [$layer_rule getWidth]
        }
    }
}

# Rectangles and vias of a routed wire, read from its encoding because the
# wire decoder gives Tcl no patch offsets. The router writes paths, points,
# extensions, non-default widths, technology vias and patches only, and any
# other opcode stops the stage.
proc wire_shapes {wire} {
    global rule_widths
    set tech [[ord::get_db] getTech]
    set shapes {}
    set length [$wire length]
    set index 0
    while {$index < $length} {
        set opcode [$wire getOpcode $index]
        set operand [$wire getData $index]
        set kind [expr {$opcode & 0x1f}]
        set flagged [expr {($opcode & 0x80) != 0}]
        incr index
        switch $kind {
            0 {
                # path
                set layer [odb::dbTechLayer_getTechLayer $tech $operand]
                set half [expr {[$layer getWidth] / 2}]
                set previous {}
                set first 1
            }
            3 {
                # block rule
                if {!$flagged || ![dict exists $rule_widths $operand]} {
                    fail "unknown wire rule in [[$wire getNet] getName]"
                }
                set half [expr {[dict get $rule_widths $operand] / 2}]
            }
            4 - 5 {
                # point, whose first one in a path is an x and a y
                if {$kind == 4} {
                    set x $operand
                } else {
                    set y $operand
                }
                set extension $half
                if {$flagged} {
                    set extension [$wire getData $index]
                    incr index
                }
                if {$first && $kind == 4} {
                    if {$flagged} {
                        fail "extension on a first x in [[$wire getNet] getName]"
                    }
                    set first 0
                    continue
                }
                set first 0
                if {[llength $previous]} {
                    lassign $previous x0 y0 extension0
                    if {$y0 == $y} {
                        if {$x0 <= $x} {
                            set box [list [expr {$x0 - $extension0}] [expr {$y - $half}] \
                                [expr {$x + $extension}] [expr {$y + $half}]]
                        } else {
                            set box [list [expr {$x - $extension}] [expr {$y - $half}] \
                                [expr {$x0 + $extension0}] [expr {$y + $half}]]
                        }
                    } elseif {$y0 <= $y} {
                        set box [list [expr {$x - $half}] [expr {$y0 - $extension0}] \
                            [expr {$x + $half}] [expr {$y + $extension}]]
                    } else {
                        set box [list [expr {$x - $half}] [expr {$y - $extension}] \
                            [expr {$x + $half}] [expr {$y0 + $extension0}]]
                    }
                    lappend shapes [list $layer {*}$box]
                }
                set previous [list $x $y $extension]
            }
            8 {
                # technology via, leaving by its top layer when flagged
                set via [odb::dbTechVia_getTechVia $tech $operand]
                lappend shapes [list $via $x $y]
                if {$flagged} {
                    set layer [$via getTopLayer]
                } else {
                    set layer [$via getBottomLayer]
                }
                set half [expr {[$layer getWidth] / 2}]
                set previous [list $x $y $half]
            }
            14 {
                # patch, as offsets from the last point
                set offsets [list $operand]
                foreach step {0 1 2} {
                    lappend offsets [$wire getData $index]
                    incr index
                }
                lassign $offsets left bottom right top
                lappend shapes [list $layer [expr {$x + $left}] [expr {$y + $bottom}] \
                    [expr {$x + $right}] [expr {$y + $top}]]
            }
            9 - 10 - 12 - 16 - 17 {
                # pin, property and mask colour
            }
            default {
                fail "wire opcode $kind in [[$wire getNet] getName]"
            }
        }
    }
    return $shapes
}

# Every routed net outside ROUTED becomes special with its shapes as
# special wires, and its wire is detached. Returns the nets and wires.
#
# The router reads a special rectangle as a path along its centre line and
# extends both ends by half its width, which on the route-4 database put
# three markers against wire ends that were really 0.28 um away. Each
# rectangle is therefore given shortened by half its width at both ends,
# with its direction and width. A square is left whole, so the router sees
# it a little longer and only keeps new wires further off.
proc hold_wires {routed} {
    set kept {}
    foreach net [[block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || [dict exists $routed [$net getName]]} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes $wire] {
            if {[llength $shape] == 3} {
                odb::dbSBox_create $swire {*}$shape NONE
                continue
            }
            lassign $shape layer x1 y1 x2 y2
            set width_x [expr {$x2 - $x1}]
            set width_y [expr {$y2 - $y1}]
            if {$width_x > $width_y} {
                set half [expr {$width_y / 2}]
                odb::dbSBox_create $swire $layer [expr {$x1 + $half}] $y1 [expr {$x2 - $half}] $y2 \
                    NONE $::odb::dbSBox_HORIZONTAL $width_y
            } elseif {$width_y > $width_x} {
                set half [expr {$width_x / 2}]
                odb::dbSBox_create $swire $layer $x1 [expr {$y1 + $half}] $x2 [expr {$y2 - $half}] \
                    NONE $::odb::dbSBox_VERTICAL $width_x
            } else {
                odb::dbSBox_create $swire {*}$shape NONE
            }
        }
        $wire detach
        $net setSpecial
        lappend kept $net $wire
    }
    return $kept
}

proc release_wires {kept} {
    foreach {net wire} $kept {
        $net destroySWires
        $net clearSpecial
        $wire attach $net
    }
}

# Wires of the nets whose pins differ from BEFORE go, and the router lays
# them with every other wire held. Returns the names of the nets routed.
proc route_changed_nets {before} {
    global reports route_args
    set after [net_pins]
    set routed [dict create]
    foreach net [[block] getNets] {
        set name [$net getName]
        if {![dict exists $after $name]} {
            continue
        }
        if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set routed $name 1
        }
    }
    puts "FLOW ECO [dict size $routed] nets to route: [join [dict keys $routed]]"

    set kept [hold_wires $routed]
    puts "FLOW ECO [expr {[llength $kept] / 2}] routed nets held"
    global_route -congestion_iterations 50 -congestion_report_file $reports/6_1_eco_congestion.rpt

    # The router reads the guides of special nets too and stops on them
    # (DRT-0218), so the held nets lose theirs. It also crashed writing
    # pin access points back over those read from the database, and
    # computes them afresh once they are gone.
    foreach {net wire} $kept {
        $net clearGuides
    }
    foreach point [[block] getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }
    detailed_route {*}$route_args
    release_wires $kept
    return [dict keys $routed]
}

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set route_args [list -output_drc $reports/6_1_eco_drc.rpt -drc_report_iter_step 10 -verbose 1]
set rerouted [route_changed_nets $before]

# Diodes change the pins of their nets, so each round routes those nets.
# The router keeps the view of the block that it read in the first round,
# so a later round has not been proven. The route-4 database needed none,
# and the open-net check below catches a diode that is left unconnected.
set rounds 0
while {[check_antennas] && $rounds < $antenna_rounds} {
    set round_pins [net_pins]
    repair_antennas $antenna_cell
    lappend rerouted {*}[route_changed_nets $round_pins]
    incr rounds
}
if {[check_antennas -report_file $reports/6_1_eco_antennas.txt]} {
    fail "antenna violations are left after $rounds rounds of repair"
}
if {![design_is_routed]} {
    fail "nets are left unrouted after the ECO"
}

set routed_list [open $reports/6_1_eco_routed_nets.txt w]
puts $routed_list [join [lsort -unique $rerouted] "\n"]
close $routed_list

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

# The router's own check over the whole saved block, in a session of its
# own. It finds nine same-net spacing markers on four double-width clock
# nets of the route-4 final database, which passed DRC in run signoff-2.
# A marker whose sources are all held nets therefore predates the ECO, and
# one that names a routed or new net, a cell or a supply is new.
set layout_report $reports/6_1_eco_layout_drc.rpt
file delete $layout_report
set ::env(CHECK_STAGE) 6_1_eco
set ::env(CHECK_REPORT) $layout_report
if {[catch {exec openroad -no_init -no_splash -exit -threads [ord::thread_count] \
        -log $build_dir/6_1_eco_check.log flow/check_layout.tcl > /dev/null 2>@1} message]} {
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
            if {![regexp {^net:(.+)$} $source -> name] || ![dict exists $before $name] || $name in $rerouted} {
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

write_extracted 6_1_eco
read_extracted 6_1_eco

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
puts "FLOW ECO layout check: $layout_markers markers, [llength $new_markers] of them new"
foreach marker $new_markers {
    puts "FLOW ECO new marker: $marker"
}
if {$markers || [llength $new_markers]} {
    fail "the ECO leaves router markers"
}
