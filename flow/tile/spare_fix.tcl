set stage_corners {SS}
source flow/tile/setup.tcl
set fix_dir build/gtl_tile_fix
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
read_built_sdc $flow_sdc $fix_dir/logs/fix.sdc.log
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SPARES
set cluster spare_c05
set first [$block findInst ${cluster}_INVx2_0]
set second [$block findInst ${cluster}_INVx2_1]
set box [$first getBBox]
set cx [expr {([$box xMin] + [$box xMax]) / 2}]
set cy [expr {([$box yMin] + [$box yMax]) / 2}]

# TARGET
# The data pin of a register within 12 um of the cluster with the most setup
# slack at SS.
set best ""
set best_slack 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFHx1* [[$inst getMaster] getName]] || [string match spare_* $name]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $cx) + abs($y - $cy) > [ord::microns_to_dbu 12]} {
        continue
    }
    set slack [get_property [get_pins $name/D] slack_max]
    if {$slack > $best_slack} {
        set best $inst
        set best_slack $slack
    }
}
puts "target [$best getName], setup slack [format %.1f $best_slack] ps"

# REWIRING
# Two spare inverters in series go in front of the register's data pin, so
# that the function stays as it was. Only connections change: the spares and
# their tie nets lose dont_touch, and the touched nets lose their wires, which
# the incremental routes then draw again.
global_route -start_incremental
foreach spare [list $first $second] {
    $spare setDoNotTouch 0
    [[$spare findITerm A] getNet] setDoNotTouch 0
}
set data [$best findITerm D]
set net [$data getNet]
set touched [list $net]
foreach spare [list $first $second] {
    set tie [[$spare findITerm A] getNet]
    lappend touched $tie
    [$spare findITerm A] disconnect
}
$data disconnect
[$first findITerm A] connect $net
set middle [odb::dbNet_create $block spare_fix_n1]
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
set out [odb::dbNet_create $block spare_fix_n2]
[$second findITerm Y] connect $out
$data connect $out
foreach touched_net [lsort -unique $touched] {
    set wire [$touched_net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $fix_dir/reports/fix.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

set channel [open $fix_dir/spares_used.txt w]
puts $channel [join [list [$first getName] [$second getName]] \n]
close $channel

write_db $fix_dir/final.odb
write_def $fix_dir/final.def
write_verilog $fix_dir/final.v

# CHECKS
check_routing $fix_dir/reports/final.drc.rpt
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $fix_dir/final.spef
read_spef $fix_dir/final.spef
report_checks -to [$best getName]/D -path_delay max -digits 1 -format full > $fix_dir/reports/fix.path.rpt
puts "after: setup slack at [$best getName]/D [format %.1f [get_property [get_pins [$best getName]/D] slack_max]] ps"
report_worst_slack -max -digits 1
puts "nets rewired: [llength [lsort -unique $touched]] with their wires taken up, 2 new"
