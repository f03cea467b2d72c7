# ==========================================================================
# ctc_func.sdc : functional mode constraints
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_host -period 10.0  [get_ports clk_host]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan shift is off, so every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# Outside test mode the resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

source constraints/ctc_common.sdc

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set host_outside [at_mean_arrival clk_host]

# MAC streams and time
set_input_delay  {*}$core_outside -max 3.5 $mac_inputs
set_input_delay  {*}$core_outside -min 0.0 $mac_inputs
set_output_delay {*}$core_outside -max 3.9 $mac_outputs
set_output_delay {*}$core_outside -min 0.0 $mac_outputs

# Cycle start
set_output_delay {*}$core_outside -max 4.3 [get_ports cycle_start]
set_output_delay {*}$core_outside -min 0.0 [get_ports cycle_start]

# Host AXI4
set_input_delay  {*}$host_outside -max 5.0 $host_inputs
set_input_delay  {*}$host_outside -min 0.0 $host_inputs
set_output_delay {*}$host_outside -max 5.5 $host_outputs
set_output_delay {*}$host_outside -min 0.0 $host_outputs

# Scan ports are idle here and take the MAC budgets
set_input_delay  {*}$core_outside -max 3.5 $scan_core_inputs
set_input_delay  {*}$core_outside -min 0.0 $scan_core_inputs
set_output_delay {*}$core_outside -max 3.9 $scan_core_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_core_outputs
set_input_delay  {*}$host_outside -max 3.5 $scan_host_inputs
set_input_delay  {*}$host_outside -min 0.0 $scan_host_inputs
set_output_delay {*}$host_outside -max 3.9 $scan_host_outputs
set_output_delay {*}$host_outside -min 0.0 $scan_host_outputs
