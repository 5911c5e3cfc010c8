set stage_corners {SS FF}
source flow/tile/setup.tcl
read_db $build_dir/place.odb
read_checked_sdc $flow_sdc $build_dir/logs/cts.sdc.log
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um, but the trunks are routed on
# the upper layers, so the tree is estimated with M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# CLOCK TREE
# The skew bound keeps the gated banks level with the free registers, since
# the port registers sit on both kinds of branch.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    {*}[clock_tree_options $clock_max_skew $clock_sink_slew]
read_built_sdc $flow_sdc $build_dir/logs/cts.sdc.built.log
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts.legal.rpt

# REPORTS
estimate_parasitics -placement
report_stage cts $stage_corners

check_supplies $report_dir/cts.grid
check_constrained $report_dir/cts.constrained.rpt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
