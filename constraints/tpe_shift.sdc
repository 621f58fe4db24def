# ----------------------------------------------------------------------------
# tpe_shift.sdc
# Scan shift constraints of the tier placement engine
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

set shift_period 10000
set core_period  1176

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_reg  -period $shift_period [get_ports clk_reg]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have only a typical Liberty view, so they carry a wider
# derate than the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fake*]

# ============================================================================
# Mode
# ============================================================================

# Shift mode holds the scan enable high, so the chains are timed through the
# scan data pins and lockup latches.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock  [at_mean_arrival clk_reg]

# ============================================================================
# Scan ports
# ============================================================================

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core_clock -max 2000 $scan_inputs
set_input_delay  {*}$core_clock -min 0    $scan_inputs
set_output_delay {*}$core_clock -max 2000 $scan_outputs
set_output_delay {*}$core_clock -min 0    $scan_outputs

# ============================================================================
# Functional ports
# ============================================================================

set lane_inputs  [get_ports {ha?_valid ha?_write ha?_addr[*] ha?_region[*]}]
set lane_outputs [get_ports {ha?_credit}]
set mig_inputs   [get_ports mig_ready]
set mig_outputs  [get_ports {mig_valid mig_cmd[*]}]
set reg_inputs   [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs  [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$core_clock -max 765  $lane_inputs
set_input_delay  {*}$core_clock -min 0    $lane_inputs
set_output_delay {*}$core_clock -max 765  $lane_outputs
set_output_delay {*}$core_clock -min 0    $lane_outputs
set_input_delay  {*}$core_clock -max 470  $mig_inputs
set_input_delay  {*}$core_clock -min 0    $mig_inputs
set_output_delay {*}$core_clock -max 470  $mig_outputs
set_output_delay {*}$core_clock -min 0    $mig_outputs
set_input_delay  {*}$reg_clock  -max 2000 $reg_inputs
set_input_delay  {*}$reg_clock  -min 0    $reg_inputs
set_output_delay {*}$reg_clock  -max 2000 $reg_outputs
set_output_delay {*}$reg_clock  -min 0    $reg_outputs

# ============================================================================
# Asynchronous resets
# ============================================================================

set reset_inputs [get_ports {rst_core_n rst_reg_n}]

# The resets are asserted at any time and enter only the two-flop reset
# synchronizers, so their wires are bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from $reset_inputs

# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from $reset_inputs
