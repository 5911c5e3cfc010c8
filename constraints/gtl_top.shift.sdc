# CLOCKS
# The clock controller puts the test-pin clock on both clock ports.
set period 10000
create_clock -name scan_clk -period $period [get_ports {clk s_axi_aclk}]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Scan shift holds the scan controls at 1.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports dec_*]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# RESETS
# Both resets stay asynchronous in shift, and the tester holds them released
# through the shift, so the ports keep a bound and no removal check.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
