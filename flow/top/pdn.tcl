# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# The C4 array is centred on the die. Under every column of pads run four M9
# straps, VSS, VDD, VSS, VDD, one bump step apart, so that each pad covers two
# straps of its own net whichever net it carries. M8 does the same under every
# row of pads.
set bumps [bump_sites $die_width $die_height]
set bump_columns [llength [lsort -unique -real [lmap site $bumps { lindex $site 0 }]]]
set bump_rows [llength [lsort -unique -real [lmap site $bumps { lindex $site 1 }]]]
lassign [lindex $bumps 0] bump_x0 bump_y0
set strap_first [expr {-1.5 * $bump_step}]
puts [format "bumps: %d x %d from (%.3f, %.3f) at %.1f um" $bump_columns $bump_rows $bump_x0 $bump_y0 $bump_pitch]

# CORE GRID
# Rails and M5/M6 straps as in the tile feed the top's own cells. M7 runs across
# the die at a pitch that divides the column step, so that it crosses every
# tile's M6 pins at the same places in the tile's own coordinates.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
foreach pair {0 2} {
    add_pdn_stripe -grid core -layer M8 -width $bump_width -spacing [expr {$bump_step - $bump_width}] -pitch $bump_pitch \
        -offset [expr {$bump_y0 + $strap_first + $pair * $bump_step - $core_margin}] -number_of_straps $bump_rows
    add_pdn_stripe -grid core -layer M9 -width $bump_width -spacing [expr {$bump_step - $bump_width}] -pitch $bump_pitch \
        -offset [expr {$bump_x0 + $strap_first + $pair * $bump_step - $core_margin}] -number_of_straps $bump_columns
}

# MARGINS
# The margins west and east of the tile columns hold the readout edge
# registers and their clock buffers, and are fed from one side only. Sign-off
# read 1.34% there on VDD against 0.77% in the channels and strips, most of it
# along the margin's one pair of M5 and of M7 straps. Each margin gets a
# second pair of both next to the tiles' halo. The pattern's own M7 pair in
# the west margin then gives way, so that margin gets another M7 pair one
# pair width in from the core's edge.
set margin_pair [expr {2 * $m7_width + $m7_spacing}]
set west_inner [grid_down [expr {$tiles_x - $tile_halo - $margin_pair - $margin_gap}] $grid_x]
set west_outer [grid_up [expr {$core_margin + $margin_pair}] $grid_x]
set east_inner [grid_up [expr {$tiles_x + 3 * $column_step + $tile_width + $tile_halo + $margin_gap}] $grid_x]
foreach x [list $west_inner $east_inner] {
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $strap_pitch \
        -offset [expr {$x - $core_margin}] -number_of_straps 1
}
foreach x [list $west_outer $west_inner $east_inner] {
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
        -offset [expr {$x - $core_margin}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's via arrays between M6 and M7 and between M8 and M9 break the cut
# spacing rules, so their cut pitch is widened.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells gtl_tile -halo $tile_halo
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
pdngen
