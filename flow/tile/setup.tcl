source flow/asap7.tcl
source flow/checks.tcl
source flow/tile/config.tcl
source tools/tile_hooks.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
# Floorplan and placement read the slow corner alone. Later stages set
# stage_corners before this file to repair at the fast corner as well.
if {![info exists stage_corners]} {
    set stage_corners SS
}
read_kit_libs $stage_corners
