# ==========================================================================
# pdn.tcl : power ring, straps and macro grids
# ==========================================================================

source flow/common.tcl

load_stage 2_2_scan.odb

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# The Metal5 straps start above the south band, where the clock trunk
# runs west on Metal5. Each strap is centred between two rails, because a
# strap over a rail of the other net blocks that rail's via stacks.
set core [[block] getCoreArea]
set core_ly [microns [$core yMin]]
set stack_ly [microns [$core yMax]]
foreach inst [macro_instances] {
    set stack_ly [expr {min($stack_ly, [microns [[$inst getBBox] yMin]])}]
}
set row_height [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]
set m5_offset [expr {(ceil(($stack_ly - $core_ly) / $row_height) + 0.5) * $row_height}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch \
    -offset $m5_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
    -offset $tm1_strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# --------------------------------------------------------------------------
# Macro grids
# --------------------------------------------------------------------------

# Metal5 straps cross the SRAMs' upright Metal4 supply pins. A 20 um pitch
# puts a VDD strap over the 38.8 um periphery band in either orientation.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "$net grid: $message"
    }
}

set open_pins 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "FLOW UNCONNECTED [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_pins
        }
    }
}
if {$open_pins} {
    fail "$open_pins supply pins are unconnected"
}

# Via stack pads on Metal5 stay, the trunk passes between them
set south_ly [$core yMin]
set south_uy [database_units $stack_ly]
foreach net {VDD VSS} {
    foreach wire [[[block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                fail "$net has a shape on TopMetal2"
            }
            if {$layer ne "NULL" && [$layer getName] eq "Metal5" && ![$box isVia] && [$box getDX] > [database_units 10.0] &&
                [$box yMax] > $south_ly && [$box yMin] < $south_uy &&
                [$box xMax] > [$core xMin] && [$box xMin] < [$core xMax]} {
                fail "$net has a Metal5 strap in the south band at [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
            }
        }
    }
}

save_stage 2_3_pdn
