# ==========================================================================
# eco_revision.tcl : repair stage of an ECO revision
# ==========================================================================

# The repair stage of the base (eco.tcl), with two changes to setup repair.
# The global router is started around it, since without it repair_timing
# -setup stops with signal 11 in GlobalRouter::addDirtyNet at its first
# resize on a patched database. It also repairs to a margin of 0.1 ns with
# its last-gasp sizing, because sign-off read the first eco1 repair 34 ps
# worse than this stage (-0.039 against -0.005 ns). The base's own repair
# stage is left as it was signed off.
#
# A revision can set a wider margin and allow buffers (ECO_SETUP_MARGIN,
# ECO_SETUP_BUFFERS=1) where the reroute after sizing costs more than the
# margin. In run signoff-9 eco1's repair reached +0.073 ns on the patch
# stage's wires and the rerouted layout read -0.277 ns, on paths through
# the patch's host hold-off logic into u_request_fifo.rd_gray[1].
set eco_revision_setup_margin 0.1
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    set eco_revision_setup_margin $::env(ECO_SETUP_MARGIN)
}
set eco_revision_buffers [expr {[info exists ::env(ECO_SETUP_BUFFERS)] && $::env(ECO_SETUP_BUFFERS)}]

# Inside the incremental global route, repair_timing times every net that a
# move touches on its global route, which reads long detailed routes short:
# eco1's repair of run signoff-9 read +0.160 ns where the extracted layout
# read -0.306 ns, on a path whose drivers it never sized
# (u_offset_table.u_sram.rdata[45]_reg and _080191_, 0.94 ns each into
# 0.18 pF). Before it, on the extracted wires, each driver slower than
# eco_revision_slew whose pin has less slack than the margin takes the
# strongest cell of its kind up to a drive of 8.
set eco_revision_slew 0.5

proc eco_revision_slow_drivers {} {
    global eco_revision_setup_margin eco_revision_slew
    set upsized 0
    foreach pin [get_pins -hierarchical * -filter "direction == output"] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew < $eco_revision_slew} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack >= $eco_revision_setup_margin} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set stronger [stronger_master [$inst getMaster] 8]
        if {$stronger eq ""} {
            continue
        }
        puts [format "FLOW ECO slow driver %s %s to %s (%.3f ns, slack %.3f ns)" [$inst getName] \
            [[$inst getMaster] getName] [$stronger getName] $slew $slack]
        replace_cell [$pin instance] [lindex [get_lib_cells */[$stronger getName]] 0]
        incr upsized
    }
    return $upsized
}

rename repair_timing repair_timing_base
proc repair_timing {args} {
    global eco_revision_setup_margin eco_revision_buffers
    if {"-setup" ni $args} {
        return [repair_timing_base {*}$args]
    }
    puts "FLOW ECO [eco_revision_slow_drivers] slow drivers upsized on the extracted wires"
    set index [expr {[lsearch -exact $args -setup_margin] + 1}]
    set args [lreplace $args $index $index $eco_revision_setup_margin]
    set args [lsearch -all -inline -not -exact $args -skip_last_gasp]
    if {$eco_revision_buffers} {
        set args [lsearch -all -inline -not -exact $args -skip_buffering]
    }
    global_route -start_incremental
    repair_timing_base {*}$args
    global_route -end_incremental
}

source flow/eco.tcl
