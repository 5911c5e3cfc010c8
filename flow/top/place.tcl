source flow/top/setup.tcl
read_db $build_dir/floorplan.odb
read_checked_sdc $flow_sdc $build_dir/logs/place.sdc.log
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# BROADCAST REGISTERS
# A register that feeds all eight tiles is held in the middle of the strip
# through global placement, where its one-cycle tree to the tiles is
# shortest. Placed freely these registers gather at the west end, and the path
# to the south-east tile, some 450 um away, sets the period. The object
# word's select is registered, so the whole-cycle path from the input
# registers at the west edge does not pull the block back. The registers keep
# to the upper part of the strip, clear of the wires into the tiles' pins. A
# placement region does not serve: the placer fences the rest of the logic out
# of it.
proc tile_loads {net depth} {
    set tiles {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend tiles [$inst getName]
        } elseif {$depth > 0 && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend tiles {*}[tile_loads [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    lsort -unique $tiles
}
set block [ord::get_db_block]
set tile_count [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] isBlock }] 1]]
set broadcast {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                && [llength [tile_loads [$output getNet] 1]] == $tile_count} {
            lappend broadcast $inst
            break
        }
    }
}
set die [$block getDieArea]
set centre [ord::dbu_to_microns [expr {round([$die xMin] + $broadcast_centre * ([$die xMax] - [$die xMin]))}]]
set strip_top [expr {[ord::dbu_to_microns [$die yMax]] - $core_margin}]
set strip_bottom [expr {$strip_top - $broadcast_height}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set lines [expr {int(ceil([llength $broadcast] * $broadcast_pitch / $broadcast_width))}]
set line_step [expr {($strip_top - $strip_bottom) / ($lines + 1)}]
set per_line [expr {int(ceil([llength $broadcast] / double($lines)))}]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $broadcast] {
    set x [expr {$centre - $broadcast_width / 2 + ($index % $per_line + 0.5) * $broadcast_width / $per_line}]
    set y [expr {$strip_bottom + ($index / $per_line + 1) * $line_step}]
    $inst setLocation [ord::microns_to_dbu [grid_down $x $site_width]] [ord::microns_to_dbu [grid_down $y $row_height]]
    $inst setPlacementStatus FIRM
    incr index
}
puts "broadcast registers held in the north strip: [llength $broadcast] in $lines lines"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

foreach inst $broadcast {
    $inst setPlacementStatus PLACED
}

# The channel blockages steer global placement only. The taps in the channel
# rows are fixed under them, which the legality check refuses, so they go now.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# SCAN CHAINS
source flow/top/scan_stitch.tcl

# REPAIR
estimate_parasitics -placement
keep_port_buffers

# Port buffering must reach the reset bypass gates, which are dont_touch from
# the floorplan on, so they are free for this step alone.
set bypass_cells [get_cells -hierarchical {*_reset_sync.u_bypass_*}]
unset_dont_touch $bypass_cells
buffer_ports
set_dont_touch $bypass_cells
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose -report_file_name $report_dir/place.legal.rpt

# CHECKS
check_supplies $report_dir/place.grid
check_constrained $report_dir/place.constrained.rpt

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
