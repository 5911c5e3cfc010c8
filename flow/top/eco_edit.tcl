set stage_corners {SS FF}
source flow/top/setup.tcl
source tools/eco_hooks.tcl
source flow/scan.tcl
lappend auto_path $::env(TCLLIB)
package require json
read_db $::env(ECO_START)
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]

set channel [open $::env(ECO_EDITS)]
set edits [json::json2dict [read $channel]]
close $channel
foreach kind {changed_outputs changed_enables} {
    if {[llength [dict get $edits $kind]]} {
        error "eco: $kind is not empty, and this stage changes registers only"
    }
}

# SETTINGS
set pull_limit 12
set tap_buffer BUFx2_ASAP7_75t_R
set enable_buffer BUFx4_ASAP7_75t_R
set tap_fanout 8
set tap_uses 4
set clock_leaf_buffer BUFx6f_ASAP7_75t_L
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_leaf_limit 16
set eco_bin 5.0                     ;# um, square
set eco_bin_share 0.3               ;# of a bin's free area, for new cells
set busy_layers {M2 M3}
set busy_limit 0.45                 ;# share of a bin's tracks in use that leaves no room

# FILL
# Every filler is taken out for the ECO and put back by name in the finish,
# except where a new cell now stands.
set fill_file $build_dir/eco_fill.txt
set channel [open $fill_file w]
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lassign [$inst getLocation] x y
        puts $channel [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
        odb::dbInst_destroy $inst
        incr fillers
    }
}
close $channel
puts "eco: $fillers fillers taken out"

global_route -start_incremental

