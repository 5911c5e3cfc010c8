source flow/pins.tcl
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set tile_master [[ord::get_db] findMaster gtl_tile]

# Height of a tile pin's centre within the tile.
proc tile_pin_y {master name} {
    set box [[lindex [[$master findMTerm $name] getMPins] 0] getBBox]
    ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]
}

# NORTH EDGE
# The decision on the west half, clock and core reset at the centre, AXI4-Lite
# on the east half.
set axi_ports [lsort [lmap port [get_ports s_axi_*] { get_full_name $port }]]
set axi_bits {}
foreach name [lsort -unique [regsub -all {\[[0-9]+\]} $axi_ports {}]] {
    lappend axi_bits {*}[bus_bits $name]
}
set centre [expr {$die_width / 2}]
spread_pins [list [concat dec_valid dec_final_or [bus_bits dec_algo]]] 0 $north_layer $die_height $core_margin [expr {$centre - 10}]
spread_pins [list [list clk rst_n]] 0 $north_layer $die_height [expr {$centre - 1}] [expr {$centre + 1}]
spread_pins [list $axi_bits] 0 $north_layer $die_height [expr {$centre + 10}] [expr {$die_width - $core_margin}]

# SOUTH EDGE
# A tile's scan pins sit at its north-east corner, so each column's chains
# leave the die under the channel east of that column (the east strip for the
# last column) and run down it. The top's own chains start low in the strips
# and end in the north strip, so each leaves beside its band: the west band's
# chain and the scan controls in the west strip, the middle band's in the
# middle channel, the AXI chain in the next channel and the east band's in the
# east strip.
set scan_in [bus_bits scan_in]
set scan_out [bus_bits scan_out]
proc chain_ports {chain} {
    list [lindex $::scan_in $chain] [lindex $::scan_out $chain]
}
set tile_left [ord::dbu_to_microns [lindex [[[ord::get_db_block] findInst u_tile_0] getLocation] 0]]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set top_chains {0 {} 1 33 2 35 3 34}
for {set column 0} {$column < 4} {incr column} {
    set ports {}
    foreach tile [list $column [expr {$column + 4}]] {
        lappend ports {*}[lrange $scan_in [expr {4 * $tile}] [expr {4 * $tile + 3}]] \
            {*}[lrange $scan_out [expr {4 * $tile}] [expr {4 * $tile + 3}]]
    }
    foreach chain [dict get $top_chains $column] {
        lappend ports {*}[chain_ports $chain]
    }
    set from [expr {$tile_left + $column * $column_step + $tile_width}]
    set to [expr {$column < 3 ? $from + $column_step - $tile_width : $die_width - $core_margin}]
    spread_pins [list $ports] 0 $south_layer 0 $from $to
}
spread_pins [list [concat scan_en test_mode [chain_ports 32]]] 0 $south_layer 0 $core_margin $tile_left

# READOUT BANDS
# Each row's readout pins sit at the heights of its tiles' readout pins, so that
# the edge stages join the tiles with straight wires.
set row_y [list [ord::dbu_to_microns [lindex [[[ord::get_db_block] findInst u_tile_0] getLocation] 1]] \
                [ord::dbu_to_microns [lindex [[[ord::get_db_block] findInst u_tile_4] getLocation] 1]]]
set ro_in [bus_bits ro_in]
set ro_out [bus_bits ro_out]
set tile_bits 192
foreach row {0 1} {
    for {set bit 0} {$bit < $tile_bits} {incr bit} {
        set y [expr {[lindex $row_y $row] + [tile_pin_y $tile_master ro_in\[$bit\]]}]
        set top_bit [expr {$row * $tile_bits + $bit}]
        place_pin -pin_name [lindex $ro_in $top_bit] -layer $side_layer -location [list 0 $y] -force_to_die_boundary
        place_pin -pin_name [lindex $ro_out $top_bit] -layer $side_layer -location [list $die_width $y] -force_to_die_boundary
    }
}

# OBJECTS
# West edge, above row 0's readout band.
set band_top [expr {[lindex $row_y 0] + [tile_pin_y $tile_master ro_in\[[expr {$tile_bits - 1}]\]]}]
set object_ports [concat obj_valid [bus_bits obj_type] [bus_bits obj_data]]
set first [track [expr {$band_top + 4.0}] 0.012 0.048]
set index 0
foreach port $object_ports {
    place_pin -pin_name $port -layer $side_layer -location [list 0 [expr {$first + $index * $object_step * 0.048}]] -force_to_die_boundary
    incr index
}
