# SPARE CELLS
# A cluster is a fixed block of spare gates and flops a few rows high, with
# every input tied low by tie cells inside it and every output open. Names
# share one prefix, so that a later metal-only change can name them.

# Fixed cells and blocks, as {xmin ymin xmax ymax} in dbu, by row bottom.
proc spare_obstacles {block halo} {
    set obstacles [dict create]
    set rows [lsort -integer -unique [lmap row [$block getRows] { [$row getBBox] yMin }]]
    set base [lindex $rows 0]
    set pitch [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        set xmin [expr {[$box xMin] - $margin}]
        set xmax [expr {[$box xMax] + $margin}]
        set ymin [expr {[$box yMin] - $margin}]
        set ymax [expr {[$box yMax] + $margin}]
        set y [expr {$base + max(0, ($ymin - $base) / $pitch) * $pitch}]
        for {} {$y < $ymax} {incr y $pitch} {
            if {$y + $pitch > $ymin} {
                dict lappend obstacles $y [list $xmin $xmax]
            }
        }
    }
    return $obstacles
}

# Row segments as {xmin xmax orient}, by row bottom.
proc spare_rows {block} {
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $rows
}

# The first x at or right of x where a cell of width fits in the row,
# clear of obstacles, or "" when none does.
proc spare_fit {segments obstacles x width site} {
    foreach segment $segments {
        lassign $segment xmin xmax
        set start [expr {max($x, $xmin)}]
        set start [expr {$xmin + (($start - $xmin + $site - 1) / $site) * $site}]
        set moved 1
        while {$moved} {
            set moved 0
            foreach obstacle $obstacles {
                lassign $obstacle left right
                if {$start < $right && $start + $width > $left} {
                    set start [expr {$xmin + (($right - $xmin + $site - 1) / $site) * $site}]
                    set moved 1
                }
            }
        }
        if {$start + $width <= $xmax} {
            return $start
        }
    }
    return ""
}

# Places one cluster centred on (x, y) in microns and ties its inputs.
# contents is a list of master and count; returns the cluster's box in dbu.
proc place_spare_cluster {block index x y contents options} {
    dict with options {}
    set db [ord::get_db]
    set name [format "%sc%02d" $prefix $index]

    # CELLS
    set cells {}
    set inputs 0
    foreach {master_name count} $contents {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set kind [regsub {_ASAP7_75t_.*$} $master_name {}]
        for {set i 0} {$i < $count} {incr i} {
            lappend cells [list ${name}_${kind}_$i $master]
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {INPUT INOUT}} {
                incr inputs $count
            }
        }
    }
    set tie_master [$db findMaster $tie]
    set tie_kind [regsub {_ASAP7_75t_.*$} $tie {}]
    set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
    for {set i 0} {$i < $ties} {incr i} {
        lappend cells [list ${name}_${tie_kind}_$i $tie_master]
    }

    # ROWS
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set gap [expr {$gap_sites * $site_width}]
    set total 0
    foreach cell $cells {
        incr total [expr {[[lindex $cell 1] getWidth] + $gap}]
    }
    set line_count [expr {max(1, int(ceil($total / double([ord::microns_to_dbu $row_width]))))}]
    set line_width [expr {int(ceil($total / double($line_count)))}]
    set rows [spare_rows $block]
    set obstacles [spare_obstacles $block [ord::microns_to_dbu $halo]]
    set bottom [expr {[ord::microns_to_dbu $y] - $line_count * $row_height / 2}]
    set first ""
    foreach row_y [lsort -integer [dict keys $rows]] {
        if {$first eq "" || abs($row_y - $bottom) < abs($first - $bottom)} {
            set first $row_y
        }
    }
    set left [expr {[ord::microns_to_dbu $x] - $line_width / 2}]

    # PLACEMENT
    set line 0
    set used 0
    set cursor $left
    set placed {}
    foreach cell $cells {
        lassign $cell inst_name master
        set width [$master getWidth]
        while 1 {
            set row_y [expr {$first + $line * $row_height}]
            if {![dict exists $rows $row_y]} {
                error "spares: cluster $name runs out of rows at y [ord::dbu_to_microns $row_y]"
            }
            set segments [dict get $rows $row_y]
            set taken [expr {[dict exists $obstacles $row_y] ? [dict get $obstacles $row_y] : {}}]
            set cell_x [spare_fit $segments $taken $cursor $width $site_width]
            if {$used < $line_width && $cell_x ne "" && $cell_x + $width <= $left + 2 * $line_width} {
                break
            }
            incr line
            set used 0
            set cursor $left
            if {$line > 2 * $line_count} {
                error "spares: cluster $name does not fit at ($x, $y)"
            }
        }
        set inst [odb::dbInst_create $block $master $inst_name]
        set orient [lindex [lindex $segments 0] 2]
        $inst setOrient $orient
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus FIRM
        lappend placed $inst
        set cursor [expr {$cell_x + $width + $gap}]
        incr used [expr {$width + $gap}]
    }

    # TIES
    set tie_insts [lrange $placed end-[expr {$ties - 1}] end]
    set per_tie [expr {($inputs + $ties - 1) / $ties}]
    set tie_index 0
    set loads 0
    set net ""
    foreach inst [lrange $placed 0 end-$ties] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {$net eq "" || $loads == $per_tie} {
                set tie_inst [lindex $tie_insts $tie_index]
                set net [odb::dbNet_create $block ${name}_tie_$tie_index]
                [$tie_inst findITerm $tie_pin] connect $net
                incr tie_index
                set loads 0
            }
            $iterm connect $net
            incr loads
        }
    }

    # BOX
    set box [list]
    foreach inst $placed {
        set bbox [$inst getBBox]
        if {$box eq ""} {
            set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        } else {
            lassign $box xmin ymin xmax ymax
            set box [list [expr {min($xmin, [$bbox xMin])}] [expr {min($ymin, [$bbox yMin])}] \
                [expr {max($xmax, [$bbox xMax])}] [expr {max($ymax, [$bbox yMax])}]]
        }
    }
    return $box
}

# Fails when a cluster's box meets a keep-out, both {xmin ymin xmax ymax}
# in microns.
proc check_spare_keepouts {boxes keepouts} {
    foreach box $boxes {
        lassign [lmap v $box { ord::dbu_to_microns $v }] xmin ymin xmax ymax
        foreach keepout $keepouts {
            lassign $keepout name kxmin kymin kxmax kymax
            if {$xmin < $kxmax && $xmax > $kxmin && $ymin < $kymax && $ymax > $kymin} {
                error "spares: cluster at ($xmin, $ymin) meets the keep-out of the $name"
            }
        }
    }
}

# Dont_touch on the spare gates and ties, so that repair leaves them as
# placed. The flops stay free, because the tree builder stops on a
# dont_touch register.
proc protect_spares {block prefix} {
    set count 0
    foreach inst [$block getInsts] {
        if {[string match ${prefix}* [$inst getName]] && ![[$inst getMaster] isSequential]} {
            set_dont_touch [get_cells [$inst getName]]
            incr count
        }
    }
    foreach net [$block getNets] {
        if {[string match ${prefix}* [$net getName]]} {
            set_dont_touch [get_nets [$net getName]]
        }
    }
    return $count
}
