source flow/tile/setup.tcl

# NETLIST
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_verilog $build_dir/synth/$design.v
link_design $design
read_checked_sdc $flow_sdc $build_dir/logs/floorplan.sdc.log
source $rc_script
set_dont_use $dont_use

# SCAN FLOPS
source flow/tile/scan_swap.tcl

# OUTLINE
# The core takes the scan netlist at the starting utilization, 1.6 times as
# wide as it is high.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {$cell_area / $utilization}]
set core_width [expr {sqrt($aspect * $core_area)}]
set core_height [expr {$core_width / $aspect}]
set die_width [expr {round(($core_width + 2 * $core_margin) / $die_step_x) * $die_step_x}]
set die_height [expr {round(($core_height + 2 * $core_margin) / $die_step_y) * $die_step_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "outline: cells %.1f um2, die %.3f x %.3f um" $cell_area $die_width $die_height]

# PINS
source flow/tile/pins.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# POWER GRID
source flow/tile/pdn.tcl

# SPARE CELLS
source flow/tile/spares.tcl
check_supplies $report_dir/floorplan.grid -floorplanning

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
