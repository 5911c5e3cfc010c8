source flow/spares.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [lmap v [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $v }] \
    core_xmin core_ymin core_xmax core_ymax

# KEEP-OUTS
# The readout port buffers start at the west core edge and the readout
# registers midway, both in the rows of the ro_in pins. The tree builder puts
# the clock root near the centre of the registers, the middle of the core.
set readout_ymin $core_ymax
set readout_ymax $core_ymin
foreach port [$block getBTerms] {
    if {[string match ro_in* [$port getName]]} {
        set box [[lindex [$port getBPins] 0] getBBox]
        set readout_ymin [expr {min($readout_ymin, [ord::dbu_to_microns [$box yMin]])}]
        set readout_ymax [expr {max($readout_ymax, [ord::dbu_to_microns [$box yMax]])}]
    }
}
set readout_middle [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]
set core_middle_x [expr {($core_xmin + $core_xmax) / 2}]
set core_middle_y [expr {($core_ymin + $core_ymax) / 2}]
set keepouts [list \
    [list "readout port buffers" $core_xmin [expr {$readout_ymin - $spare_clearance}] \
        [expr {$core_xmin + $spare_clearance}] [expr {$readout_ymax + $spare_clearance}]] \
    [list "readout registers" [expr {$readout_middle - $spare_clearance}] [expr {$readout_ymin - $spare_clearance}] \
        [expr {$readout_middle + $spare_clearance}] [expr {$readout_ymax + $spare_clearance}]] \
    [list "clock root" [expr {$core_middle_x - $spare_clearance}] [expr {$core_middle_y - $spare_clearance}] \
        [expr {$core_middle_x + $spare_clearance}] [expr {$core_middle_y + $spare_clearance}]]]

# CLUSTERS
set pitch_x [expr {($core_xmax - $core_xmin) / $spare_columns}]
set pitch_y [expr {($core_ymax - $core_ymin) / $spare_rows}]
set boxes {}
set index 0
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set x [expr {$core_xmin + ($column + 0.5) * $pitch_x}]
        set y [expr {$core_ymin + ($row + 0.5) * $pitch_y}]
        lappend boxes [place_spare_cluster $block $index $x $y $spare_cluster $spare_options]
        incr index
    }
}
check_spare_keepouts $boxes $keepouts
global_connect
puts "spares: $index clusters, [protect_spares $block $spare_prefix] gates and ties held"
