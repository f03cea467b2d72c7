# ==========================================================================
# eco_revision.tcl : repair stage of an ECO revision
# ==========================================================================

# The repair stage of the base (eco.tcl), with the global router started
# around setup repair. Without it, repair_timing -setup stops with signal 11
# in GlobalRouter::addDirtyNet at its first resize on a patched database.
# The base's own repair stage is left as it was signed off.
rename repair_timing repair_timing_base
proc repair_timing {args} {
    if {"-setup" ni $args} {
        return [repair_timing_base {*}$args]
    }
    global_route -start_incremental
    repair_timing_base {*}$args
    global_route -end_incremental
}

source flow/eco.tcl
