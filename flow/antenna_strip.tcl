# ==========================================================================
# antenna_strip.tcl : remove diodes from long nets, to test antenna rounds
# ==========================================================================

# Takes the diodes off the COUNT longest routed nets that still carry one
# and whose names are not in the skip list, so that the next antenna round
# must repair them again. The database must then show violations.
source flow/common.tcl

set eco_stage $::env(ECO_STAGE)
set count     $::env(STRIP_COUNT)
set skip_file $build_dir/stripped_nets.txt
set skipped {}
if {[file exists $skip_file]} {
    set skipped [split [string trim [exec cat $skip_file]] "\n"]
}

load_stage ${eco_stage}_route.odb
remove_fillers

set candidates {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $antenna_cell} {
        continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "A"} {
            set net [$iterm getNet]
            set pin($inst) $iterm
        }
    }
    if {$net eq "NULL" || [$net getName] in $skipped || [$net getWire] eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lappend candidates [list $span [$net getName] $inst]
}
set stripped {}
foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
    lassign $candidate length name inst
    if {$name ni $stripped} {
        if {[llength $stripped] >= $count} {
            continue
        }
        lappend stripped $name
        puts "FLOW TEST diode taken off $name, [microns $length] um between its pins"
    }
    # The diode stays in place, unconnected: destroying it leaves the
    # routed wire pointing at a pin that no longer exists
    $pin($inst) disconnect
}

set violations [check_antennas]
puts "FLOW TEST $violations antenna violations after stripping [llength $stripped] nets"
if {!$violations} {
    fail "stripping diodes left no antenna violation to repair"
}
set file [open $skip_file a]
puts $file [join $stripped "\n"]
close $file

# The stripped nets go to the next round as marker nets, so that their
# wires to the unconnected diodes are routed again
set file [open $build_dir/reports/${eco_stage}_marker_nets.txt a]
puts $file [join $stripped "\n"]
close $file
save_stage ${eco_stage}_route
