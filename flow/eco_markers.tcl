# ==========================================================================
# eco_markers.tcl : hand new layout-check markers on to another round
# ==========================================================================

source flow/common.tcl

set eco_stage $::env(ECO_STAGE)
set reports   $build_dir/reports

# A marker that names a net routed by this stage is new; its nets go to the
# next antenna round as marker nets, which routes them again
set rerouted [split [string trim [exec cat $reports/${eco_stage}_routed_nets.txt]] "\n"]
set handed {}
set file [open $reports/${eco_stage}_layout_drc.rpt]
while {[gets $file line] >= 0} {
    if {![regexp {srcs: (.*)$} $line -> sources]} {
        continue
    }
    foreach source [split $sources " ,"] {
        if {[regexp {^net:(.+)$} $source -> name] && $name in $rerouted && $name ni $handed} {
            lappend handed $name
        }
    }
}
close $file
if {![llength $handed]} {
    fail "the new layout markers name no net that this stage routed"
}
set file [open $reports/${eco_stage}_marker_nets.txt w]
puts $file [join $handed "\n"]
close $file
puts "FLOW ECO [llength $handed] nets with new layout markers handed on: $handed"
