source flow/asap7.tcl
read_lef $tech_lef
set lefs $cell_lefs
if {[info exists ::env(BLOCK_LEFS)]} {
    lappend lefs {*}$::env(BLOCK_LEFS)
}
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(DEF)
set image [file normalize $::env(IMAGE)]
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 960}]
set area {}
if {[info exists ::env(AREA)]} {
    set area [list -area $::env(AREA)]
}

# Spare clusters in the first highlight colour over the placed cells, without
# wires or the grid.
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    puts "spare cells marked: [select -type Inst -name spare_* -highlight 0]"
    save_image {*}$area -width $width $image
} false
