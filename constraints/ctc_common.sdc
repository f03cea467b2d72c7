# ==========================================================================
# ctc_common.sdc : margins, ports and crossings of both modes
# ==========================================================================

set crossing_bound 8.695

# --------------------------------------------------------------------------
# Margins
# --------------------------------------------------------------------------

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# --------------------------------------------------------------------------
# Port groups
# --------------------------------------------------------------------------

set mac_inputs [get_ports {
    rx0_tdata[*] rx0_tuser[*] rx0_tlast rx0_tvalid
    rx1_tdata[*] rx1_tuser[*] rx1_tlast rx1_tvalid
    tx_tready
    ptp_sync_valid ptp_offset_sec[*] ptp_offset_ns[*] ptp_delay_ns[*]
}]
set mac_outputs [get_ports {
    rx0_tready rx1_tready
    tx_tdata[*] tx_tlast tx_tvalid
    ptp_time_sec[*] ptp_time_ns[*]
}]
set host_inputs  [get_ports {
    s_axi_awid[*] s_axi_awaddr[*] s_axi_awlen[*] s_axi_awsize[*] s_axi_awburst[*] s_axi_awvalid
    s_axi_wdata[*] s_axi_wstrb[*] s_axi_wlast s_axi_wvalid
    s_axi_bready
    s_axi_arid[*] s_axi_araddr[*] s_axi_arlen[*] s_axi_arsize[*] s_axi_arburst[*] s_axi_arvalid
    s_axi_rready
}]
set host_outputs [get_ports {
    s_axi_awready s_axi_wready
    s_axi_bid[*] s_axi_bresp[*] s_axi_bvalid
    s_axi_arready
    s_axi_rid[*] s_axi_rdata[*] s_axi_rresp[*] s_axi_rlast s_axi_rvalid
}]
set reset_inputs [get_ports {rst_core_n rst_host_n}]

# Chains 14 and 15 hold the clk_host registers, the rest clk_core
set scan_core_inputs  {}
set scan_core_outputs {}
set scan_host_inputs  {}
set scan_host_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain >= 14} {
        lappend scan_host_inputs  "scan_in\[$chain\]"
        lappend scan_host_outputs "scan_out\[$chain\]"
    } else {
        lappend scan_core_inputs  "scan_in\[$chain\]"
        lappend scan_core_outputs "scan_out\[$chain\]"
    }
}
set scan_core_inputs  [get_ports $scan_core_inputs]
set scan_core_outputs [get_ports $scan_core_outputs]
set scan_host_inputs  [get_ports $scan_host_inputs]
set scan_host_outputs [get_ports $scan_host_outputs]

# --------------------------------------------------------------------------
# Asynchronous resets
# --------------------------------------------------------------------------

# Both resets assert asynchronously and release through synchronizers in
# each domain, so only their delay to the synchronizers and, in test mode,
# to every register is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
# Assertion is asynchronous, so no hold relation to either clock exists.
set_false_path -hold -from $reset_inputs

# --------------------------------------------------------------------------
# Request FIFO, clk_host to clk_core
# --------------------------------------------------------------------------

# Gray write pointer into its synchronizer, one bit changing at a time.
# Synthesis merges the top Gray bit with the binary count's, so the
# crossing is named by the synchronizer and the launching clock.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_clocks clk_host] \
    -to [get_cells u_request_fifo.*u_wr_gray_sync.meta_reg]
# The synchronizer samples an unrelated edge, so hold does not apply.
set_false_path -hold \
    -from [get_clocks clk_host] \
    -to [get_cells u_request_fifo.*u_wr_gray_sync.meta_reg]

# Gray read pointer back into the write side.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_clocks clk_core] \
    -to [get_cells u_request_fifo.*u_rd_gray_sync.meta_reg]
# The synchronizer samples an unrelated edge, so hold does not apply.
set_false_path -hold \
    -from [get_clocks clk_core] \
    -to [get_cells u_request_fifo.*u_rd_gray_sync.meta_reg]

# Stored words are read only after the synchronized pointer shows them
# written, so they are stable when the core samples them.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells u_request_fifo.storage*_reg] \
    -to [get_clocks clk_core]
# A word changes only while its slot is empty, so no hold relation exists.
set_false_path -hold \
    -from [get_cells u_request_fifo.storage*_reg] \
    -to [get_clocks clk_core]

# --------------------------------------------------------------------------
# Response FIFO, clk_core to clk_host
# --------------------------------------------------------------------------

# Gray write pointer into its synchronizer, one bit changing at a time.
# Synthesis merges the top Gray bit with the binary count's, so the
# crossing is named by the synchronizer and the launching clock.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_clocks clk_core] \
    -to [get_cells u_response_fifo.*u_wr_gray_sync.meta_reg]
# The synchronizer samples an unrelated edge, so hold does not apply.
set_false_path -hold \
    -from [get_clocks clk_core] \
    -to [get_cells u_response_fifo.*u_wr_gray_sync.meta_reg]

# Gray read pointer back into the write side.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_clocks clk_host] \
    -to [get_cells u_response_fifo.*u_rd_gray_sync.meta_reg]
# The synchronizer samples an unrelated edge, so hold does not apply.
set_false_path -hold \
    -from [get_clocks clk_host] \
    -to [get_cells u_response_fifo.*u_rd_gray_sync.meta_reg]

# Stored words are read only after the synchronized pointer shows them
# written, so they are stable when the host side samples them.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells u_response_fifo.storage*_reg] \
    -to [get_clocks clk_host]
# A word changes only while its slot is empty, so no hold relation exists.
set_false_path -hold \
    -from [get_cells u_response_fifo.storage*_reg] \
    -to [get_clocks clk_host]

# --------------------------------------------------------------------------
# Core ready, clk_core to clk_host
# --------------------------------------------------------------------------

# Level signal into the host bridge's synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells core_ready_reg] \
    -to [get_cells u_host_bridge.u_ready_sync.meta_reg]
# The synchronizer samples an unrelated edge, so hold does not apply.
set_false_path -hold \
    -from [get_cells core_ready_reg] \
    -to [get_cells u_host_bridge.u_ready_sync.meta_reg]

# --------------------------------------------------------------------------
# Host running, clk_host to clk_core
# --------------------------------------------------------------------------

# Level signal into the core side's synchronizer of the host reset.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells host_running_reg] \
    -to [get_cells u_host_up_sync.meta_reg]
# The synchronizer samples an unrelated edge, so hold does not apply.
set_false_path -hold \
    -from [get_cells host_running_reg] \
    -to [get_cells u_host_up_sync.meta_reg]

# --------------------------------------------------------------------------
# Macro outputs
# --------------------------------------------------------------------------

# The SRAM views give the output limit as 6.4e-14 in a pF library, which
# no load meets. The read data pins are held to the intended 64 fF.
set_max_capacitance 0.064 [get_pins */A_DOUT*]
