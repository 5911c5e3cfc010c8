# Removes a net that nothing reads any more, with the cells that drove it and,
# in turn, whatever fed only those.
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead_drivers $input
    }
}

# Orders flops, each {inst x y}, in a serpentine of horizontal sweeps from the
# south edge up.
proc serpentine {flops sweep} {
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $sweep}] $flop
    }
    set order {}
    set eastward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set members [lsort -integer -index 1 [dict get $rows $row]]
        if {!$eastward} {
            set members [lreverse $members]
        }
        lappend order {*}$members
        set eastward [expr {!$eastward}]
    }
    return $order
}

# Joins the flops from scan_in[index] to scan_out[index], QN to SI, and frees
# scan_out from the constant that the RTL gave it.
proc stitch_chain {block index order} {
    set port [$block findBTerm scan_in\[$index\]]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_in\[$index\]]
        $port connect $previous
    }
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName].scan_qn]
            [$inst findITerm QN] connect $previous
        }
    }
    set port [$block findBTerm scan_out\[$index\]]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL"} {
        remove_dead_drivers $tied
    }
    $port connect $previous
    puts "scan chain $index: [llength $order] flops"
}

# CLOCK TREE ORDER
# Orders flops, each {inst x y}, along the clock tree, one branch at a time,
# so that most hops stay within one leaf net. A hop between branches gets no
# pessimism removed below the point where they part, so the branches of a
# net are taken from the latest to the earliest in steps of arrival_step, and
# by distance within a step. The branch that holds the flop nearest to
# (end_x, end_y) comes last, so that the order ends there, and with end_x
# empty no branch is held back. Arrivals come from the timer, so the tree
# must be built and its parasitics estimated.
namespace eval clock_order {
    variable arrival_step 5.0       ;# ps, about the derate on one buffer stage at FF
    variable children
    variable flops
    variable totals
    variable last_flop
    variable held
}

# The net that drives a clock net through its buffer or clock gate, or "".
proc clock_order::parent_net {net} {
    if {[llength [$net getBTerms]]} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        foreach pin {A CLK} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [$input getNet]
            }
        }
    }
    return ""
}

