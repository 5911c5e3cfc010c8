# One corner a session, as sign-off times them. The clock pin slew limit
# holds at TT, the port skew bar at every corner.
set corner $::env(CORNER)
set stage $::env(STAGE)
set stage_corners $corner
source flow/tile/setup.tcl
source flow/clocks.tcl
read_db $build_dir/$stage.odb
read_built_sdc $flow_sdc $build_dir/logs/$stage.clocks.$corner.sdc.log
source $rc_script
set_wire_rc -clock -layer M5

# PARASITICS
if {[file exists $build_dir/$stage.spef]} {
    read_spef $build_dir/$stage.spef
} else {
    estimate_parasitics -placement
}

# CLOCK TREE
set slew_limit [expr {$corner eq "TT" ? $clock_slew_limit : 0}]
set report $report_dir/$stage.clocks.$corner.rpt
set misses [report_clock_tree clk $report {clk scan_en test_mode} $port_skew_bar $slew_limit]
set channel [open $report]
puts [read $channel]
close $channel
if {[llength $misses]} {
    error "clock tree at $corner:\n[join $misses \n]"
}
