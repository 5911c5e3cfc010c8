# Synthesis builds a reset synchronizer's test bypass as a glitch-free OA222,
# (~test_mode | raw) & (test_mode | synced) & (raw | synced), whose last term
# is redundant. With test_mode held at 0 the raw reset is blocked, but only a
# search that reasons over the whole gate sees that, and a search by case
# analysis takes the last term as a way for the raw reset into the core
# logic. The term is dropped here: the gate becomes an OA22 of the same
# function, which a constant on test_mode plainly closes.
set block [ord::get_db_block]
set reset_ports {rst_n s_axi_aresetn}

# The net behind buffers and inverters, where it is a port's.
proc port_behind {net} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Whether one net is the other through a single inverter.
proc complements {first second} {
    foreach {from to} [list $first $second $second $first] {
        foreach iterm [$to getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match INV* [[$inst getMaster] getName]]
                    && [[$inst findITerm A] getNet] eq $from} {
                return 1
            }
        }
    }
    return 0
}

set rebuilt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^OA222x2_ASAP7_75t_(\w+)$} $name -> vt]} {
        continue
    }
    set nets [dict create]
    foreach pin {A1 A2 B1 B2 C1 C2 Y} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set raw [dict get $nets A2]
    set synced [dict get $nets B2]
    if {[lsort [list [dict get $nets C1] [dict get $nets C2]]] ne [lsort [list $raw $synced]]
            || ![complements [dict get $nets A1] [dict get $nets B1]]
            || [port_behind $raw] ni $reset_ports} {
        continue
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster OA22x2_ASAP7_75t_$vt] $inst_name]
    foreach pin {A1 A2 B1 B2 Y} {
        [$gate findITerm $pin] connect [dict get $nets $pin]
    }
    # Repair rebuilds cones of logic, and could fold the term back in.
    $gate setDoNotTouch 1
    puts "reset bypass $inst_name: OA222 without its redundant term"
    incr rebuilt
}
