# One corner a session, as sign-off times them. The clock pin slew limit
# holds at TT, the port skew bar at every corner.
set corner $::env(CORNER)
set stage $::env(STAGE)
set stage_corners $corner
source flow/top/setup.tcl
source flow/clocks.tcl

# Each clock's port registers are held to that clock's own mean. The tiles
# are timed by their Liberty views, and sign-off leaves blocks out of a tree's
# sinks, so their clock pins are no port registers here either.
rename port_registers port_registers_of_all_clocks
proc port_registers {skip_ports} {
    set own [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins -clock $::tree_clock] {
        dict set own [get_full_name $pin] 1
    }
    set pins {}
    foreach pin [port_registers_of_all_clocks $skip_ports] {
        if {[dict exists $own [get_full_name $pin]] && ![get_property [$pin instance] is_macro]} {
            lappend pins $pin
        }
    }
    return $pins
}
read_db $build_dir/$stage.odb
source $rc_script
if {[file exists $build_dir/$stage.spef]} {
    read_spef $build_dir/$stage.spef
} else {
    estimate_parasitics -placement
}
read_built_sdc $flow_sdc $build_dir/logs/$stage.clocks.$corner.sdc.log

# CLOCK TREES
set slew_limit [expr {$corner eq "TT" ? $clock_slew_limit : 0}]
set skipped {clk s_axi_aclk scan_en test_mode}
set report $report_dir/$stage.clocks.$corner.rpt
set misses {}
set text ""
foreach clock {clk axi_clk} {
    set tree_clock $clock
    lappend misses {*}[report_clock_tree $clock $report.$clock $skipped $port_skew_bar $slew_limit]
    set channel [open $report.$clock]
    append text "CLOCK $clock\n" [read $channel]
    close $channel
    file delete $report.$clock
}
set channel [open $report w]
puts -nonewline $channel $text
close $channel
puts $text
if {[llength $misses]} {
    error "clock trees at $corner:\n[join $misses \n]"
}
