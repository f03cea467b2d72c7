# ==========================================================================
# check_utilization.tcl : cell and macro area over the core
# ==========================================================================

source flow/common.tcl

# Fill takes no part; taps do not exist on this kit
proc utilization {odb} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $odb
    set block [[$db getChip] getBlock]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match {sg13g2_fill_*} [$master getName]]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    odb::dbDatabase_destroy $db
    return [list $core_area $cell_area $macro_area $cells]
}

# An ECO revision starts from the base's floorplan
set failed 0
foreach {stage odb limit} [list 2_1_floorplan $::env(FLOORPLAN_DB) {} \
        $::env(CHECK_STAGE) $build_dir/$::env(CHECK_STAGE).odb $max_utilization] {
    if {![file exists $odb]} {
        fail "$odb is missing"
    }
    lassign [utilization $odb] core_area cell_area macro_area cells
    if {$core_area <= 0 || $cells == 0} {
        fail "$stage has no core or no cells"
    }
    set value [expr {($cell_area + $macro_area) / $core_area}]
    if {$limit eq ""} {
        puts [format "INFO %-14s utilization %5.1f%%: %d cells %.0f um2, macros %.0f um2, core %.0f um2" \
            $stage [expr {100 * $value}] $cells $cell_area $macro_area $core_area]
        continue
    }
    set ok [expr {$value <= $limit}]
    puts [format "%s %-14s utilization %5.1f%%: %d cells %.0f um2, macros %.0f um2, core %.0f um2, at most %.0f%%" \
        [expr {$ok ? "PASS" : "FAIL"}] $stage [expr {100 * $value}] $cells $cell_area $macro_area $core_area \
        [expr {100 * $limit}]]
    if {!$ok} {
        incr failed
    }
}
if {$failed} {
    exit 1
}
