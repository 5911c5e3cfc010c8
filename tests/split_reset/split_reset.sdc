# CLOCKS
set period 831.6
create_clock -name clk -period $period [get_ports clk]
create_clock -name axi_clk -period [expr {2 * $period}] -waveform [list 0 $period] [get_ports s_axi_aclk]

# MODE
set_case_analysis 0 [get_ports {scan_en test_mode}]

# RESETS
set_false_path -from [get_ports {rst_n s_axi_aresetn}]
