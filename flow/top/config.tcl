# DESIGN
set design gtl_top
set build_dir build/gtl_top
set report_dir $build_dir/reports
set flow_sdc constraints/gtl_top.flow.sdc
set tile_dir build/gtl_tile/views
file mkdir $report_dir

# FLOORPLAN
set core_margin 1.08
set north_strip 25.0
set west_strip 10.0
set east_strip 8.0
set south_strip 6.48                ;# test pins and their buffers
set channel 12.0                    ;# at most
set grid_x 0.432                    ;# common multiple of the sites and the M3 and M5 tracks
set grid_y 2.16                     ;# common multiple of the rows and the M4 tracks
set tile_halo 1.08
set channel_density 10              ;# percent, for buffers only

# PINS
set north_layer M5
set south_layer M5
set side_layer M4
set object_step 3                   ;# M4 tracks between object pins
set group_gap 4

# POWER GRID
set rail_width 0.018
set strap_pitch 10.8
set m5_width 0.12
set m5_spacing 0.072
set m6_width 0.288
set m6_spacing 0.096
set m7_width 0.544
set m7_spacing 0.4
set bump_pitch 50.0
set m8_width 1.6
set m9_width 1.6
set upper_spacing 1.0

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.55

# SCAN
set chain_count 4
set chain_first 32
set scan_flop SDFHx1_ASAP7_75t
set plain_flop DFFHQNx1_ASAP7_75t
set chain_sweep_height 2.16
