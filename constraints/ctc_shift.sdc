# ==========================================================================
# ctc_shift.sdc : scan shift mode constraints
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_host -period 40.0 [get_ports clk_host]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Every flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the tester drives resets.
set_case_analysis 1 [get_ports test_mode]

source constraints/ctc_common.sdc

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set host_outside [at_mean_arrival clk_host]

set core_inputs  [concat $mac_inputs $scan_core_inputs]
set core_outputs [concat $mac_outputs [get_ports cycle_start] $scan_core_outputs]
set host_side_inputs  [concat $host_inputs $scan_host_inputs]
set host_side_outputs [concat $host_outputs $scan_host_outputs]

set_input_delay  {*}$core_outside -max 10.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0  $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0  $core_outputs
set_input_delay  {*}$host_outside -max 10.0 $host_side_inputs
set_input_delay  {*}$host_outside -min 0.0  $host_side_inputs
set_output_delay {*}$host_outside -max 10.0 $host_side_outputs
set_output_delay {*}$host_outside -min 0.0  $host_side_outputs