# START CELLS
foreach inst [$block getInsts] {
    set start_cell([$inst getName]) 1
}
set channel [open $build_dir/eco_nets.txt w]
set start_pins [dict create]
foreach net [$block getNets] {
    puts $channel [$net getName]
    dict set start_pins [$net getName] [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
close $channel
set touched_nets {}

# LEAVES
# A cone input maps to the net that the start layout already has for it. An
# input port is read behind its port buffer.
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

proc pin_net {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name in the start layout"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco_pin_net_$::pin_net_count]
        incr ::pin_net_count
        $iterm connect $net
    }
    return $net
}
set pin_net_count 0

set tie_count 0
proc tie_net {value} {
    set master [$::db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
    set inst [odb::dbInst_create $::block $master eco_tie_$::tie_count]
    set net [odb::dbNet_create $::block eco_tie_net_$::tie_count]
    incr ::tie_count
    [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
    return $net
}

# A start net that the new logic reads feeds it through a buffer of its own
# beside the net's driver, so that the start net gains one small load and its
# own paths keep their timing. Every net inside an old cone is tapped, and a
# register's output only where it reaches a tile or many loads, or the new
# logic reads it more than a few times; elsewhere it feeds the new logic
# directly.
set tap_count 0
proc broadcast {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
            if {[[[$iterm getInst] getMaster] isBlock]} {
                return 1
            }
        }
    }
    expr {$loads > $::tap_fanout}
}
proc tap {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set inst [odb::dbInst_create $::block [$::db findMaster $::tap_buffer] eco_tap_$::tap_count]
    set output [odb::dbNet_create $::block eco_tap_net_$::tap_count]
    incr ::tap_count
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    if {$driver ne ""} {
        set ::position($inst) [$driver getLocation]
    } else {
        set port [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
        set box [$port getBBox]
        set ::position($inst) [list [$box xMin] [$box yMin]]
    }
    set ::isolation_tap($inst) 1
    return $output
}

set leaf_uses [dict create]
foreach cell [dict get $edits cells] {
    dict for {pin name} [dict get $cell inputs] {
        dict incr leaf_uses $name
    }
}
foreach register [dict get $edits new_registers] {
    dict incr leaf_uses [dict get $register d]
}

set net_count 0
proc eco_net {name} {
    global net_map edits
    if {[info exists net_map($name)]} {
        return $net_map($name)
    }
    set leaves [dict get $edits nets]
    if {[dict exists $leaves $name]} {
        set leaf [dict get $leaves $name]
        if {[dict exists $leaf register]} {
            set net [pin_net [dict get $leaf register] [dict get $leaf pin]]
        } elseif {[dict exists $leaf port]} {
            set net [port_net [dict get $leaf port]]
        } elseif {[dict exists $leaf const]} {
            set net [tie_net [dict get $leaf const]]
        } elseif {[dict exists $leaf macro]} {
            set net [pin_net [dict get $leaf macro] [dict get $leaf pin]]
        } elseif {[dict exists $leaf clock_gate]} {
            set net [pin_net [dict get $leaf clock_gate] [dict get $leaf pin]]
        } elseif {[dict exists $leaf layout_net]} {
            set net [$::block findNet [dict get $leaf layout_net]]
            if {$net eq "NULL"} {
                error "eco: no net [dict get $leaf layout_net] in the start layout"
            }
        } else {
            error "eco: leaf $name has no known kind: $leaf"
        }
        if {[dict exists $leaf register] && ![info exists ::start_cell([layout_name [dict get $leaf register]])]} {
            set net_map($name) $net
            return $net
        }
        lappend ::touched_nets $net
        if {![dict exists $leaf register] || [broadcast $net] || [dict get $::leaf_uses $name] > $::tap_uses} {
            set net [tap $net]
        }
    } else {
        set net [odb::dbNet_create $::block eco_net_$::net_count]
        incr ::net_count
    }
    set net_map($name) $net
    return $net
}

# The layout keeps the brackets of a flattened register name escaped, as
# read from the netlist.
proc layout_name {name} {
    string map {[ \\[ ] \\]} $name
}

# NEW REGISTERS
# Scan flops from the start, as the flow makes them after its floorplan. Clock,
# scan enable and scan input are joined once they are placed.
set new_flops {}
foreach register [dict get $edits new_registers] {
    set cell [dict get $register cell]
    if {![regexp "^${plain_flop}_(.*)\$" $cell -> threshold]} {
        error "eco: new register [dict get $register name] is a $cell"
    }
    set inst [odb::dbInst_create $block [$db findMaster ${scan_flop}_$threshold] [layout_name [dict get $register name]]]
    lappend new_flops $inst
}

# CONES
set cell_count 0
set new_cells {}
foreach cell [dict get $edits cells] {
    set inst [odb::dbInst_create $block [$db findMaster [dict get $cell cell]] eco_cell_$cell_count]
    incr cell_count
    foreach direction {inputs outputs} {
        dict for {pin name} [dict get $cell $direction] {
            [$inst findITerm $pin] connect [eco_net $name]
        }
    }
    lappend new_cells $inst
}
foreach inst $new_flops register [dict get $edits new_registers] {
    [$inst findITerm D] connect [eco_net [dict get $register d]]
    pin_net [$inst getName] QN
}

# CHANGED REGISTERS
# Each takes its new cone, and the old cone, with its repair buffers, is
# removed as far as nothing else reads it.
proc sweep {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            return
        }
        lappend drivers $inst
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend ::removed_cells [$inst getName]
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        lappend ::touched_nets $input
        sweep $input
    }
}
set removed_cells {}
foreach register [dict get $edits changed_registers] {
    set inst [$block findInst [layout_name [dict get $register name]]]
    if {$inst eq "NULL"} {
        error "eco: changed register [dict get $register name] is not in the start layout"
    }
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net [dict get $register d]]
    sweep $old
}
puts "eco: [llength $new_flops] new flops, $cell_count cone cells, $tie_count ties,\
    [llength [dict get $edits changed_registers]] changed registers, [llength $removed_cells] cells removed"
set channel [open $report_dir/eco.removed.txt w]
puts $channel [join [lsort $removed_cells] \n]
close $channel

