# Reads constraints and fails on a name that matches nothing, which the timer
# only warns of.
proc read_checked_sdc {sdc log} {
    log_begin $log
    read_sdc $sdc
    log_end
    set channel [open $log]
    set misses [regexp -all -inline -line {^.*(?:not found|matches nothing).*$} [read $channel]]
    close $channel
    if {[llength $misses]} {
        error "$sdc names objects that do not exist:\n[join $misses \n]"
    }
}

# Fails on an unconstrained endpoint, an input or output without a budget, an
# unclocked register or a combinational loop.
proc check_constrained {report} {
    with_output_to_variable gaps {
        check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
            -no_clock -loops -generated_clocks -multiple_clock
    }
    set channel [open $report w]
    puts $channel $gaps
    close $channel
    if {[string trim $gaps] ne ""} {
        error "constraints leave gaps, see $report:\n$gaps"
    }
}

# Fails where a supply shape or a cell's supply pin is not joined to the grid.
proc check_supplies {report_prefix args} {
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $report_prefix.$net.rpt {*}$args
    }
}
