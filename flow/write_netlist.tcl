# ==========================================================================
# write_netlist.tcl : gate netlist of a routed stage for simulation
# ==========================================================================

source flow/common.tcl

set stage $::env(NETLIST_STAGE)
read_db $build_dir/$stage.odb
# No Liberty is read here, so the fill cells are named, not queried
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/$stage.v