# PLACEMENT
# Each new cell starts at the mean of what it connects to, the start cells
# that drive or read its nets and the other new cells, and is then legalized
# into free sites with every start cell locked. Nets of many pins (write data,
# byte enables) pull nothing, since they would gather every mask flop at one
# place.
set new_insts {}
foreach inst [$block getInsts] {
    if {![info exists start_cell([$inst getName])]} {
        lappend new_insts $inst
    }
}
proc anchors {net} {
    set points {}
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![info exists ::start_cell([$inst getName])]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {[$iterm isOutputSignal]} {
            lappend points [list $x $y]
        } else {
            lappend loads [list $x $y]
        }
    }
    if {[llength $loads] <= 8} {
        lappend points {*}$loads
    }
    return $points
}
foreach inst $new_insts {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend nets $net
        }
    }
    set cell_nets($inst) {}
    foreach net [lsort -unique $nets] {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= $pull_limit} {
            lappend cell_nets($inst) $net
        }
    }
}
foreach inst $new_insts {
    foreach net $cell_nets($inst) {
        if {![info exists net_anchors($net)]} {
            set net_anchors($net) [anchors $net]
            set net_cells($net) {}
        }
        lappend net_cells($net) $inst
    }
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_insts {
        if {[info exists isolation_tap($inst)]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set weight 0
        foreach net $cell_nets($inst) {
            set points $net_anchors($net)
            foreach other $net_cells($net) {
                if {$other ne $inst && [info exists position($other)]} {
                    lappend points $position($other)
                }
            }
            if {[llength $points]} {
                set net_x 0.0
                set net_y 0.0
                foreach point $points {
                    set net_x [expr {$net_x + [lindex $point 0]}]
                    set net_y [expr {$net_y + [lindex $point 1]}]
                }
                set sum_x [expr {$sum_x + $net_x / [llength $points]}]
                set sum_y [expr {$sum_y + $net_y / [llength $points]}]
                incr weight
            }
        }
        if {$weight} {
            set position($inst) [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
        }
    }
}
set die [$block getDieArea]
set strip_y [expr {[$die yMax] - [ord::microns_to_dbu [expr {$core_margin + $north_strip / 2}]]}]
foreach inst $new_insts {
    if {![info exists position($inst)]} {
        set position($inst) [list [expr {([$die xMin] + [$die xMax]) / 2}] $strip_y]
    }
}

# SPREADING
# The mean places crowd the middle of the strip, where the start layout is
# densest, and the wires of a crowded patch make the router move many of
# their neighbours. Each new cell therefore takes the nearest bin of the
# core that still has room, filled to a share of its free area, before
# legalization.
set bin [ord::microns_to_dbu $eco_bin]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![info exists start_cell([$inst getName])]} {
        continue
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= ([$box xMax] - 1) / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= ([$box yMax] - 1) / $bin} {incr y} {
            set overlap [expr {(min([$box xMax], ($x + 1) * $bin) - max([$box xMin], $x * $bin))
                * double(min([$box yMax], ($y + 1) * $bin) - max([$box yMin], $y * $bin))}]
            if {[info exists used($x,$y)]} {
                set used($x,$y) [expr {$used($x,$y) + $overlap}]
            } else {
                set used($x,$y) $overlap
            }
        }
    }
}
# Wire on the lower signal layers takes room too: a new cell under busy M2
# and M3 tracks makes the router move the wires that pass over it.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni $busy_layers} {
            continue
        }
        set box [$shape getBox]
        set key [[$shape getTechLayer] getName],[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]
        if {[info exists track_use($key)]} {
            set track_use($key) [expr {$track_use($key) + max([$box dx], [$box dy])}]
        } else {
            set track_use($key) [expr {max([$box dx], [$box dy])}]
        }
    }
}
proc bin_room {x y} {
    global bin core used eco_bin_share room track_use busy_layers busy_limit
    if {![info exists room($x,$y)]} {
        set width [expr {min([$core xMax], ($x + 1) * $bin) - max([$core xMin], $x * $bin)}]
        set height [expr {min([$core yMax], ($y + 1) * $bin) - max([$core yMin], $y * $bin)}]
        set free [expr {max(0, $width) * double(max(0, $height)) - ([info exists used($x,$y)] ? $used($x,$y) : 0)}]
        set busy 0.0
        foreach layer $busy_layers {
            set pitch [[[$::db getTech] findLayer $layer] getPitch]
            set length [expr {[info exists track_use($layer,$x,$y)] ? $track_use($layer,$x,$y) : 0}]
            set busy [expr {max($busy, $length * double($pitch) / ($bin * double($bin)))}]
        }
        set room($x,$y) [expr {$eco_bin_share * max(0.0, $free) * max(0.0, 1.0 - $busy / $busy_limit)}]
    }
    return $room($x,$y)
}
set order {}
foreach inst $new_insts {
    lappend order [list $inst [expr {[[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]]
}
foreach item [lsort -real -decreasing -index 1 $order] {
    lassign $item inst area
    lassign $position($inst) x y
    set home_x [expr {int($x) / $bin}]
    set home_y [expr {int($y) / $bin}]
    set found 0
    for {set reach 0} {!$found && $reach < 40} {incr reach} {
        for {set dx -$reach} {!$found && $dx <= $reach} {incr dx} {
            set dy_room [expr {$reach - abs($dx)}]
            foreach dy [lsort -unique [list $dy_room [expr {-$dy_room}]]] {
                if {[bin_room [expr {$home_x + $dx}] [expr {$home_y + $dy}]] >= $area} {
                    set bin_x [expr {$home_x + $dx}]
                    set bin_y [expr {$home_y + $dy}]
                    set found 1
                    break
                }
            }
        }
    }
    if {!$found} {
        error "eco: no room near [$inst getName]"
    }
    set room($bin_x,$bin_y) [expr {$room($bin_x,$bin_y) - $area}]
    if {$bin_x != $home_x || $bin_y != $home_y} {
        set x [expr {($bin_x + 0.5) * $bin}]
        set y [expr {($bin_y + 0.5) * $bin}]
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}
set held_status [dict create]
foreach inst [$block getInsts] {
    if {[info exists start_cell([$inst getName])]} {
        dict set held_status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
puts "eco: [llength $new_insts] new cells placed"

# CLOCK AND SCAN ENABLE
# Each new flop is grouped with the nearest start flop that the core clock
# reaches through buffers alone. Every group gets leaf buffers of its own, so
# that the leaves of release 1.0 keep their loads, slews and arrivals.
proc ungated_core {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        foreach port [$net getBTerms] {
            return [expr {[$port getName] eq "clk"}]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set iterm [[$driver getInst] findITerm A]
    }
}
set leaf_flops {}
foreach inst [$block getInsts] {
    if {[info exists start_cell([$inst getName])] && [string match ${scan_flop}_* [[$inst getMaster] getName]]
            && [ungated_core [$inst findITerm CLK]]} {
        lappend leaf_flops $inst
    }
}
# Each group's root buffer hangs two buffers above the nearest start flop,
# so that the new flops see as many tree stages as their neighbours.
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc tree_parent {flop} {
    set anchor [driver_inst [[$flop findITerm CLK] getNet]]
    set net [[$anchor findITerm A] getNet]
    set upper [driver_inst $net]
    if {$upper ne "" && [regexp {^BUF} [[$upper getMaster] getName]]} {
        set anchor $upper
        set net [[$upper findITerm A] getNet]
    }
    return [list $net $anchor]
}
set clock_groups [dict create]
set clock_anchors [dict create]
foreach inst $new_flops {
    lassign [$inst getLocation] x y
    set best ""
    foreach flop $leaf_flops {
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    lassign [tree_parent $best] parent anchor
    dict set clock_anchors $parent $anchor
    dict lappend clock_groups $parent [list $inst $x $y]
}

# The new flops share one scan enable net, tapped from the start flop nearest
# to their middle, so that only one start net gains a pin.
set sum_x 0.0
set sum_y 0.0
foreach inst $new_flops {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x / double([llength $new_flops])}]
    set sum_y [expr {$sum_y + $y / double([llength $new_flops])}]
}
set best ""
foreach flop $leaf_flops {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $sum_x) + abs($flop_y - $sum_y)}]
    if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
    }
}
set enable_net [[$best findITerm SE] getNet]
set enable_tap [odb::dbInst_create $block [$db findMaster $enable_buffer] eco_tap_$tap_count]
set enable_output [odb::dbNet_create $block eco_tap_net_$tap_count]
incr tap_count
[$enable_tap findITerm A] connect $enable_net
[$enable_tap findITerm Y] connect $enable_output
$enable_tap setLocation {*}[$best getLocation]
$enable_tap setPlacementStatus PLACED
foreach inst $new_flops {
    [$inst findITerm SE] connect $enable_output
}
lappend touched_nets $enable_net
# The leaf buffers of a group hang on one root buffer placed beside the tree
# buffer that it mirrors. Its small input and short stub leave the start
# tree's loads, and so the arrivals under that net, almost as they were.
set clock_count 0
set root_count 0
dict for {parent members} $clock_groups {
    set root [odb::dbInst_create $block [$db findMaster $clock_root_buffer] eco_clkroot_$root_count]
    set root_net [odb::dbNet_create $block eco_clkroot_net_$root_count]
    $root_net setSigType CLOCK
    incr root_count
    [$root findITerm A] connect $parent
    [$root findITerm Y] connect $root_net
    $root setLocation {*}[[dict get $clock_anchors $parent] getLocation]
    $root setPlacementStatus PLACED
    set members [lsort -integer -index 1 $members]
    set chunks [expr {int(ceil([llength $members] / double($clock_leaf_limit)))}]
    set per_chunk [expr {int(ceil([llength $members] / double($chunks)))}]
    for {set first 0} {$first < [llength $members]} {incr first $per_chunk} {
        set chunk [lrange $members $first [expr {$first + $per_chunk - 1}]]
        set buffer [odb::dbInst_create $block [$db findMaster $clock_leaf_buffer] eco_clkbuf_$clock_count]
        set net [odb::dbNet_create $block eco_clknet_$clock_count]
        $net setSigType CLOCK
        incr clock_count
        [$buffer findITerm A] connect $root_net
        [$buffer findITerm Y] connect $net
        set sum_x 0.0
        set sum_y 0.0
        foreach member $chunk {
            [[lindex $member 0] findITerm CLK] connect $net
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            set sum_y [expr {$sum_y + [lindex $member 2]}]
        }
        $buffer setLocation [expr {round($sum_x / [llength $chunk])}] [expr {round($sum_y / [llength $chunk])}]
        $buffer setPlacementStatus PLACED
    }
    lappend touched_nets $parent
}
detailed_placement
puts "eco: new flops on $clock_count leaf buffers of their own under $root_count root buffers on nets of the core clock tree"

# SCAN CHAIN
# The new flops go into the top's shortest chain just ahead of its last flop,
# which stays the flop that drives scan_out, so that the port's register and
# its clock arrival are those of release 1.0. The new flops are taken by clock
# leaf, so that most hops stay on one leaf net, with the leaves in a loop that
# leaves the last flop's place westward along the upper half of the strip and
# comes back along the lower half.
# The top's chains are traced from scan_in to scan_out through buffers, and
# their lengths logged as the flow's stitch step logs them.
proc chain_hop {net depth} {
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
            return [list port [$port getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list flop $inst]
        }
        if {$depth > 0 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set hop [chain_hop [$output getNet] [expr {$depth - 1}]]
                    if {[llength $hop]} {
                        return $hop
                    }
                }
            }
        }
    }
    return {}
}
# The flop that ends a chain.
proc chain_last {index} {
    set net [[$::block findBTerm scan_in\[$index\]] getNet]
    set last ""
    while {1} {
        set hop [chain_hop $net 64]
        if {![llength $hop]} {
            error "eco: scan chain $index breaks after [$last getName]"
        }
        if {[lindex $hop 0] eq "port"} {
            return $last
        }
        set last [lindex $hop 1]
        set net [[$last findITerm QN] getNet]
    }
}
set chain_index [expr {$chain_first + $chain_count - 1}]
set last_flop [chain_last $chain_index]
lassign [$last_flop getLocation] last_x last_y
set leaves [dict create]
foreach inst $new_flops {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
}
set upper {}
set lower {}
set middle_y 0.0
foreach inst $new_flops {
    set middle_y [expr {$middle_y + [lindex [$inst getLocation] 1] / double([llength $new_flops])}]
}
dict for {net members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set distance [expr {abs($centre_x - $last_x)}]
    if {$sum_y / [llength $members] >= $middle_y} {
        lappend upper [list $members $distance]
    } else {
        lappend lower [list $members $distance]
    }
}
set order {}
foreach group [concat [lsort -real -index 1 $upper] [lsort -real -decreasing -index 1 $lower]] {
    set members {}
    foreach inst [lindex $group 0] {
        lassign [$inst getLocation] x y
        lappend members [list $inst $x $y]
    }
    foreach flop [serpentine $members [ord::microns_to_dbu $chain_sweep_height]] {
        lappend order [lindex $flop 0]
    }
}
set rejoin [$last_flop findITerm SI]
set chain_tail [$rejoin getNet]
set previous $chain_tail
foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
}
$rejoin disconnect
$rejoin connect $previous
lappend touched_nets $chain_tail $previous
set channel [open $build_dir/eco_chain.txt w]
puts $channel [$chain_tail getName]
close $channel

