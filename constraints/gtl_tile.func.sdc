# CLOCKS
set period 831.6
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds the scan controls at 0. The flow's own constraints set
# ::gtl_scan_free and leave both free, so that shift paths get hold repair.
if {![info exists ::gtl_scan_free]} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    # Both controls are constant in every signed-off mode, so the flow checks
    # only hold on their paths. At speed they could not reach every flop of
    # the die within the core period, and need not.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# NORTH INPUTS FROM THE TOP
# Driven by the top's registers in the north strip, up to 450 um away.
set north_inputs [get_ports {rst_n obj_* cfg_sel cfg_write cfg_addr* cfg_wdata* cfg_wstrb*}]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

# NORTH OUTPUTS TO THE TOP
# Captured by the top's registers in the north strip.
set north_outputs [get_ports {cfg_rdata* alg_valid alg_bits*}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# READOUT
# Neighbouring tiles abut across the channel. The two budgets add up to one
# period and 8 ps for the channel wire.
set_input_delay {*}$outside -max [expr {0.505 * $period}] [get_ports ro_in*]
set_input_delay {*}$outside -min 0 [get_ports ro_in*]
set_output_delay {*}$outside -max [expr {0.505 * $period}] [get_ports ro_out*]
set_output_delay {*}$outside -min 0 [get_ports ro_out*]

# TEST PORTS
# The chains run to the top's south pins, which keep 40% of the period
# outside, so the top's own wire takes a further 20%. scan_en and test_mode
# are constant in every signed-off mode and keep the plain 40%.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_input_delay {*}$outside -max [expr {0.60 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.60 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
