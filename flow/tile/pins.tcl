source flow/pins.tcl
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# NORTH EDGE
# West to east: configuration, the lower object half, clock, reset and
# algorithm bits in the middle, the upper object half, test.
set object_bits [bus_bits obj_data]
set half [expr {[llength $object_bits] / 2}]
set north_groups [list \
    [concat cfg_sel cfg_write [bus_bits cfg_addr] [bus_bits cfg_wstrb] [bus_bits cfg_wdata] [bus_bits cfg_rdata]] \
    [lrange $object_bits 0 $half-1] \
    [concat clk rst_n obj_valid [bus_bits obj_type] alg_valid [bus_bits alg_bits]] \
    [lrange $object_bits $half end] \
    [concat scan_en test_mode [bus_bits scan_in] [bus_bits scan_out]]]
spread_pins $north_groups $north_group_gap $north_layer $die_height $core_margin [expr {$die_width - $core_margin}]

# READOUT BAND
# ro_in[i] and ro_out[i] sit at the same height, so that neighbouring tiles join
# with straight wires across the channel.
set side_pitch 0.048
set bottom [track $readout_bottom 0.012 $side_pitch]
set bit 0
foreach in_port [bus_bits ro_in] out_port [bus_bits ro_out] {
    set y [expr {$bottom + $bit * $readout_step * $side_pitch}]
    place_pin -pin_name $in_port -layer $side_layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $out_port -layer $side_layer -location [list $die_width $y] -force_to_die_boundary
    incr bit
}
