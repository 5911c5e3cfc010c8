set stage_corners {SS FF}
source flow/tile/setup.tcl
read_db $build_dir/grt.odb
read_built_sdc $flow_sdc $build_dir/logs/route.sdc.log
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is expected to
# find nothing. A repair would rebuild the routes it touches.
set antennas [check_antennas -report_file $report_dir/route.antenna.rpt]
if {$antennas > 0} {
    repair_antennas
    detailed_route -output_drc $report_dir/route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    set antennas [check_antennas -report_file $report_dir/route.antenna.rpt]
}
puts "antenna violations: $antennas"

write_db $build_dir/route.odb
write_def $build_dir/route.def
