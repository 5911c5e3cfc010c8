# CLOCKS
set period 831.6
create_clock -name clk -period $period [get_ports clk]
create_clock -name axi_clk -period [expr {2 * $period}] -waveform [list 0 $period] [get_ports s_axi_aclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
set_load 10 [get_ports dec_*]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# OBJECTS
set_input_delay {*}$core -max 333 [get_ports obj_*]
set_input_delay {*}$core -min 0 [get_ports obj_*]

# READOUT
set_input_delay {*}$core -max 374 [get_ports ro_in*]
set_input_delay {*}$core -min 0 [get_ports ro_in*]
set_output_delay {*}$core -max 374 [get_ports ro_out*]
set_output_delay {*}$core -min 0 [get_ports ro_out*]

# DECISION
set_output_delay {*}$core -max 416 [get_ports dec_*]
set_output_delay {*}$core -min 0 [get_ports dec_*]

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi -max 832 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 832 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# RESETS
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports s_axi_aresetn]
# Both resets are asserted asynchronously and released through a synchronizer
# in their own domain, so the raw ports are bounded by one core period.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
# The synchronizers time the release, so the raw ports need no hold check.
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]

# TEST PORTS
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max [expr {0.40 * $period}] $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max [expr {0.40 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
