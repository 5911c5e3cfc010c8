# One corner a session, so that each view gets its own corner's delays.
source flow/asap7.tcl
source flow/checks.tcl
source flow/tile/config.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

foreach lib [kit_libs $corner] {
    read_liberty $lib
}
read_db $build_dir/final.odb

# CONSTRAINTS
# The view is timed from the flow's constraints without the driving cell, which
# would otherwise be counted into every arc of the view.
set channel [open constraints/gtl_tile.func.sdc]
set text [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $text {} text
set view_sdc $view_dir/$design.$corner.sdc
set channel [open $view_sdc w]
puts $channel "set ::gtl_scan_free 1"
puts $channel $text
close $channel
read_built_sdc $view_sdc $build_dir/logs/views.$corner.sdc.log
source $rc_script
read_spef $build_dir/final.spef

# VIEWS
write_timing_model -library_name ${design}_$corner $view_dir/$design.$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
