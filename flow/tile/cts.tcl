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

# SCAN CHAINS
# The chains of placement are cut and ordered again along the tree, ahead of
# hold repair. A hop within one leaf net, or from a later branch to an
# earlier one, then meets hold with the flop's own clock-to-output delay.
source flow/scan.tcl
set block [ord::get_db_block]

set ends {}
set flops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [chain_members $block $chain] head members
    lappend ends [list $head [chain_tail $block $chain]]
    lappend flops {*}$members
}

# Each chain takes a run of the whole tree order, and is ordered again so
# that it ends next to its scan_out pin.
set tree_order [clock_order::order $flops "" ""]
set per_chain [expr {int(ceil([llength $tree_order] / double($chain_count)))}]
set shared_hops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $tree_order [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set pin [lindex [[$block findBTerm scan_out\[$chain\]] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set order [clock_order::order $members $x $y]
    lassign [lindex $ends $chain] head tail
    restitch_chain $block $chain $head $tail $order
    incr shared_hops [leaf_hops $order]
    lassign [lindex $order end] last last_x last_y
    puts [format "scan chain %d ends %.1f um from its scan_out pin" $chain \
        [ord::dbu_to_microns [expr {abs($last_x - $x) + abs($last_y - $y)}]]]
}
puts "scan order: $shared_hops of [expr {[llength $flops] - $chain_count}] hops within one leaf net"
puts "scan order: [remove_dead_repeaters $block] repeaters of the old hops removed"
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts.legal.rpt

# REPORTS
estimate_parasitics -placement
report_stage cts $stage_corners

check_supplies $report_dir/cts.grid
check_constrained $report_dir/cts.constrained.rpt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
