lassign $argv top sdc out_dir
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count $::env(THREADS)

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# HARDENED BLOCKS
# A block hardened on its own stands as a black box with its slow-corner view.
set blocks {}
if {[info exists ::env(BLOCKS)]} {
    set blocks $::env(BLOCKS)
    foreach lib $::env(BLOCK_LIBS) {
        read_liberty $lib
    }
}

# CELL CHOICE
# Flops map to DFFHQNx1 only, so that every one can be swapped for SDFHx1 after
# the floorplan. The weak xp cells crowd the low layers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DHL* DLL*}

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so
# that the netlist pairs with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top {*}[concat {*}[lmap block $blocks { list -blackbox $block }]] {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out_dir/stages

# RESULTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
