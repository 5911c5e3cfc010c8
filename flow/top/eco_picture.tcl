source flow/asap7.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)
set image [file normalize $::env(IMAGE)]

# The middle of the north strip, with the ECO's gates, taps and clock buffers in one colour
# and the new mask flops in another. Repair buffers of the ECO carry the
# router's usual names and are not marked.
set block [ord::get_db_block]
set die [$block getDieArea]
set top [ord::dbu_to_microns [$die yMax]]
set area [list 120.0 [expr {$top - 40.0}] 420.0 $top]
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/M1" visible true
    gui::set_display_controls "Layers/M2" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name eco_* -highlight 0
    select -type Inst -name *finor_mask* -highlight 1
    select -type Inst -name *veto_mask* -highlight 1
    save_image -area $area -width 1200 $image
} false
