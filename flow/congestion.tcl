source flow/asap7.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(DEF)
set image [file normalize $::env(IMAGE)]

# The router draws no congestion map, so OpenROAD routes the same placement
# globally on the same layers and draws its own.
set_routing_layers -signal $::env(SIGNAL_LAYERS)
global_route -allow_congestion
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    save_image -width 640 $image
} false
