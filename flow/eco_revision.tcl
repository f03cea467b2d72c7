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

rename repair_timing repair_timing_base
proc repair_timing {args} {
    global eco_revision_setup_margin eco_revision_buffers
    if {"-setup" ni $args} {
        return [repair_timing_base {*}$args]
    }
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
