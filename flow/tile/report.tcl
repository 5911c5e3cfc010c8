source flow/tile/setup.tcl
source flow/report.tcl
