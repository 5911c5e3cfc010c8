set stage_corners {SS FF}
source flow/top/setup.tcl
read_db $build_dir/eco_route.odb
source $rc_script
set block [ord::get_db_block]
set db [ord::get_db]

# START CELLS
# Their placement status of release 1.0 comes back, and dont_touch goes from
# every cell and net, the supply nets included, which global_connect would
# otherwise skip.
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
set channel [open $build_dir/eco_status.txt]
set held_status [read $channel]
close $channel
set new_rows [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $held_status $name]} {
        $inst setPlacementStatus [dict get $held_status $name]
        $inst setDoNotTouch 0
    } else {
        set box [$inst getBBox]
        dict lappend new_rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# FILL
# The fillers of release 1.0 return under their own names wherever no new cell
# stands, and new fillers close the gaps that remain.
set channel [open $build_dir/eco_fill.txt]
set restored 0
set dropped 0
while {[gets $channel line] >= 0} {
    lassign $line name master_name x y orient
    set master [$db findMaster $master_name]
    set covered 0
    if {[dict exists $new_rows $y]} {
        set right [expr {$x + [$master getWidth]}]
        foreach span [dict get $new_rows $y] {
            if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
                set covered 1
                break
            }
        }
    }
    if {$covered} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
    incr restored
}
close $channel
puts "eco: $restored fillers restored, $dropped under new cells"
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/final.legal.rpt
check_supplies $report_dir/final.grid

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
report_checks -path_delay max -scenes SS -through [get_pins eco_cell_*/*] -group_path_count 10 -fields {fanout cap slew} \
    -digits 1 -format full_clock_expanded > $report_dir/final.eco_paths.rpt
report_checks -path_delay min -scenes FF -through [get_pins eco_cell_*/*] -group_path_count 10 -fields {fanout cap slew} \
    -digits 1 -format full_clock_expanded >> $report_dir/final.eco_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final.electrical.rpt
report_design_area > $report_dir/final.area.rpt
check_constrained_top $report_dir/final.constrained.rpt
