set stage_corners {SS FF}
source flow/tile/setup.tcl
read_db $build_dir/cts.odb
read_built_sdc $flow_sdc $build_dir/logs/grt.sdc.log
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -verbose -congestion_report_file $report_dir/grt.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt.congestion.final.rpt
check_placement -verbose -report_file_name $report_dir/grt.legal.rpt

# REPORTS
estimate_parasitics -global_routing
report_stage grt $stage_corners

check_supplies $report_dir/grt.grid
check_constrained $report_dir/grt.constrained.rpt

# Detailed routing is only worth its time on a layout that nearly meets
# timing, so the flow stops here otherwise. Overflow already stops the router.
with_output_to_variable worst { report_worst_slack -max -digits 1 }
if {[lindex $worst end] < $route_slack_floor} {
    error "setup slack [lindex $worst end] ps at global route is below $route_slack_floor ps, see $report_dir/grt.timing.rpt"
}

write_db $build_dir/grt.odb
write_def $build_dir/grt.def
