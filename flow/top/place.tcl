source flow/top/setup.tcl
read_db $build_dir/floorplan.odb
read_checked_sdc $flow_sdc $build_dir/logs/place.sdc.log
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# The channel blockages steer global placement only. The taps in the channel
# rows are fixed under them, which the legality check refuses, so they go now.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# SCAN CHAINS
source flow/top/scan_stitch.tcl

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose -report_file_name $report_dir/place.legal.rpt

# CHECKS
check_supplies $report_dir/place.grid
check_constrained $report_dir/place.constrained.rpt

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
