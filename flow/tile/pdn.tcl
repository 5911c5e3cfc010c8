# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# The M5 straps stand at 2.5 times the kit's pitch, so that fewer via stacks
# from M2 block the low layers. The supply enters only at the M7 crossings,
# and straps at 10.8 um dropped 0.83% under the input buffers along the north
# edge, so both layers stand at 5.4 um. As pins the M6 straps reach the core's
# edges, and the pins are cut down to the crossings below.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# SUPPLY PINS
# The current enters the M6 straps only where the top's M7 straps cross them,
# so the pins are those crossings and not the whole straps.
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set column_step [expr {floor(($die_width + $top_channel) / $top_grid_x + 1e-6) * $top_grid_x}]
set m7_pitch [expr {$column_step / 12}]
set m7_first(VSS) [expr {$m7_pitch / 2}]
set m7_first(VDD) [expr {$m7_first(VSS) + $m7_width + $m7_spacing}]
set m6 [[ord::get_db_tech] findLayer M6]
set half [expr {$m7_width / 2}]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set crossings 0
    foreach swire [$net getSWires] {
        foreach strap [$swire getWires] {
            if {[$strap isVia] || [$strap getTechLayer] ne $m6} {
                continue
            }
            set west [ord::dbu_to_microns [$strap xMin]]
            set east [ord::dbu_to_microns [$strap xMax]]
            for {set x $m7_first($name)} {$x + $half <= $die_width} {set x [expr {$x + $m7_pitch}]} {
                if {$x - $half < $west || $x + $half > $east} {
                    continue
                }
                set pin [odb::dbBPin_create $bterm]
                $pin setPlacementStatus FIRM
                odb::dbBox_create $pin $m6 [ord::microns_to_dbu [expr {$x - $half}]] [$strap yMin] \
                    [ord::microns_to_dbu [expr {$x + $half}]] [$strap yMax]
                incr crossings
            }
        }
    }
    if {$crossings == 0} {
        error "no M7 strap of the top crosses an M6 strap of $name"
    }
    puts [format "supply pins: %s at %d crossings, M7 pitch %.3f um" $name $crossings $m7_pitch]
}
