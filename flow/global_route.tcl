# ==========================================================================
# global_route.tcl : macro pin diodes, global route and antennas
# ==========================================================================

source flow/common.tcl
source flow/repair.tcl

load_stage 4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_models
set_route_layer_rc
set_dont_use $repair_dont_use

set reports $build_dir/reports
file mkdir $reports

# --------------------------------------------------------------------------
# Macro pin diodes
# --------------------------------------------------------------------------

# The SRAM abstracts carry no antenna areas, so check_antennas cannot see a
# net that crosses a macro edge. A diode goes beside every macro input and
# beside every gate that a macro output drives.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach macro [macro_instances] {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set guarded {}
        if {[$iterm isInputSignal]} {
            lappend guarded [$iterm getBBox]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend guarded [[$load getInst] getBBox]
                }
            }
        }
        foreach box $guarded {
            set diode [odb::dbInst_create [block] $diode_master "macro_diode_$diodes"]
            $diode setLocation [$box xMin] [$box yMin]
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr diodes
        }
    }
}
puts "FLOW DIODES $diodes at macro pins"

global_connect
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# The trunk and the inner tree nets keep to the top two signal layers,
# the leaves reach their pins on any
set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

# --------------------------------------------------------------------------
# Repair on routed wires
# --------------------------------------------------------------------------

# Nets that detour around the macros are far longer than placement
# estimated, so slew and timing are repaired again on the global routes,
# and each round of new cells is legalized and routed incrementally
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

repair_antennas $antenna_cell -iterations $antenna_rounds
check_placement -verbose

# --------------------------------------------------------------------------
# Closing rounds on the final global routes
# --------------------------------------------------------------------------

# The incremental reroute after hold repair, and the antenna jumpers and
# diodes, move wires after repair has run. In run route-4 a host read net
# detoured to 0.40 pF behind an sg13g2_buf_1 that way: setup went from
# +0.063 ns after repair to -1.203 ns at the end of this stage, and the
# same three drivers failed slew and capacitance in sign-off. Each round
# times the routes as they now stand, resizes for setup without new
# buffers, repairs hold, upsizes the drivers still over a limit, then
# legalizes, reroutes the changed nets and repairs antennas again. The
# upsizing comes last because repair_timing refuses to run on global-route
# parasitics once a cell has been replaced outside it (EST-0104).
set closing_rounds    3
set closing_max_drive 8
for {set round 1} {1} {incr round} {
    estimate_parasitics -global_routing
    set drivers [llength [over_limit_drivers]]
    set wns [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
    set whs [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
    puts [format "FLOW CLOSING round %d: setup WNS %.3f ns, hold WNS %.3f ns, %d drivers over a limit" \
        $round $wns $whs $drivers]
    if {($drivers == 0 && $wns >= 0 && $whs >= 0) || $round > $closing_rounds} {
        break
    }
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffering -skip_gate_cloning
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    repair_timing -hold -hold_margin $hold_margin
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    upsize_over_limit_drivers $closing_max_drive
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    repair_antennas $antenna_cell -iterations $antenna_rounds
    check_placement -verbose
}
check_antennas -report_file $reports/5_1_grt_antennas.txt

save_stage 5_1_grt

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format end -corner slow > $reports/5_1_grt_setup_end.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 \
    -corner slow > $reports/5_1_grt_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format end -corner fast > $reports/5_1_grt_hold_end.txt
write_summary $reports/5_1_grt_summary.txt
