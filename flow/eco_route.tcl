# ==========================================================================
# eco_route.tcl : routing of changed nets with other wires held
# ==========================================================================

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

# Master, location and orientation of every placed cell, the registers
# fixed at macro pins included
proc cell_places {} {
    set places [dict create]
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] in {PLACED FIRM}} {
            dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
    }
    return $places
}

# Boxes of the cells that are new or differ from PLACES, 1 um wider all
# round. A held wire over a new pin position cannot be moved by the
# router, which left a Metal2 short at the resized place18788 in a trial
# of run route-5, so the wires of other nets in a box up to the routing
# level release_top_level, or with a via from one of them, are laid again
# too.
set release_top_level    2
set antenna_ratio_margin 30

proc changed_cell_boxes {places} {
    set margin [database_units 1.0]
    set boxes {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {PLACED FIRM} || ([dict exists $places $name] &&
                [dict get $places $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]])} {
            continue
        }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    return $boxes
}

# Drivers of nets at RATIO of their slew or capacitance limit at the slow
# corner or above, read at five decimal places
proc near_limit_drivers {ratio} {
    set_cmd_units -digits 5
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_count 1000 -corner slow
    }
    set_cmd_units -digits 2
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> name limit value]} {
            continue
        }
        if {$value < $ratio * $limit} {
            continue
        }
        set net [get_nets -of_objects [get_pins $name]]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [[sta::sta_to_db_inst [$driver instance]] getName]
            if {$inst ni $drivers} {
                lappend drivers $inst
            }
        }
    }
    return $drivers
}

# The router lays again any routed wire near one of its markers, and a net
# that it lays again without a guide can stay open (run route-4, trials 2
# to 5). While it runs, every other routed net is therefore made special,
# with its shapes copied as special wires, which the router keeps as they
# are. Its own wire is detached meanwhile and attached again afterwards,
# so it comes back unchanged.

# Widths of the non-default rule by layer rule
proc read_rule_widths {} {
    global rule_widths
    set rule_widths [dict create]
    foreach rule [[block] getNonDefaultRules] {
        foreach layer [[[ord::get_db] getTech] getLayers] {
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule ne "NULL"} {
                dict set rule_widths [$layer_rule getId] [$layer_rule getWidth]
            }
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
proc crosses_release_box {shapes} {
    global release_boxes release_top_level
    foreach shape $shapes {
        if {[llength $shape] == 3} {
            lassign $shape via x1 y1
            set x2 $x1
            set y2 $y1
            set layer [$via getBottomLayer]
        } else {
            lassign $shape layer x1 y1 x2 y2
        }
        if {[$layer getRoutingLevel] > $release_top_level} {
            continue
        }
        foreach box $release_boxes {
            lassign $box left bottom right top
            if {$x1 <= $right && $x2 >= $left && $y1 <= $top && $y2 >= $bottom} {
                return 1
            }
        }
    }
    return 0
}

proc hold_wires {routed_name} {
    upvar $routed_name routed
    set kept {}
    set released 0
    foreach net [[block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || [dict exists $routed [$net getName]]} {
            continue
        }
        set shapes [wire_shapes $wire]
        if {[crosses_release_box $shapes]} {
            odb::dbWire_destroy $wire
            dict set routed [$net getName] 1
            incr released
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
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
    puts "FLOW ECO $released nets over changed cells to route again"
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
proc route_changed_nets {before drc_report {extra {}}} {
    global reports antenna_cell antenna_ratio_margin
    set after [net_pins]
    set routed [dict create]
    foreach net [[block] getNets] {
        set name [$net getName]
        if {![dict exists $after $name]} {
            continue
        }
        if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name] || $name in $extra} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set routed $name 1
        }
    }
    puts "FLOW ECO [dict size $routed] nets to route: [join [dict keys $routed]]"
    if {![dict size $routed]} {
        set report [open $drc_report w]
        puts $report "# no net changed, so the router did not run"
        close $report
        return {}
    }

    set kept [hold_wires routed]
    puts "FLOW ECO [expr {[llength $kept] / 2}] routed nets held"

    # A net routed in an earlier round keeps that round's guides, which the
    # router then finds unconnected to the new ones (DRT-0218)
    foreach name [dict keys $routed] {
        [[block] findNet $name] clearGuides
    }
    global_route -congestion_iterations 50 -congestion_report_file $reports/${::eco_stage}_congestion.rpt

    # Rerouted long nets can break the antenna rule again, and a diode then
    # costs another routing round that reroutes the nets round it. Jumpers
    # on the global routes come first, with a margin, because the global
    # route's estimate read net18788 under the limit where its detailed
    # route broke it in a trial of run route-5.
    repair_antennas $antenna_cell -jumper_only -ratio_margin $antenna_ratio_margin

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
    detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
    release_wires $kept
    return [dict keys $routed]
}

# Nets named by the markers of a router report
proc marker_nets {path} {
    set nets {}
    set report [open $path]
    while {[gets $report line] >= 0} {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [split [string trim $sources]] {
                if {[regexp {^net:(.+)$} $source -> name] && $name ni $nets} {
                    lappend nets $name
                }
            }
        }
    }
    close $report
    return $nets
}

# Nets left with router markers hand on to the next antenna round, which
# routes them again with their neighbours' wires released; an empty list
# clears the hand-over
proc hand_on_markers {nets} {
    global reports eco_stage
    set path $reports/${eco_stage}_marker_nets.txt
    file delete $path
    if {[llength $nets]} {
        set file [open $path w]
        puts $file [join $nets "\n"]
        close $file
    }
}

# Router markers in a report of the detailed router
proc router_markers {path} {
    set markers 0
    set report [open $path]
    while {[gets $report line] >= 0} {
        if {[string match {violation type:*} [string trim $line]]} {
            incr markers
        }
    }
    close $report
    return $markers
}
