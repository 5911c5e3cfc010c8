set block [ord::get_db_block]

# What a net reaches through buffers: {flop inst} for each scan input of a
# scan flop and {port bterm} for each output port.
proc chain_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ${::scan_flop}_* $master]} {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend loads [list flop $inst]
            }
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend loads {*}[chain_loads [$output getNet]]
            }
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
            lappend loads [list port $port]
        }
    }
    return $loads
}

# Takes out a net that nothing reads any more and the buffers that drove only
# it, back to the first cell that is no buffer.
proc remove_dead_buffers {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
        remove_dead_buffers $input
    }
}

# Nearest-first order of items {object x y}, from the point x y.
proc nearest_order {items x y} {
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend order $item
        lassign $item object x y
    }
    return $order
}

for {set index $chain_first} {$index < $chain_first + $chain_count} {incr index} {
    # CHAIN AS STITCHED
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set flops {}
    while {1} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            error "scan restitch: chain $index has [llength $loads] continuations after [llength $flops] flops"
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            break
        }
        lappend flops $object
        set net [[$object findITerm QN] getNet]
    }
    set tail_port [$block findBTerm scan_out\[$index\]]
    if {[$object getName] ne [$tail_port getName]} {
        error "scan restitch: chain $index ends at [$object getName]"
    }

    # LEAVES
    # The early arrival is that of FF, where hold is judged.
    set leaves [dict create]
    foreach flop $flops {
        set clock_pin [get_pins [$flop getName]/CLK]
        set arrival [get_property $clock_pin arrival_min_rise]
        set leaf_driver ""
        foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf_driver [[$iterm getInst] getName]
            }
        }
        lassign [$flop getLocation] x y
        dict lappend leaves $leaf_driver [list $flop $x $y $arrival]
    }
    set groups {}
    dict for {leaf members} $leaves {
        set count [llength $members]
        set sum_x 0
        set sum_y 0
        set sum_arrival 0.0
        foreach member $members {
            lassign $member flop x y arrival
            incr sum_x $x
            incr sum_y $y
            set sum_arrival [expr {$sum_arrival + $arrival}]
        }
        lappend groups [list $members [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {$sum_arrival / $count}]]
    }
    set groups [lsort -real -decreasing -index 3 $groups]

    # NEW ORDER
    # Leaves are taken in runs that lie within the tolerance of the run's
    # first, from where the chain stands.
    set port_box [[lindex [[$block findBTerm scan_in\[$index\]] getBPins] 0] getBBox]
    set x [$port_box xMin]
    set y [$port_box yMin]
    set order {}
    while {[llength $groups]} {
        set first_arrival [lindex $groups 0 3]
        set run {}
        while {[llength $groups] && [lindex $groups 0 3] >= $first_arrival - $chain_arrival_tolerance} {
            lappend run [lindex $groups 0]
            set groups [lrange $groups 1 end]
        }
        foreach group [nearest_order $run $x $y] {
            set members [lmap member [lindex $group 0] { lrange $member 0 2 }]
            foreach member [nearest_order $members $x $y] {
                lappend order [lindex $member 0]
                lassign $member flop x y
            }
        }
    }

    # STITCH
    # The first flop takes the net that fed the old first one, behind the
    # port's buffer.
    set head [[[lindex $flops 0] findITerm SI] getNet]
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        set old [$scan_input getNet]
        $scan_input disconnect
        if {$old ne $head} {
            remove_dead_buffers $old
        }
    }
    set previous $head
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set old [$tail_port getNet]
    set driver ""
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]] && [[[$driver findITerm A] getNet] getName] ne [$previous getName]} {
        set port_input [$driver findITerm A]
        set dead [$port_input getNet]
        $port_input disconnect
        $port_input connect $previous
        remove_dead_buffers $dead
    } elseif {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        $tail_port disconnect
        $tail_port connect $previous
        remove_dead_buffers $old
    }
    puts "scan chain $index: [llength $order] flops in [dict size $leaves] leaves, stitched again by clock arrival"
}
