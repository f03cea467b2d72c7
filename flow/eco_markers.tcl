# ==========================================================================
# eco_markers.tcl : hand new layout-check markers on to another round
# ==========================================================================

source flow/common.tcl

set eco_stage $::env(ECO_STAGE)
set reports   $build_dir/reports

# A marker that names a net routed by this stage is new, and its routed
# nets go to the next antenna round as marker nets. From the second pass
# its held nets go too, since the router does not see its spacing to a
# held wire.
set pass     $::env(ECO_MARKER_PASS)
set rerouted [split [string trim [exec cat $reports/${eco_stage}_routed_nets.txt]] "\n"]
set handed {}
set file [open $reports/${eco_stage}_layout_drc.rpt]
while {[gets $file line] >= 0} {
    if {![regexp {srcs: (.*)$} $line -> sources]} {
        continue
    }
    set names {}
    foreach source [split $sources " ,"] {
        if {[regexp {^net:(.+)$} $source -> name]} {
            lappend names $name
        }
    }
    set routed [lmap name $names {expr {$name in $rerouted ? $name : [continue]}}]
    if {![llength $routed]} {
        continue
    }
    foreach name [expr {$pass > 1 ? $names : $routed}] {
        if {$name ni $handed} {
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
