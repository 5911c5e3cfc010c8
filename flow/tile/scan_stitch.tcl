# Four chains by location: the flops are cut into vertical bands of equal
# count, and each band is swept in a serpentine from the south edge up, so
# that the chain ends beside its scan_out pin on the north edge. SDFHx1 has
# only QN, so every chain inverts from one flop to the next.
source flow/scan.tcl
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    if {[string match ${scan_flop}_* [[$inst getMaster] getName]] && ![string match ${spare_prefix}* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]

set sweep [ord::microns_to_dbu $chain_sweep_height]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    stitch_chain $block $chain [serpentine $band $sweep]
}
