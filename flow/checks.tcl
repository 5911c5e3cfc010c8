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
    set kept [lsearch -all -inline -not -exact [drop_spare_clocks [split $gaps \n]] {}]
    if {[llength $kept]} {
        error "constraints leave gaps, see $report:\n[join $kept \n]"
    }
}

# Spare flops have their clock pins tied low, so the timer lists them as
# unclocked. Drops such a group of lines if it names spare clock pins alone.
proc drop_spare_clocks {lines} {
    set kept {}
    set group {}
    foreach line [concat $lines {{}}] {
        if {[string match "  *" $line] && [llength $group]} {
            lappend group $line
            continue
        }
        set pins [lrange $group 1 end]
        if {![llength $pins] || ![string match "*unclocked register/latch pins*" [lindex $group 0]]
                || [llength [lsearch -all -glob $pins "  ${::spare_prefix}*/CLK"]] != [llength $pins]} {
            lappend kept {*}$group
        }
        set group [list $line]
    }
    return $kept
}

# Fails where a supply shape or a cell's supply pin is not joined to the grid.
proc check_supplies {report_prefix args} {
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $report_prefix.$net.rpt {*}$args
    }
}

# Reads the constraints once the clock tree stands. The port budgets then
# count from the tree's mean arrival at the registers.
proc read_built_sdc {sdc log} {
    set ::clock_tree_built 1
    read_checked_sdc $sdc $log
    set_propagated_clock [all_clocks]
}

# Timing, limits and area of a stage, with the worst paths at each corner.
proc report_stage {stage corners} {
    set prefix $::report_dir/$stage
    set timing $prefix.timing.rpt
    report_wns -digits 1 > $timing
    report_tns -digits 1 >> $timing
    report_worst_slack -max -digits 1 >> $timing
    report_worst_slack -min -digits 1 >> $timing
    foreach corner $corners {
        report_checks -scenes $corner -path_delay max -group_path_count 5 -format end -digits 1 >> $timing
        report_checks -scenes $corner -path_delay min -group_path_count 5 -format end -digits 1 >> $timing
    }
    report_checks -path_delay max -fields {fanout cap slew} -digits 1 > $prefix.paths.rpt
    report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $prefix.paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
    report_design_area > $prefix.area.rpt
}
