set stage_corners {SS FF}
source flow/tile/setup.tcl
read_db $build_dir/route.odb
read_built_sdc $flow_sdc $build_dir/logs/finish.sdc.log
source $rc_script

# FILL
# Plain fillers only: decap cells placed after routing can break the spacing
# to wires that are already there.
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/final.legal.rpt
check_supplies $report_dir/final.grid

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# ROUTING CHECKS
check_routing $report_dir/final.drc.rpt
check_antennas -report_file $report_dir/final.antenna.rpt
report_wire_length -summary > $report_dir/final.wires.rpt

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# TIMING
report_stage final $stage_corners
check_constrained $report_dir/final.constrained.rpt
