# The bits of a bus port, lowest first, or the port itself.
proc bus_bits {name} {
    set width [llength [get_ports -quiet $name\[*\]]]
    if {$width == 0} {
        return [list $name]
    }
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits $name\[$bit\]
    }
    return $bits
}

proc track {position offset pitch} {
    expr {$offset + round(($position - $offset) / $pitch) * $pitch}
}

# Places groups of ports along the north or south edge between two x, evenly on
# whole M5 tracks, with a few empty places between groups.
proc spread_pins {groups gap layer y from to} {
    set places {}
    foreach group $groups {
        if {[llength $places]} {
            lappend places {*}[lrepeat $gap {}]
        }
        lappend places {*}$group
    }
    set pitch 0.048
    set offset 0.012
    set tracks [expr {int(($to - $from) / $pitch / max(1, [llength $places] - 1))}]
    set step [expr {$tracks * $pitch}]
    set first [track [expr {($from + $to - $step * ([llength $places] - 1)) / 2}] $offset $pitch]
    set index 0
    foreach port $places {
        if {$port ne ""} {
            place_pin -pin_name $port -layer $layer -location [list [expr {$first + $index * $step}] $y] -force_to_die_boundary
        }
        incr index
    }
}
