read_db $build_dir/place.odb
read_checked_sdc $flow_sdc $build_dir/logs/report.sdc.log
source $rc_script
estimate_parasitics -placement

# TIMING
set timing $report_dir/place.timing.rpt
report_wns -digits 1 > $timing
report_tns -digits 1 >> $timing
report_worst_slack -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $timing
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report_dir/place.paths.rpt

# The scan enable tree can hide the data paths in the list above.
set data_pins [get_pins -quiet */D]
report_checks -path_delay max -group_path_count 10 -format end -digits 1 -to $data_pins > $report_dir/place.data.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 -to $data_pins >> $report_dir/place.data.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place.electrical.rpt

# AREA AND CELLS
report_design_area > $report_dir/place.area.rpt
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
set channel [open $report_dir/place.cells.rpt w]
foreach cell [lsort [dict keys $counts]] {
    puts $channel [format "%7d %s" [dict get $counts $cell] $cell]
}
close $channel
