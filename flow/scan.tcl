# ==========================================================================
# scan.tcl : scan flop replacement ahead of the power grid
# ==========================================================================

source flow/common.tcl

load_stage 2_1_floorplan.odb

# scan_replace stops on IHP once the power grid exists, so it runs here
set plain [llength [register_instances]]
scan_replace

# --------------------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------------------

set scan_enable [[[block] findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [register_instances] {
    if {![string match $scan_cells [[$inst getMaster] getName]]} {
        fail "[$inst getName] is [[$inst getMaster] getName], not $scan_cells"
    }
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
}
if {$scan_flops != $plain} {
    fail "$plain flops before scan replacement, $scan_flops after"
}

# Clock gates pass the clock while shifting, through SCE from scan_en
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$inst findITerm SCE] getNet] ne $scan_enable} {
        fail "clock gate [$inst getName] has SCE off scan_en"
    }
}

puts "FLOW SCAN $scan_flops flops on $scan_cells"
save_stage 2_2_scan
