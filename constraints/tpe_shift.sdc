# ----------------------------------------------------------------------------
# tpe_shift.sdc
# Scan shift constraints of the tier placement engine
# ----------------------------------------------------------------------------

# ============================================================================
# Speed grade
# ============================================================================

# Core period and edge budgets in ps of each speed grade, chosen by the
# GRADE variable (850 or 1000). The edges keep their share of the period:
# 65% at the west edge and 40% at the east edge.
set grades {
    850  {core_period 1176 lane_budget 765 mig_budget 470}
    1000 {core_period 1000 lane_budget 650 mig_budget 400}
}
set grade       [dict get $grades $::env(GRADE)]
set core_period [dict get $grade core_period]
set lane_budget [dict get $grade lane_budget]
set mig_budget  [dict get $grade mig_budget]

# ============================================================================
# Clocks
# ============================================================================

set shift_period 10000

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
# Functional data pins of the scan flops
# ============================================================================

# The scan flops' Liberty keeps one setup and hold check on D without a
# condition on SE, next to the checks that hold only while SE is low. With
# scan_en high the flops load SI, so D is never sampled in shift. Across the
# two clocks, whose trees differ by about 200 ps, that check asked for hold
# buffers on mission paths. Hold is therefore not checked from one clock to
# the D pins of the other clock's scan flops. Setup stays bounded by the
# shift period, and every SI pin and lockup latch stays timed. The scan shift
# simulation of the routed netlist shows that each chain shifts with D left
# free.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops]} {
    set core_data_pins {}
    set reg_data_pins {}
    foreach flop [all_registers -clock clk_core -cells] {
        if {[string match SDFH* [get_property $flop ref_name]]} {
            lappend core_data_pins {*}[get_pins -of_objects $flop -filter "lib_pin_name == D"]
        }
    }
    foreach flop [all_registers -clock clk_reg -cells] {
        if {[string match SDFH* [get_property $flop ref_name]]} {
            lappend reg_data_pins {*}[get_pins -of_objects $flop -filter "lib_pin_name == D"]
        }
    }

    # D is not sampled while scan_en is high.
    set_false_path -hold -from [get_clocks clk_reg] -to $core_data_pins

    # D is not sampled while scan_en is high.
    set_false_path -hold -from [get_clocks clk_core] -to $reg_data_pins
}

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

# A chain that starts or ends on a clk_reg flop has its scan port timed from
# the clk_reg tree, which reaches its flops about 200 ps before the clk_core
# tree. Counted from clk_core, the port asked for that much hold.
set reg_flops {}
foreach cell [all_registers -clock clk_reg -cells] {
    dict set reg_flops [get_full_name $cell] 1
}
set scan_ports [dict create core_in {} reg_in {} core_out {} reg_out {}]
foreach port [get_ports {scan_in[*]}] {
    set domain core
    foreach cell [get_fanout -from $port -flat -endpoints_only -only_cells] {
        if {[dict exists $reg_flops [get_full_name $cell]]} { set domain reg }
    }
    dict lappend scan_ports ${domain}_in $port
}
foreach port [get_ports {scan_out[*]}] {
    set domain core
    foreach cell [get_fanin -to $port -flat -startpoints_only -only_cells] {
        if {[dict exists $reg_flops [get_full_name $cell]]} { set domain reg }
    }
    dict lappend scan_ports ${domain}_out $port
}

foreach domain {core reg} {
    set clock [set ${domain}_clock]
    set inputs  [dict get $scan_ports ${domain}_in]
    set outputs [dict get $scan_ports ${domain}_out]
    if {[llength $inputs]} {
        set_input_delay  {*}$clock -max 2000 $inputs
        set_input_delay  {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max 2000 $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

# ============================================================================
# Functional ports
# ============================================================================

set lane_inputs  [get_ports {ha?_valid ha?_write ha?_addr[*] ha?_region[*]}]
set lane_outputs [get_ports {ha?_credit}]
set mig_inputs   [get_ports mig_ready]
set mig_outputs  [get_ports {mig_valid mig_cmd[*]}]
set reg_inputs   [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs  [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$core_clock -max $lane_budget $lane_inputs
set_input_delay  {*}$core_clock -min 0    $lane_inputs
set_output_delay {*}$core_clock -max $lane_budget $lane_outputs
set_output_delay {*}$core_clock -min 0    $lane_outputs
set_input_delay  {*}$core_clock -max $mig_budget $mig_inputs
set_input_delay  {*}$core_clock -min 0    $mig_inputs
set_output_delay {*}$core_clock -max $mig_budget $mig_outputs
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
