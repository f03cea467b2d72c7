# ==========================================================================
# write_netlist.tcl : gate netlist of the final block for simulation
# ==========================================================================

source flow/common.tcl

read_db $build_dir/6_final.odb
write_verilog -remove_cells [get_lib_cells -quiet {sg13g2_fill_*}] $build_dir/6_final.v
