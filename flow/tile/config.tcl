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
set strap_pitch 5.4                 ;# M5 and M6
set m5_width 0.12
set m5_spacing 0.072
set m6_width 0.288
set m6_spacing 0.096

# TOP GRID OVER THE TILE
# These follow the top's floorplan and grid. Its M7 straps stand at one
# twelfth of the column step (tile width and channel, on its placement grid),
# the first pair half a pitch from the tile's west edge, VSS first.
set top_channel 12.0
set top_grid_x 0.432
set m7_width 0.544
set m7_spacing 0.4

# SCAN
set chain_count 4
set scan_flop SDFHx1_ASAP7_75t
set plain_flop DFFHQNx1_ASAP7_75t
set chain_sweep_height 2.16         ;# eight rows a sweep

# SPARE CELLS
# Each cluster holds every kind, with two flops and two inverters. Gates are
# LVT, since a fix lands on a path that is already short of slack; the flops
# and the clock gate match the registers.
set spare_cluster {
    SDFHx1_ASAP7_75t_R 2  ICGx1_ASAP7_75t_R 1  INVx2_ASAP7_75t_L 2  BUFx4_ASAP7_75t_L 1
    NAND2x1_ASAP7_75t_L 1  NOR2x1_ASAP7_75t_L 1  AOI21x1_ASAP7_75t_L 1  AOI22x1_ASAP7_75t_L 1
    OAI21x1_ASAP7_75t_L 1  OAI22x1_ASAP7_75t_L 1  XOR2x2_ASAP7_75t_L 1  XNOR2x2_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L 1  AO21x1_ASAP7_75t_L 1  OA21x2_ASAP7_75t_L 1
}
set spare_columns 4
set spare_rows 3
set spare_prefix spare_
set spare_options [list prefix $spare_prefix tie TIELOx1_ASAP7_75t_R tie_pin L tie_fanout 16 gap_sites 2 row_width 3.5 halo 0]
set spare_clearance 5.0             ;# um to the readout cells and the clock root

# PLACEMENT
set place_density 0.62
set readout_port_buffer BUFx2_ASAP7_75t_R

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 30.0
set clock_sink_slew 70.0            ;# SS, so that TT stays under the limit
set clock_slew_limit 60.0           ;# at register clock pins, TT
set port_skew_bar 30.0              ;# 5% of the period or 30 ps, the lower

# TIMING REPAIR
set hold_margin 15.0                ;# routing takes about 5 ps, flat timing 4 to 6 more
set route_slack_floor -17.0         ;# 2% of the period at global route

# The delay cells are freed for hold repair alone. A north input needs about
# 25 ps at FF against the mean clock arrival, one delay cell or three buffers.
set hold_cells {HB*xp67_ASAP7_75t_R}

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustments {}
set bottom_layer M2
set top_layer M6

# FILL
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
