source flow/top/setup.tcl
source flow/report.tcl
