# ==========================================================================
# route_settings.tcl : clock tree, routing and fill settings
# ==========================================================================

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# Trunk from the clock pin to the spine, routed on the two top signal
# layers at double width and spacing
set trunk_buffer         sg13g2_buf_16
set trunk_step           400.0
set trunk_layers         Metal4-Metal5

# Liberty limits every net to a fanout of 8, the clock tree included
set cts_buffers          {sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size     8
set cts_cluster_diameter 60.0
set cts_cluster_levels   2
set cts_buffer_distance  400.0
set clock_ndr_layers     {Metal2 Metal3 Metal4 Metal5}
set macro_clock_pin      A_CLK
set insertion_max        2.7
set skew_max             0.6

# Repair may use delay cells for hold and size scan flops, never clock
# gates, latches or flops without scan
set repair_dont_use {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_dfrbp_1
    sg13g2_dfrbp_2
    sg13g2_dfrbpq_1
    sg13g2_dfrbpq_2
    sg13g2_sdfbbp_1
    sg13g2_sdfrbpq_1
    sg13g2_sdfrbpq_2
    sg13g2_dlhq_1
    sg13g2_dlhr_1
    sg13g2_dlhrq_1
    sg13g2_dllr_1
    sg13g2_dllrq_1
}
# Margins cover the step from estimated to extracted wires, which in run
# route-2 cost up to 0.09 ns of hold and 14% of slew
set setup_margin 0.1
set hold_margin  0.1
set slew_margin  20
set cap_margin   20

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Capacity held back in global routing, most on the crowded lower layers
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.10}
set antenna_cell      sg13g2_antennanp
set antenna_rounds    5
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules         $platform_dir/rcx_patterns.rules

# Wire resistance (kohm/um) and capacitance (pF/um) for estimates from
# global routes. They are the platform's, but Metal5 extracts at 0.189 fF/um
# in run route-1 against its 0.086, and the nets that detour over the macro
# rows run on it.
set route_layer_rc {
    Metal2 2.53519e-3 1.69121e-4
    Metal3 1.54329e-3 1.82832e-4
    Metal4 6.31424e-4 1.66454e-4
    Metal5 6.84051e-4 1.89e-4
}

# Capacitance of extracted wires at each corner against nominal: sign-off
# times maximum RC at the slow corner and minimum at the fast one, and its
# parasitics state these units
set extracted_cap_scale {slow 1.12 fast 0.88}
