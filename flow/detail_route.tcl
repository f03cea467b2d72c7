# ==========================================================================
# detail_route.tcl : detailed route and antenna repair
# ==========================================================================

source flow/common.tcl

load_stage 5_1_grt.odb
set_wire_models

set reports $build_dir/reports
file mkdir $reports

if {![grt::have_routes]} {
    fail "5_1_grt.odb holds no global route"
}

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

# Wires stay on the signal layers that set_wire_models gives the router
set route_args [list -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# Diodes move wires, so each round routes again
set rounds 0
while {[check_antennas] && $rounds < $antenna_rounds} {
    repair_antennas $antenna_cell
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $reports/5_2_route_antennas.txt

if {![design_is_routed]} {
    fail "nets are left unrouted"
}

save_stage 5_2_route
