# ==========================================================================
# eco_antenna.tcl : one antenna round after routing on a routed database
# ==========================================================================

source flow/common.tcl
source flow/eco_route.tcl

set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "6_1_eco"}]
set round $::env(ECO_ROUND)

load_stage ${eco_stage}_route.odb
set reports $build_dir/reports
set done_file $build_dir/${eco_stage}_antennas.done
file delete $done_file

# Diodes change the pins of their nets, so a round routes those nets and
# the Metal1 wires over the new diodes. Releasing Metal2 as well rerouted
# 25 long nets round eight diodes in a trial of run route-5, and two of
# them then broke the antenna rule. The router keeps its first view of the
# block (DRT-0218 on a second detailed_route), so each round is a session,
# and the make rule runs rounds until one finds no violation and no net
# left with a router marker by the routing before it.
set violations [check_antennas -report_file $reports/${eco_stage}_antennas_$round.txt]
set marker_list $reports/${eco_stage}_marker_nets.txt
set marked {}
if {[file exists $marker_list]} {
    set marked [split [string trim [exec cat $marker_list]] "\n"]
}
puts "FLOW ECO antenna round $round: $violations violations, [llength $marked] nets with router markers"
if {!$violations && ![llength $marked]} {
    set file [open $done_file w]
    puts $file "round $round"
    close $file
    exit 0
}

set routed_list $reports/${eco_stage}_routed_nets.txt
set rerouted [split [string trim [exec cat $routed_list]] "\n"]
set round_pins [net_pins]
set round_places [cell_places]
if {$violations} {
    repair_antennas $antenna_cell
}
set release_boxes [changed_cell_boxes $round_places]

# Every net of a marker from the round before is routed again, held ones too
foreach name $marked {
    if {[[block] findNet $name] eq "NULL"} {
        fail "marker net $name is missing"
    }
}
set release_top_level 1
puts "FLOW ECO antenna round $round: [llength $release_boxes] cells new or moved"
set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
read_rule_widths
set drc_report $reports/${eco_stage}_antenna_${round}_drc.rpt
lappend rerouted {*}[route_changed_nets $round_pins $drc_report $marked]
set markers [router_markers $drc_report]
puts "FLOW ECO $markers router markers after antenna round $round"
hand_on_markers [marker_nets $drc_report]
set file [open $routed_list w]
puts $file [join [lsort -unique $rerouted] "\n"]
close $file
save_stage ${eco_stage}_route
