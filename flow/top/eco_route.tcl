set stage_corners {SS FF}
source flow/top/setup.tcl
source tools/eco_hooks.tcl
read_db $build_dir/eco_edit.odb
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# Only the nets without wires are routed, and the router mends what they
# break around them. Where it cannot close within its time, the nets of the
# violations that remain lose their wires and are routed again.
set drc_report $report_dir/eco_route.drc.rpt
set channel [open $build_dir/eco_nets.txt]
set start_nets [dict create]
foreach name [split [string trim [read $channel]] \n] {
    dict set start_nets $name 1
}
close $channel
set held {}
foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $start_nets [$net getName]] && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        lappend held [$net getName]
    }
}
for {set round 1} {1} {incr round} {
    route_around $drc_report $held 240
    set channel [open $drc_report]
    set nets [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $channel]]]
    close $channel
    if {![llength $nets]} {
        break
    }
    if {$round == 4} {
        error "eco: [llength $nets] nets still in violation after $round routes"
    }
    foreach name $nets {
        set net [[ord::get_db_block] findNet [string range $name 4 end]]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: route $round left violations on [llength $nets] nets, routed again"
}

# ROUTED REPAIR
# As in the flow, on extracted wires with a margin at each end. Start cells
# stay locked, and are dont_touch so that repair sizes new cells and adds
# buffers only.
set channel [open $build_dir/eco_status.txt]
set held_status [read $channel]
close $channel
set new_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $held_status [$inst getName]]} {
        lappend new_cells [$inst getName]
    }
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $new_cells]

# Nets of release 1.0 are dont_touch as well, except the one that now also
# feeds the first new scan flop, so that no repair reaches into logic that
# the ECO did not change.
set channel [open $build_dir/eco_chain.txt]
set chain_tail [string trim [read $channel]]
close $channel
set new_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $start_nets [$net getName]] || [$net getName] eq $chain_tail} {
        lappend new_nets [$net getName]
    }
}
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $new_nets]
extract_parasitics -ext_model_file $rcx_rules
read_built_sdc $flow_sdc $build_dir/logs/eco_route.sdc.log
set timing $report_dir/eco_route.unrepaired.rpt
report_tns -digits 1 > $timing
report_worst_slack -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_checks -path_delay max -scenes SS -group_path_count 10 -format end -digits 1 >> $timing
report_checks -path_delay min -scenes FF -group_path_count 10 -format end -digits 1 >> $timing
unset_dont_use [get_lib_cells $hold_cells]
# Hold keeps half the flow's margin. The full margin added some 150 hold
# cells in run r11, against the ECO's bound on added cells.
repair_routed_around $rcx_rules $setup_margin [expr {$hold_margin / 2}] $report_dir/eco_route.drc.rpt $held

# LIMITS
# Slew and load limits are repaired on the nets that break them alone, start
# nets that the new logic loads included. A plain repair_design also buffers
# every new net that runs over a tile for sharper edges, which no limit asks
# for and which cost about 800 buffers.
extract_parasitics -ext_model_file $rcx_rules
set limits_report $report_dir/eco_route.limits.rpt
report_check_types -max_slew -max_capacitance -violators > $limits_report
set channel [open $limits_report]
set limit_nets {}
foreach line [split [read $channel] \n] {
    if {![string match "*VIOLATED*" $line]} {
        continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {[llength $pin]} {
        lappend limit_nets [get_full_name [get_nets -of_objects $pin]]
    }
}
close $channel
set limit_nets [lsort -unique $limit_nets]
puts "eco: [llength $limit_nets] nets over a slew or load limit"
if {[llength $limit_nets]} {
    set_dont_touch [get_nets *]
    unset_dont_touch [get_nets $limit_nets]
    repair_design
    foreach name $limit_nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    route_around $report_dir/eco_route.drc.rpt $held 240
}
set_dont_use [get_lib_cells $hold_cells]

write_db $build_dir/eco_route.odb
