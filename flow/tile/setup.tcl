source flow/asap7.tcl
source flow/checks.tcl
source flow/tile/config.tcl
set_thread_count $::env(THREADS)

foreach lib [kit_libs SS] {
    read_liberty $lib
}
