set stage_corners {SS FF}
source flow/top/setup.tcl
read_db $build_dir/route.odb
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
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_built_sdc $flow_sdc $build_dir/logs/finish.sdc.log

# TIMING
report_trees $report_dir/final.trees.rpt
set timing $report_dir/final.timing.rpt
report_wns -digits 1 > $timing
report_tns -digits 1 >> $timing
report_worst_slack -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
foreach corner $stage_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format end -digits 1 >> $timing
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format end -digits 1 >> $timing
}
report_checks -path_delay max -scenes SS -fields {fanout cap slew} -digits 1 -format full_clock_expanded > $report_dir/final.paths.rpt
report_checks -path_delay min -scenes FF -fields {fanout cap slew} -digits 1 -format full_clock_expanded >> $report_dir/final.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final.electrical.rpt
report_design_area > $report_dir/final.area.rpt
check_constrained_top $report_dir/final.constrained.rpt
