set ::gtl_scan_free 1
source [file join [file dirname [info script]] gtl_top.func.sdc]

# SHIFT HOLD AT THE AXI PORTS
# Shift times the AXI inputs against the test clock's mean, which the core
# tree sets. The AXI tree meets the core tree at FF and ends later at SS, so
# the flow asks these ports for that lag as extra hold, which func alone would
# not. Before the tree the lag is 0.
set shift_lag [expr {max(0.0, [mean_clock_arrival axi_clk SS] - [mean_clock_arrival clk SS])}]
set_input_delay {*}$axi -min [expr {-$shift_lag}] $axi_inputs