# The top's chains are traced from scan_in to scan_out through buffers, and
# their lengths logged as the flow's stitch step logs them.
for {set index $chain_first} {$index < $chain_first + $chain_count} {incr index} {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set length 0
    while {1} {
        set hop [chain_hop $net 64]
        if {![llength $hop]} {
            error "eco: scan chain $index breaks after $length flops"
        }
        if {[lindex $hop 0] eq "port"} {
            break
        }
        incr length
        set net [[[lindex $hop 1] findITerm QN] getNet]
    }
    if {[lindex $hop 1] ne "scan_out\[$index\]"} {
        error "eco: scan chain $index ends at [lindex $hop 1]"
    }
    puts "scan chain $index: $length flops"
}

# REROUTED NETS
# A start net that lost a pin loses its wires and is routed again. One that
# only gained pins keeps them, and the router joins the new pins to it.
proc keeps_start_pins {net} {
    foreach pin [dict get $::start_pins [$net getName]] {
        set inst [$::block findInst [lindex $pin 0]]
        if {$inst eq "NULL" || [[$inst findITerm [lindex $pin 1]] getNet] ne $net} {
            return 0
        }
    }
    return 1
}
set rerouted 0
set extended 0
foreach net [lsort -unique $touched_nets] {
    if {[catch {$net getName}] || [$net getWire] eq "NULL"} {
        continue
    }
    if {[keeps_start_pins $net]} {
        incr extended
    } else {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: wires of $rerouted start nets taken out, $extended start nets keep theirs"
global_route -end_incremental -congestion_report_file $report_dir/eco.congestion.rpt

# REPAIR
# On the global routes, before any new wire is laid, so that weak gates on
# long new nets are sized and buffered. Every start cell and start net is
# dont_touch, except the net that now also feeds the first new scan flop, so
# repair changes new logic alone.
set new_cells {}
foreach inst [$block getInsts] {
    if {![info exists start_cell([$inst getName])]} {
        lappend new_cells [$inst getName]
    }
}
set channel [open $build_dir/eco_nets.txt]
set start_nets [dict create]
foreach name [split [string trim [read $channel]] \n] {
    dict set start_nets $name 1
}
close $channel
proc new_nets {} {
    set names {}
    foreach net [$::block getNets] {
        if {![dict exists $::start_nets [$net getName]] || $net eq $::chain_tail} {
            lappend names [$net getName]
        }
    }
    return $names
}
set new_nets [new_nets]
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $new_cells]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $new_nets]
estimate_parasitics -global_routing
read_built_sdc $flow_sdc $build_dir/logs/eco_edit.sdc.log
set unrepaired $report_dir/eco_edit.unrepaired.rpt
report_worst_slack -max -digits 1 > $unrepaired
report_checks -path_delay max -scenes SS -group_path_count 20 -format end -digits 1 >> $unrepaired
report_checks -path_delay max -scenes SS -fields {fanout cap slew} -digits 1 >> $unrepaired
# Sizing alone brings the new logic within the estimate's reach. Buffering
# at this point added some 470 buffers for start paths that the estimate reads
# worse than the extracted layout and that stay dont_touch anyway.
global_route -start_incremental
repair_timing -setup -sequence {size swap vt_swap}
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/eco.congestion.rpt
estimate_parasitics -global_routing

