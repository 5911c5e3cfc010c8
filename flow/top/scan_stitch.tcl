# The top's own four chains, by location: the AXI-domain flops form the last
# chain alone, and the core-domain flops are cut into three vertical bands of
# equal count, each swept in a serpentine. The reset synchronizers are no scan
# flops, so no chain ends on one.
source flow/scan.tcl
set block [ord::get_db_block]
set sweep [ord::microns_to_dbu $chain_sweep_height]

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
}

# DOMAINS
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
    if {![string match ${scan_flop}_* [[$inst getMaster] getName]] || [string match ${spare_prefix}* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    switch [clock_port [$inst findITerm CLK]] {
        clk { lappend core_flops [list $inst $x $y] }
        s_axi_aclk { lappend axi_flops [list $inst $x $y] }
        default { error "scan stitch: [$inst getName] has no clock from a port" }
    }
}

# CHAINS
set core_flops [lsort -integer -index 1 $core_flops]
set core_chains [expr {$chain_count - 1}]
set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [serpentine [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] $sweep]
}
lappend chains [serpentine [lsort -integer -index 1 $axi_flops] $sweep]

# CONNECTIONS
set index $chain_first
foreach order $chains {
    stitch_chain $block $index $order
    incr index
}
