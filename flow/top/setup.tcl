source flow/asap7.tcl
source flow/checks.tcl
source flow/top/config.tcl
set_thread_count $::env(THREADS)

foreach lib [kit_libs SS] {
    read_liberty $lib
}
read_liberty $tile_dir/gtl_tile.SS.lib
