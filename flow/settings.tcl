# ==========================================================================
# settings.tcl : flow settings by stage
# ==========================================================================

set design_top   ctc
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_dir    $::env(FLOW_BUILD)
set async_inputs {rst_core_n rst_host_n}

# --------------------------------------------------------------------------
# Kit views
# --------------------------------------------------------------------------

set macro_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}

set tech_lef  $platform_dir/lef/sg13g2_tech.lef
set cell_lef  $platform_dir/lef/sg13g2_stdcell.lef
set macro_lef {}
foreach master $macro_masters {
    lappend macro_lef $platform_dir/lef/$master.lef
}

# Macros have a fast view at -55 C only, beside the cells' -40 C. Their
# views are the run-time copies that flow.mk writes.
set corner_libs [dict create]
dict set corner_libs slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
dict set corner_libs fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
    dict lappend corner_libs slow $build_dir/lib/${master}_slow_1p08V_125C.lib
    dict lappend corner_libs fast $build_dir/lib/${master}_fast_1p32V_m55C.lib
}

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# Mapped by hand or not at all: clock gates come from the RTL, scan flops
# from the scan stage, and only sg13g2_dfrbp_1 has the scan twin used there.
set dont_use_cells {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_dfrbpq_1
    sg13g2_dfrbpq_2
    sg13g2_sdfbbp_1
    sg13g2_sdfrbp_1
    sg13g2_sdfrbp_2
    sg13g2_sdfrbpq_1
    sg13g2_sdfrbpq_2
    sg13g2_dlhq_1
    sg13g2_dlhr_1
    sg13g2_dlhrq_1
    sg13g2_dllr_1
    sg13g2_dllrq_1
    sg13g2_antennanp
    sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd2_1
    sg13g2_dlygate4sd3_1
}

# Delay mapping with buffering and sizing, which gives faster logic on
# this kit than ABC's default script
set abc_script    "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
set abc_period_ps 8695
set abc_driver    sg13g2_buf_4
set abc_load_pf   0.006
set tie_high      {sg13g2_tiehi L_HI}
set tie_low       {sg13g2_tielo L_LO}
set pass_buffer   {sg13g2_buf_1 A X}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# The slot walk's entry registers raised the cell area by a third, so the
# core is sized at 54.5% to keep the die within its area goal
set start_utilization 0.537
set die_aspect        1.5
set core_margin       17.5
set site_name         CoreSite

# Bands between the macro rows as planned for a core of 1,483 um, scaled
# by the flow to the real core height
set band_plan      [dict create south 80.0 merge 120.0 engine 220.0 north 300.0]
set south_band_min 80.0
set spine_width    80.0
set macro_halo     5.0
set west_strip_min 400.0

# Macro slots: row, column, orientation, master, instance pattern
set macro_plan {
    receive_b_even  receive_b  west  MX  RM_IHPSG13_1P_512x64_c2_bm_bist  u_link_memory.u_b_even.*
    receive_b_odd   receive_b  east  MX  RM_IHPSG13_1P_512x64_c2_bm_bist  u_link_memory.u_b_odd.*
    receive_a_even  receive_a  west  R0  RM_IHPSG13_1P_512x64_c2_bm_bist  u_link_memory.u_a_even.*
    receive_a_odd   receive_a  east  R0  RM_IHPSG13_1P_512x64_c2_bm_bist  u_link_memory.u_a_odd.*
    offset_table    tables     west  R0  RM_IHPSG13_1P_64x64_c2_bm_bist   u_offset_table.*
    slot_table      slots      west  MX  RM_IHPSG13_1P_64x64_c2_bm_bist   u_slot_table.*
    transmit_0      transmit   west  R0  RM_IHPSG13_1P_256x64_c2_bm_bist  u_tx_memory.u_copy0.*
    transmit_1      transmit   east  R0  RM_IHPSG13_1P_256x64_c2_bm_bist  u_tx_memory.u_copy1.*
}

# Pin edges, in the order of the interface document
set west_pins {
    rx0_tdata rx0_tuser rx0_tlast rx0_tvalid rx0_tready
    rx1_tdata rx1_tuser rx1_tlast rx1_tvalid rx1_tready
    ptp_sync_valid ptp_offset_ns ptp_offset_sec ptp_delay_ns
    ptp_time_ns ptp_time_sec
    tx_tdata tx_tlast tx_tvalid tx_tready
}
set north_pins {
    s_axi_awid s_axi_awaddr s_axi_awlen s_axi_awsize s_axi_awburst s_axi_awvalid s_axi_awready
    s_axi_wdata s_axi_wstrb s_axi_wlast s_axi_wvalid s_axi_wready
    s_axi_bid s_axi_bresp s_axi_bvalid s_axi_bready
    s_axi_arid s_axi_araddr s_axi_arlen s_axi_arsize s_axi_arburst s_axi_arvalid s_axi_arready
    s_axi_rid s_axi_rdata s_axi_rresp s_axi_rlast s_axi_rvalid s_axi_rready
    clk_host rst_host_n cycle_start
}
set south_pins {
    rst_core_n test_mode scan_en scan_in scan_out
}
set corner_pin clk_core

# Routing tracks on the cells' grid
set track_pitch_x        0.48
set track_pitch_y        0.42
set pin_layer_vertical   Metal2
set pin_layer_horizontal Metal3
set clock_pin_inset      20.0

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

# Metal5 pitch of 16 rows, so every strap sits between two rails
set rail_width        0.44
set ring_width        5.0
set ring_spacing      2.0
set ring_offset       4.5
set m5_strap_width    2.2
set m5_strap_pitch    60.48
set tm1_strap_width   2.2
set tm1_strap_pitch   75.6
set tm1_strap_offset  13.6
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

set scan_chains      16
set scan_host_chains {14 15}
set scan_cells       sg13g2_sdfrbp_*
set sync_first_stage *.meta_reg
set scan_band        200.0

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# At 60% the engine band overflowed and the walk's logic spread over the
# merge channel, so that its nets crossed the receive rows
set place_density   0.68
set eco_density_pct 60
set max_utilization 0.70
set spine_max_fill  0.10
set signal_layers   Metal2-Metal5
set clock_layers    Metal2-Metal5

# --------------------------------------------------------------------------
# Clock tree to GDS
# --------------------------------------------------------------------------

# In a file of their own, so that changing them leaves the stages up to
# placement as built
source flow/route_settings.tcl

# --------------------------------------------------------------------------
# Overrides
# --------------------------------------------------------------------------

# Trial runs and check demonstrations pass name=value pairs in FLOW_SET
if {[info exists ::env(FLOW_SET)]} {
    foreach pair $::env(FLOW_SET) {
        if {![regexp {^([a-z_0-9]+)=(.*)$} $pair -> name value] || ![info exists $name]} {
            puts "FLOW ERROR: FLOW_SET item $pair names no setting"
            exit 1
        }
        set $name $value
    }
}
