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

# The functional constraints hold scan_en and test_mode constant, which
# keeps them from buffer_ports and repair_design. They are freed for both,
# so that scan_en, with a load at every flop, gets a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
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

write_summary $reports/3_place_summary.txt
