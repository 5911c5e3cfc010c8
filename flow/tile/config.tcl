# DESIGN
set design gtl_tile
set build_dir build/gtl_tile
set report_dir $build_dir/reports
set flow_sdc constraints/gtl_tile.flow.sdc
file mkdir $report_dir

# FLOORPLAN
set utilization 0.52
set aspect 1.6                      ;# width over height
set core_margin 1.08                ;# four rows
set die_step_x 1.728                ;# common multiple of the sites and the vertical tracks
set die_step_y 0.54                 ;# two rows

# PINS
set north_layer M5
set side_layer M4
set readout_bottom 2.0              ;# south edge of the readout band
set readout_step 3                  ;# M4 tracks between readout pins
set north_group_gap 4               ;# empty pin places between interfaces

# POWER GRID
set rail_width 0.018
set strap_pitch 10.8
set m5_width 0.12
set m5_spacing 0.072
set m6_width 0.288
set m6_spacing 0.096

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6

# PLACEMENT
set place_density 0.62

# SCAN
set chain_count 4
set scan_flop SDFHx1_ASAP7_75t
set plain_flop DFFHQNx1_ASAP7_75t
set chain_sweep_height 2.16         ;# eight rows a sweep
