# Every plain flop becomes the scan flop of the same threshold, under the same
# name, with SE on scan_en. SI stays open until the chains are stitched.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

set plain_flops {}
foreach inst [$block getInsts] {
    if {[string match ${plain_flop}_* [[$inst getMaster] getName]]} {
        lappend plain_flops $inst
    }
}

foreach inst $plain_flops {
    set name [$inst getName]
    set threshold [string range [[$inst getMaster] getName] [string length $plain_flop] end]
    set scan_master [[ord::get_db] findMaster $scan_flop$threshold]
    set scan_inst [odb::dbInst_create $block $scan_master $name.scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
}
puts "scan swap: [llength $plain_flops] flops"
