source flow/spares.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [lmap v [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $v }] \
    core_xmin core_ymin core_xmax core_ymax

# REGIONS
# The strips, margins and channels follow from where the tiles stand.
set tile_xmins {}
set tile_xmaxs {}
set tile_ymins {}
set tile_ymaxs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend tile_xmins [ord::dbu_to_microns [$box xMin]]
        lappend tile_xmaxs [ord::dbu_to_microns [$box xMax]]
        lappend tile_ymins [ord::dbu_to_microns [$box yMin]]
        lappend tile_ymaxs [ord::dbu_to_microns [$box yMax]]
    }
}
set column_xmins [lsort -real -unique $tile_xmins]
set column_xmaxs [lsort -real -unique $tile_xmaxs]
set row_ymins [lsort -real -unique $tile_ymins]
set row_ymaxs [lsort -real -unique $tile_ymaxs]
if {[llength $row_ymins] != 2} {
    error "spares: [llength $row_ymins] tile rows found where 2 stand"
}
set south_y [expr {($core_ymin + [lindex $row_ymins 0] - $tile_halo) / 2}]
set channel_y [expr {([lindex $row_ymaxs 0] + [lindex $row_ymins 1]) / 2}]
set north_y [expr {([lindex $row_ymaxs end] + $tile_halo + $core_ymax) / 2}]
set edge 2.0
set west_x [expr {($core_xmin + $edge + [lindex $column_xmins 0] - $tile_halo) / 2}]
set east_x [expr {([lindex $column_xmaxs end] + $tile_halo + $core_xmax - $edge) / 2}]
set stations [list $west_x]
for {set column 0} {$column < [llength $column_xmins] - 1} {incr column} {
    lappend stations [expr {([lindex $column_xmaxs $column] + [lindex $column_xmins [expr {$column + 1}]]) / 2}]
}
lappend stations $east_x
set tile_middles [lmap xmin $column_xmins xmax $column_xmaxs { expr {($xmin + $xmax) / 2} }]

# CENTRES
set centres {}
set core_width [expr {$core_xmax - $core_xmin}]
for {set i 0} {$i < $spare_north_count} {incr i} {
    lappend centres [list [expr {$core_xmin + ($i + 0.5) * $core_width / $spare_north_count}] $north_y north]
}
foreach x [lsort -real [concat $stations $tile_middles]] {
    lappend centres [list $x $channel_y channel] [list $x $south_y south]
}
foreach x $stations {
    lappend centres [list $x [expr {($south_y + $channel_y) / 2}] column]
    lappend centres [list $x [expr {($channel_y + $north_y) / 2}] column]
}

# KEEP-OUTS
# The clock ports, where the trees start, and the port buffers along the
# core edge.
set keepouts {}
foreach name {clk s_axi_aclk} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend keepouts [list "$name root" [expr {$x - $spare_clearance}] [expr {$y - $spare_clearance}] \
        [expr {$x + $spare_clearance}] [expr {$y + $spare_clearance}]]
}
lappend keepouts [list "west port buffers" $core_xmin $core_ymin [expr {$core_xmin + $edge}] $core_ymax] \
    [list "east port buffers" [expr {$core_xmax - $edge}] $core_ymin $core_xmax $core_ymax] \
    [list "south port buffers" $core_xmin $core_ymin $core_xmax [expr {$core_ymin + $edge}]] \
    [list "north port buffers" $core_xmin [expr {$core_ymax - $edge}] $core_xmax $core_ymax]

# CLUSTERS
set boxes {}
set index 0
foreach centre $centres {
    lassign $centre x y region
    set contents [expr {$region eq "north" ? $spare_north_cluster : $spare_cluster}]
    set options $spare_options
    if {$x == $west_x || $x == $east_x} {
        dict set options row_width $spare_margin_width
    }
    lappend boxes [place_spare_cluster $block $index $x $y $contents $options]
    incr index
}
check_spare_keepouts $boxes $keepouts
global_connect
puts "spares: $index clusters, [protect_spares $block $spare_prefix] gates and ties held"
