# ==========================================================================
# final.tcl : fill, supplies, final database and reports
# ==========================================================================

source flow/common.tcl

load_stage 5_2_route.odb

set reports $build_dir/reports
file mkdir $reports

# --------------------------------------------------------------------------
# Fill and supplies
# --------------------------------------------------------------------------

# Plain fill only, since decap cells next to routed Metal1 break M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "$net grid after fill: $message"
    }
}

# Extraction drops the router's patches, so both views are written first
save_stage 6_final
write_def $build_dir/6_final.def

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_models

write_extracted 6_final
read_extracted 6_final

report_checks -path_delay max -group_path_count 20 -format end -corner slow > $reports/6_final_setup_end.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 \
    -corner slow > $reports/6_final_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format end -corner fast > $reports/6_final_hold_end.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
write_summary $reports/6_final_summary.txt

# Router markers left at the end of detailed routing
set markers 0
set drc [open $reports/5_2_route_drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match {violation type:*} [string trim $line]]} {
        incr markers
    }
}
close $drc
puts "FLOW ROUTE $markers router markers"
