# ==========================================================================
# place.tcl : scan stitching, repair and detailed placement
# ==========================================================================

source flow/common.tcl
source flow/scan_chains.tcl
source flow/export_shapes.tcl

load_stage 3_1_global.odb
read_constraints $::env(FLOW_SDC)
set_wire_models

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

stitch_scan_chains

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -skip_last_gasp

# --------------------------------------------------------------------------
# Legal placement
# --------------------------------------------------------------------------

# The density caps steer global placement only: the legalizer takes a
# partial blockage as a full one
foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

detailed_placement
optimize_mirroring
check_placement -verbose

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "$net grid after placement: $message"
    }
}

save_stage 3_place

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports

report_checks -path_delay max -group_path_count 20 -format end -corner slow > $reports/3_place_setup_end.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 \
    -corner slow > $reports/3_place_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format end -corner fast > $reports/3_place_hold_end.txt
report_design_area > $reports/3_place_area.txt
export_shapes $reports/3_place_shapes.txt

set summary [open $reports/3_place_summary.txt w]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts $summary [format "setup WNS slow  %8.3f ns" [expr {1e9 * [sta::worst_slack_scene $slow max]}]]
puts $summary [format "setup TNS slow  %8.3f ns" [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts $summary [format "hold WNS fast   %8.3f ns" [expr {1e9 * [sta::worst_slack_scene $fast min]}]]
puts $summary [format "hold TNS fast   %8.3f ns" [expr {1e9 * [sta::total_negative_slack_scene_cmd $fast min]}]]
with_output_to_variable area {
    report_design_area
}
puts $summary [string trim $area]
close $summary
puts [exec cat $reports/3_place_summary.txt]
