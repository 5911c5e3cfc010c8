source flow/asap7.tcl
set_thread_count $::env(THREADS)
read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set mode $::env(MODE)

proc scan_flops {} {
    set flops {}
    foreach inst [$::block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc swap_scan_inputs {one other} {
    set first [$one findITerm SI]
    set second [$other findITerm SI]
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
    puts "swapped SI of [$one getName] and [$other getName]"
}

# The first scan flop whose SI a net reaches, through buffers and inverters.
proc next_scan_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match SDFH* $cell]} {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
        } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set flop [next_scan_flop [$output getNet]]
                    if {$flop ne ""} {
                        return $flop
                    }
                }
            }
        }
    }
    return ""
}

proc chain_flops {port} {
    set flops {}
    set net [[$::block findBTerm $port] getNet]
    while {[set flop [next_scan_flop $net]] ne ""} {
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    return $flops
}

# Gives each flop of the list the SI net that the next one had, and the last
# the first one's, which takes a flop out of one place of a chain and puts it
# in another.
proc rotate_scan_inputs {flops} {
    set nets [lmap flop $flops {[$flop findITerm SI] getNet}]
    foreach flop $flops net [concat [lrange $nets 1 end] [lindex $nets 0]] {
        set pin [$flop findITerm SI]
        $pin disconnect
        $pin connect $net
    }
}

proc is_mask_flop {inst} {
    string match {u_config_bus.*_mask\\\[*} [$inst getName]
}

# Moves a port's pin to the middle of the south edge, on the same layer.
proc move_pin_south {name} {
    set port [$::block findBTerm $name]
    set pin [lindex [$port getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box dx]
    set depth [$box dy]
    odb::dbBPin_destroy $pin
    set x [expr {[[$::block getDieArea] dx] / 2}]
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $depth
    $pin setPlacementStatus PLACED
    puts "moved $name to the south edge"
}

switch $mode {
    tile {
        # A pin on the wrong side, one SI connection swapped across chains and
        # one signal wire on M7.
        move_pin_south cfg_sel
        set flops [scan_flops]
        swap_scan_inputs [lindex $flops 100] [lindex $flops 3000]
        set net [[[lindex $flops 0] findITerm QN] getNet]
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath [$tech findLayer M7] ROUTED
        $encoder addPoint 10000 10000
        $encoder addPoint 20000 10000
        $encoder end
        puts "added an M7 wire to [$net getName]"
    }
    top {
        # A channel over 12 um, a tile out of R0 and an AXI-domain flop swapped
        # into a core chain.
        set inst [$block findInst u_tile_5]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 6000}] $y
        $inst setPlacementStatus LOCKED
        set inst [$block findInst u_tile_2]
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus LOCKED
        set core {}
        set axi {}
        foreach flop [scan_flops] {
            if {[string match *axi* [$flop getName]] && $axi eq ""} {
                set axi $flop
            } elseif {[string match u_final_or* [$flop getName]] && $core eq ""} {
                set core $flop
            }
        }
        swap_scan_inputs $axi $core
        puts "moved u_tile_5 6 um east and turned u_tile_2 to MX"
    }
    eco {
        # On the ECO top: a core flop on the AXI-domain chain, the mask
        # registers split into two runs, and 100 cone cells under names that
        # no ECO rule knows.
        set core ""
        set axi ""
        foreach port [$block getBTerms] {
            if {![string match scan_in* [$port getName]]} {
                continue
            }
            set flops [chain_flops [$port getName]]
            set masks [lsearch -all [lmap flop $flops {is_mask_flop $flop}] 1]
            if {[llength $masks]} {
                set axi $flops
                set first_mask [lindex $masks 0]
                set middle [expr {$first_mask + [llength $masks] / 2}]
            } elseif {[llength $flops] > 200 && $core eq ""} {
                set core $flops
            }
        }
        if {$axi eq "" || $core eq ""} {
            error "no chain with the mask registers or no core chain"
        }

        # Flop first_mask - 1 of the AXI-domain chain goes into the middle
        # of the mask run, and core flop 100 ahead of the chain's second flop.
        set moved [lindex $axi [expr {$first_mask - 1}]]
        rotate_scan_inputs [list [lindex $axi $first_mask] $moved [lindex $axi $middle]]
        puts "moved [$moved getName] between mask registers [[lindex $axi [expr {$middle - 1}]] getName] and [[lindex $axi $middle] getName]"
        set flop [lindex $core 100]
        rotate_scan_inputs [list [lindex $core 101] $flop [lindex $axi 1]]
        puts "moved core flop [$flop getName] behind [[lindex $axi 0] getName]"

        set renamed 0
        foreach inst [$block getInsts] {
            if {$renamed < 100 && [regexp {^eco_cell_(\d+)$} [$inst getName] -> index]} {
                $inst rename cone_$index
                incr renamed
            }
        }
        puts "renamed $renamed cone cells eco_cell_N to cone_N"
    }
    slvt {
        # Every RVT buffer, inverter and simple gate on its SLVT twin.
        set swapped 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|NAND|NOR|AND|OR|XOR|XNOR|AO|OA|AOI|OAI)\S*_ASAP7_75t_R$} $name]} {
                set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
                if {$twin ne "NULL"} {
                    $inst swapMaster $twin
                    incr swapped
                }
            }
        }
        puts "$swapped cells swapped to SLVT"
    }
    default {
        error "unknown MODE $mode"
    }
}
write_db $::env(OUT)
