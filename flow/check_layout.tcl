# ==========================================================================
# check_layout.tcl : router design rule check of a saved database
# ==========================================================================

source flow/common.tcl

# The router reads a block once in a session and keeps its own view of it,
# so a stage that has routed checks its saved database in a new session
read_db $build_dir/$::env(CHECK_STAGE).odb

set die [[block] getDieArea]
drt::check_drc_cmd $::env(CHECK_REPORT) [$die xMin] [$die yMin] [$die xMax] [$die yMax] layout
if {![file exists $::env(CHECK_REPORT)]} {
    fail "the router check wrote no $::env(CHECK_REPORT)"
}
