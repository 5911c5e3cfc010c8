source flow/tile/setup.tcl
read_db $build_dir/floorplan.odb
read_checked_sdc $flow_sdc $build_dir/logs/place.sdc.log
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/tile/scan_stitch.tcl

# PORT BUFFERS
estimate_parasitics -placement
buffer_ports

# READOUT PATH
# Each readout bit runs straight across the die from ro_in to ro_out. Its port
# buffer is held at the smallest size, which the half period inside the tile
# allows, and starts at its port: left free, the placer slides it anywhere
# along the straight net, and the wire behind it is then driven by the
# neighbouring tile, whose budget covers only the channel. The readout
# register starts midway, so that the port buffer and the register each drive
# about half the width of the die without repeaters.
set block [ord::get_db_block]
set core_west [[$block getCoreArea] xMin]
set readout_middle [expr {[[$block getDieArea] xMax] / 2}]
set readout_cells {}
foreach port [$block getBTerms] {
    if {![string match ro_in* [$port getName]]} {
        continue
    }
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [[$port getNet] getITerms] {
        set inst [$iterm getInst]
        set buffer [get_cells [$inst getName]]
        replace_cell $buffer $readout_port_buffer
        set_dont_touch $buffer
        $inst setLocation $core_west $y
        lappend readout_cells $inst
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            set register [$load getInst]
            if {[$load isInputSignal] && [string match ${scan_flop}_* [[$register getMaster] getName]]} {
                $register setLocation $readout_middle $y
                lappend readout_cells $register
            }
        }
    }
}

# REPAIR
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
improve_placement
foreach inst $readout_cells {
    $inst setPlacementStatus FIRM
}
check_placement -verbose -report_file_name $report_dir/place.legal.rpt

# CHECKS
check_supplies $report_dir/place.grid
check_constrained $report_dir/place.constrained.rpt

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
