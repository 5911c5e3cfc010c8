# Removes a net that nothing reads any more, with the cells that drove it and,
# in turn, whatever fed only those.
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead_drivers $input
    }
}

# Orders flops, each {inst x y}, in a serpentine of horizontal sweeps from the
# south edge up.
proc serpentine {flops sweep} {
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $sweep}] $flop
    }
    set order {}
    set eastward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set members [lsort -integer -index 1 [dict get $rows $row]]
        if {!$eastward} {
            set members [lreverse $members]
        }
        lappend order {*}$members
        set eastward [expr {!$eastward}]
    }
    return $order
}

# Joins the flops from scan_in[index] to scan_out[index], QN to SI, and frees
# scan_out from the constant that the RTL gave it.
proc stitch_chain {block index order} {
    set port [$block findBTerm scan_in\[$index\]]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_in\[$index\]]
        $port connect $previous
    }
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName].scan_qn]
            [$inst findITerm QN] connect $previous
        }
    }
    set port [$block findBTerm scan_out\[$index\]]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL"} {
        remove_dead_drivers $tied
    }
    $port connect $previous
    puts "scan chain $index: [llength $order] flops"
}