proc clock_order::distance {a b} {
    expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

# Path through the flops of one leaf net from first: nearest neighbours,
# then shortened by reversing stretches (2-opt) with the first flop kept.
proc clock_order::leaf_path {members first} {
    set path [list $first]
    set members [lsearch -all -inline -not -exact $members $first]
    while {[llength $members]} {
        set here [lindex $path end]
        set best 0
        set best_distance inf
        set index 0
        foreach flop $members {
            set d [distance $flop $here]
            if {$d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        lappend path [lindex $members $best]
        set members [lreplace $members $best $best]
    }

    set count [llength $path]
    set improved 1
    for {set pass 0} {$improved && $pass < 20} {incr pass} {
        set improved 0
        for {set i 1} {$i < $count - 1} {incr i} {
            set before [lindex $path [expr {$i - 1}]]
            set start [lindex $path $i]
            for {set k [expr {$i + 1}]} {$k < $count} {incr k} {
                set end [lindex $path $k]
                set old [distance $before $start]
                set new [distance $before $end]
                if {$k < $count - 1} {
                    set after [lindex $path [expr {$k + 1}]]
                    set old [expr {$old + [distance $end $after]}]
                    set new [expr {$new + [distance $start $after]}]
                }
                if {$new < $old} {
                    set path [lreplace $path $i $k {*}[lreverse [lrange $path $i $k]]]
                    set start [lindex $path $i]
                    set improved 1
                }
            }
        }
    }
    return $path
}

# Mean arrival and centre of the flops under a branch, as {arrival x y}.
proc clock_order::centre {branch} {
    variable totals
    lassign [dict get $totals $branch] time x y count
    list [expr {$time / $count}] [expr {$x / $count}] [expr {$y / $count}]
}

proc clock_order::visit {node order_name} {
    variable children
    variable flops
    variable arrival_step
    variable last_flop
    variable held
    upvar 1 $order_name order

    # The flops that a net clocks directly form one branch, and each net that
    # it drives another.
    set branches {}
    if {[dict exists $flops $node]} {
        lappend branches flops:$node
    }
    if {[dict exists $children $node]} {
        lappend branches {*}[dict get $children $node]
    }
    set late {}
    set kept {}
    foreach branch $branches {
        lassign [centre $branch] time x y
        set item [list $branch [expr {int(floor($time / $arrival_step))}] $x $y]
        if {$branch in $held} {
            lappend kept $item
        } else {
            lappend late $item
        }
    }

    while {[llength $late] || [llength $kept]} {
        if {[llength $late]} {
            set step [lindex [lsort -integer -decreasing -index 1 $late] 0 1]
            set here [expr {[llength $order] ? [lindex $order end] : [lindex $late 0]}]
            set best ""
            set best_distance inf
            foreach item $late {
                if {[lindex $item 1] == $step} {
                    set d [expr {abs([lindex $item 2] - [lindex $here 1]) + abs([lindex $item 3] - [lindex $here 2])}]
                    if {$d < $best_distance} {
                        set best $item
                        set best_distance $d
                    }
                }
            }
            set late [lsearch -all -inline -not -exact $late $best]
        } else {
            set best [lindex $kept 0]
            set kept {}
        }
        set branch [lindex $best 0]
        if {![string match flops:* $branch]} {
            visit $branch order
            continue
        }

        set members [dict get $flops [string range $branch 6 end]]
        if {$branch in $held} {
            set first [lsearch -inline -index 0 $members $last_flop]
            lappend order {*}[lreverse [leaf_path $members $first]]
        } else {
            set here [expr {[llength $order] ? [lindex $order end] : [lindex $members 0]}]
            set first [lindex $members 0]
            foreach flop $members {
                if {[distance $flop $here] < [distance $first $here]} {
                    set first $flop
                }
            }
            lappend order {*}[leaf_path $members $first]
        }
    }
}

proc clock_order::order {flop_list end_x end_y} {
    variable children [dict create]
    variable flops [dict create]
    variable totals [dict create]
    variable last_flop ""
    variable held {}

    # The branches above each flop, with arrival and place summed over each.
    set roots {}
    set nearest inf
    foreach flop $flop_list {
        lassign $flop inst x y
        set net [[$inst findITerm CLK] getNet]
        dict lappend flops [$net getName] $flop
        set time [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_min_rise]
        set branches [list flops:[$net getName]]
        while {$net ne ""} {
            set name [$net getName]
            lappend branches $name
            set parent [parent_net $net]
            if {$parent eq ""} {
                lappend roots $name
            } elseif {![dict exists $children [$parent getName]] || $name ni [dict get $children [$parent getName]]} {
                dict lappend children [$parent getName] $name
            }
            set net $parent
        }
        foreach branch $branches {
            if {![dict exists $totals $branch]} {
                dict set totals $branch {0.0 0.0 0.0 0}
            }
            lassign [dict get $totals $branch] sum_time sum_x sum_y count
            dict set totals $branch [list [expr {$sum_time + $time}] [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
        }
        if {$end_x ne ""} {
            set d [expr {abs($x - $end_x) + abs($y - $end_y)}]
            if {$d < $nearest} {
                set nearest $d
                set last_flop $inst
                set held $branches
            }
        }
    }

    set order {}
    foreach root [lsort -unique $roots] {
        visit $root order
    }
    return $order
}

# The next flop or scan_out[index] port that a net reaches at a scan input,
# through buffers, inverters and hold cells, as {kind object} with kind flop
# or port.
proc scan_successor {net index} {
    foreach port [$net getBTerms] {
        if {[$port getName] eq "scan_out\[$index\]"} {
            return [list port $port]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            set found [scan_successor $output $index]
            if {[llength $found]} {
                return $found
            }
        }
    }
    return {}
}

# Follows chain index from scan_in to scan_out and returns the net at the
# first scan input and the flops, each {inst x y}.
proc chain_members {block index} {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set head ""
    set flops {}
    while {1} {
        set found [scan_successor $net $index]
        if {![llength $found]} {
            error "chain $index stops at net [$net getName]"
        }
        lassign $found kind object
        if {$kind eq "port"} {
            return [list $head $flops]
        }
        if {$head eq ""} {
            set head [[$object findITerm SI] getNet]
        }
        if {[llength $flops] > 100000} {
            error "chain $index does not end"
        }
        lassign [$object getLocation] x y
        lappend flops [list $object $x $y]
        set net [[$object findITerm QN] getNet]
    }
}

# The pin that takes the last flop's output towards scan_out[index]: the
# input of the run of repeaters before the port that drive nothing else, or
# the port. A repair can share a repeater between the last hop and the flop's
# own logic, and such a repeater must stay on the old flop. The pin is taken
# where the repeaters left behind invert an even number of times.
proc chain_tail {block index} {
    set port [$block findBTerm scan_out\[$index\]]
    set net [$port getNet]
    set exclusive 1
    set inversions 0
    set candidates [list [list $port 0]]
    while {1} {
        set driver ""
        set readers [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr readers
            }
        }
        if {$driver eq ""} {
            error "scan_out\[$index\] has no driver behind net [$net getName]"
        }
        if {$readers > 1} {
            set exclusive 0
        }
        set cell [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $cell]} {
            break
        }
        if {[string match INV* $cell]} {
            incr inversions
        }
        set input [$driver findITerm A]
        if {$exclusive} {
            lappend candidates [list $input $inversions]
        }
        set net [$input getNet]
    }
    set tail ""
    foreach candidate $candidates {
        lassign $candidate pin kept
        if {($inversions - $kept) % 2 == 0} {
            set tail $pin
        }
    }
    if {$tail eq ""} {
        error "scan_out\[$index\] has no pin to restitch with the chain's polarity"
    }
    return $tail
}

# Stitches chain index again through the flops in order, from the net at its
# first scan input to the pin that takes its last output, so that the port
# buffers stay.
proc restitch_chain {block index head tail order} {
    set previous $head
    foreach flop $order {
        set inst [lindex $flop 0]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName].scan_qn]
            [$inst findITerm QN] connect $previous
        }
    }
    $tail disconnect
    $tail connect $previous
    puts "scan chain $index: [llength $order] flops"
}

# Removes buffers, inverters and hold cells whose output nothing reads, and
# their nets.
proc remove_dead_repeaters {block} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [llength [$output getBTerms]]} {
                continue
            }
            set read 0
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    set read 1
                    break
                }
            }
            if {!$read} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
                set again 1
            }
        }
    }
    return $removed
}

# Hops of an order whose two flops share a leaf net of the clock tree.
proc leaf_hops {order} {
    set shared 0
    set previous ""
    foreach flop $order {
        set net [[[lindex $flop 0] findITerm CLK] getNet]
        if {$net eq $previous} {
            incr shared
        }
        set previous $net
    }
    return $shared
}
