source flow/top/setup.tcl

# NETLIST
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $tile_dir/gtl_tile.lef
read_verilog $build_dir/synth/$design.v
link_design $design
read_checked_sdc $flow_sdc $build_dir/logs/floorplan.sdc.log
source $rc_script
set_dont_use $dont_use

# SCAN FLOPS
# The same swap as in the tile. The reset synchronizers are DFFASRHQNx1 and
# stay off the chains.
source flow/tile/scan_swap.tcl

# RESET BYPASS
# Each reset synchronizer selects its test bypass with an instantiated
# inverter and OA22. Repair must keep them as drawn, so that a constant
# test_mode blocks the raw reset at one gate input.
set bypass_cells [get_cells -hierarchical {*_reset_sync.u_bypass_*}]
if {[llength $bypass_cells] != 4} {
    error "reset bypass: [llength $bypass_cells] cells found where 4 are instantiated"
}
set_dont_touch $bypass_cells

# OUTLINE
# Two rows of four tiles between the strips, the steps on the track grid.
set tile_master [[ord::get_db] findMaster gtl_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set column_step [grid_down [expr {$tile_width + $channel}] $grid_x]
set row_step [grid_down [expr {$tile_height + $channel}] $grid_y]
set tiles_x [grid_up [expr {$core_margin + $west_strip}] $grid_x]
set tiles_y [grid_up [expr {$core_margin + $south_strip}] $grid_y]
set die_width [grid_up [expr {$tiles_x + 3 * $column_step + $tile_width + $east_strip + $core_margin}] $grid_x]
set die_height [grid_up [expr {$tiles_y + $row_step + $tile_height + $north_strip + $core_margin}] $grid_y]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "outline: die %.3f x %.3f um, channels %.3f um across and %.3f um between the rows" \
    $die_width $die_height [expr {$column_step - $tile_width}] [expr {$row_step - $tile_height}]]

# TILES
# Tile k sits in row k / 4 (row 0 to the north) and column k % 4, in R0.
for {set tile 0} {$tile < 8} {incr tile} {
    set x [expr {$tiles_x + ($tile % 4) * $column_step}]
    set y [expr {$tiles_y + (1 - $tile / 4) * $row_step}]
    place_macro -macro_name u_tile_$tile -location [list $x $y] -orientation R0 -exact
}

# CHANNELS
# Channels carry routing and top-level buffers only.
set rows_top [expr {$tiles_y + $row_step + $tile_height}]
for {set column 0} {$column < 3} {incr column} {
    set x [expr {$tiles_x + $column * $column_step + $tile_width}]
    create_blockage -region [list $x $tiles_y [expr {$tiles_x + ($column + 1) * $column_step}] $rows_top] -max_density $channel_density
}
create_blockage -region [list $tiles_x [expr {$tiles_y + $tile_height}] [expr {$tiles_x + 3 * $column_step + $tile_width}] [expr {$tiles_y + $row_step}]] -max_density $channel_density

# PINS
source flow/top/pins.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $tile_halo -halo_width_y $tile_halo

# POWER GRID
set m7_pitch [expr {$column_step / 12}]
set m7_offset [expr {$tiles_x + $m7_pitch / 2 - $core_margin}]
source flow/top/pdn.tcl

# SPARE CELLS
source flow/top/spares.tcl
check_supplies $report_dir/floorplan.grid -floorplanning

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
