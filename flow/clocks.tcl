# Clock pins of the registers that a port reaches, or that reach a port,
# through logic alone. Clock and scan control ports are left out.
proc port_registers {skip_ports} {
    set block [ord::get_db_block]
    set register_cells [dict create]
    foreach cell [all_registers -edge_triggered -cells] {
        dict set register_cells [get_property $cell ref_name] 1
    }
    set found [dict create]
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[lsearch -exact $skip_ports [$port getName]] >= 0} {
            continue
        }
        set forward [expr {[$port getIoType] eq "INPUT"}]
        set queue [list $net]
        set seen [dict create [$net getName] 1]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $register_cells [[$inst getMaster] getName]]} {
                    dict set found $inst 1
                    continue
                }
                foreach next [$inst getITerms] {
                    if {$forward ? ![$next isOutputSignal] : ![$next isInputSignal]} {
                        continue
                    }
                    set next_net [$next getNet]
                    if {$next_net eq "NULL" || [$next_net getSigType] eq "CLOCK" || [dict exists $seen [$next_net getName]]} {
                        continue
                    }
                    dict set seen [$next_net getName] 1
                    lappend queue $next_net
                }
            }
        }
    }
    set pins {}
    foreach inst [dict keys $found] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

# Arrival of the rising clock edge at a pin, midway between early and late.
proc clock_arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# Writes the tree's figures at the corner loaded and returns the misses
# against the port skew bar and the clock pin slew limit.
proc report_clock_tree {clock report skip_ports skew_bar slew_limit} {
    set sinks [all_registers -edge_triggered -clock_pins -clock $clock]
    set arrivals {}
    set slews {}
    foreach pin $sinks {
        lappend arrivals [clock_arrival $pin]
        lappend slews [get_property $pin slew_max]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set worst_slew [tcl::mathfunc::max {*}$slews]

    set port_pins [port_registers $skip_ports]
    set port_skew 0.0
    set port_worst ""
    foreach pin $port_pins {
        set offset [expr {abs([clock_arrival $pin] - $mean)}]
        if {$offset > $port_skew} {
            set port_skew $offset
            set port_worst [get_full_name $pin]
        }
    }

    # Clock pins of the tree's own cells and gates, beside the registers.
    set tree_slew 0.0
    set tree_worst ""
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [get_property $pin slew_max]
            if {$slew > $tree_slew} {
                set tree_slew $slew
                set tree_worst [get_full_name $pin]
            }
        }
    }

    set channel [open $report w]
    puts $channel [format "registers             %6d" [llength $sinks]]
    puts $channel [format "mean arrival          %8.1f ps" $mean]
    puts $channel [format "earliest, latest      %8.1f %8.1f ps" $earliest $latest]
    puts $channel [format "residual skew         %8.1f ps" [expr {$latest - $earliest}]]
    puts $channel [format "port registers        %6d" [llength $port_pins]]
    puts $channel [format "port skew             %8.1f ps, bar %.1f ps (%s)" $port_skew $skew_bar $port_worst]
    if {$slew_limit > 0} {
        puts $channel [format "register clock slew   %8.1f ps, limit %.1f ps" $worst_slew $slew_limit]
    } else {
        puts $channel [format "register clock slew   %8.1f ps" $worst_slew]
    }
    puts $channel [format "tree pin slew         %8.1f ps (%s)" $tree_slew $tree_worst]
    puts $channel ""
    close $channel
    with_output_to_variable skew { report_clock_skew -clocks $clock -digits 1 }
    with_output_to_variable latency { report_clock_latency -clocks $clock -digits 1 }
    set channel [open $report a]
    puts $channel $skew
    puts $channel $latency
    close $channel

    set misses {}
    if {![llength $port_pins]} {
        lappend misses "no register found on a port path"
    }
    if {$port_skew > $skew_bar} {
        lappend misses [format "port skew %.1f ps over %.1f ps at %s" $port_skew $skew_bar $port_worst]
    }
    if {$slew_limit > 0 && $worst_slew > $slew_limit} {
        lappend misses [format "clock pin slew %.1f ps over %.1f ps" $worst_slew $slew_limit]
    }
    return $misses
}
