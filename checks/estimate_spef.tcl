source flow/asap7.tcl
set_thread_count $::env(THREADS)
foreach lib [kit_libs SS] {
    read_liberty $lib
}
if {[info exists ::env(BLOCK_LIB)]} {
    read_liberty $::env(BLOCK_LIB)
}
read_db $::env(DB)
source $rc_script
estimate_parasitics -placement -spef_file $::env(SPEF)
write_verilog $::env(NETLIST)