# LIMITS
# Slew and load limits are repaired before routing, on the nets that break
# them alone. A start net that new logic loads past a limit is freed for it.
set limits_report $report_dir/eco_edit.limits.rpt
report_check_types -max_slew -max_capacitance -violators > $limits_report
set channel [open $limits_report]
set limit_nets {}
foreach line [split [read $channel] \n] {
    if {![string match "*VIOLATED*" $line]} {
        continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {[llength $pin]} {
        lappend limit_nets [get_full_name [get_nets -of_objects $pin]]
    }
}
close $channel
set limit_nets [lsort -unique $limit_nets]
puts "eco: [llength $limit_nets] nets over a slew or load limit before routing"
if {[llength $limit_nets]} {
    set_dont_touch [get_nets *]
    unset_dont_touch [get_nets $limit_nets]
    global_route -start_incremental
    repair_design
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/eco.congestion.rpt
    set_dont_touch [get_nets *]
    unset_dont_touch [get_nets [new_nets]]
    estimate_parasitics -global_routing
}
report_checks -path_delay max -scenes SS -through [get_pins eco_cell_*/*] -group_path_count 10 -format end -digits 1 \
    > $report_dir/eco_edit.timing.rpt

check_placement -verbose -report_file_name $report_dir/eco_edit.legal.rpt

set channel [open $build_dir/eco_status.txt w]
puts $channel $held_status
close $channel
write_db $build_dir/eco_edit.odb
