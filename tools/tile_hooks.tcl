# CLOCK TREE
# Without a bound the tree builder spends skew on data paths, and the port
# registers then drift from the mean arrival. The slew aim holds at the sinks
# and is given for SS, so that TT stays under the sign-off limit.
proc clock_tree_options {max_skew sink_slew} {
    list -max_skew $max_skew -max_sink_slew $sink_slew
}

# ROUTING CHECK
proc check_routing {drc_report} {
    detailed_route -check_only -output_drc $drc_report
}
