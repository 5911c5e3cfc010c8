# The stitch adds the scan outputs, which no functional mode compares, so the
# netlist for the equivalence check leaves them out.
source flow/tile/setup.tcl
read_db $build_dir/place.odb
foreach port [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$port getName]]} {
        $port disconnect
        odb::dbBTerm_destroy $port
    }
}
file mkdir $build_dir/equiv/in
write_verilog $build_dir/equiv/in/net.v
