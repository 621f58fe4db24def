# ----------------------------------------------------------------------------
# tpe_limit_eco.sdc
# Synthesis constraints of the demotion limit logic
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# The logic is mapped at 650 ps, short of the core period, to leave room
# for the wires of a patch spread between the register and demotion units.
set core_period 650

create_clock -name clk_core -period $core_period [get_ports clk_core]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Inputs and outputs
# ============================================================================

# The grant, the old scan enable term and the old read data arrive late,
# through the routed grant path and read multiplexer. Every other input
# comes from a nearby flip-flop.
set grant_input [get_ports {granted granted_n}]
set late_inputs [get_ports {active_next_n rdata_next_n*}]
set_input_delay 590 -clock clk_core $grant_input
set_input_delay 520 -clock clk_core $late_inputs
set_input_delay 150 -clock clk_core [remove_from_collection [all_inputs] [concat [get_ports {clk_core}] $grant_input $late_inputs]]
set_output_delay 60 -clock clk_core [all_outputs]
