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

# Cells and pins over the upper straps of the grid, without the rails. A
# routed layout shows its clock wires as well.
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/M5" visible true
    gui::set_display_controls "Layers/M6" visible true
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    if {$routed} {
        gui::set_display_controls "Layers/M4" visible true
        gui::set_display_controls "Nets/Clock" visible true
    }
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 640 $image
} false
