# ==========================================================================
# write_netlist.tcl : gate netlist of a routed stage for simulation
# ==========================================================================

source flow/common.tcl

set stage $::env(NETLIST_STAGE)
read_db $build_dir/$stage.odb
write_verilog -remove_cells [get_lib_cells -quiet {sg13g2_fill_*}] $build_dir/$stage.v
