# Commands and options of the router's own that the top's ECO scripts use,
# beside those of tools/top_hooks.tcl.

# HELD ROUTE
# Routes what has no wires, with the nets in held routed first and giving way
# last, so that the wires around an ECO stay as they were. Stops after the
# given seconds.
proc route_around {drc_report held seconds} {
    detailed_route -output_drc $drc_report -verbose 1 -droute_time_limit $seconds -first_nets $held
}

# HELD ROUTED REPAIR
# As repair_routed, with the nets in held routed first and giving way last in
# every round. Its own repair_design is left out: it buffered some 250 new
# nets that break no limit, and the ECO repairs limits on the violating nets
# alone.
proc repair_routed_around {rules setup_margin hold_margin drc_report held} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] -setup_margin $setup_margin -hold_margin $hold_margin \
        -route_args [list -output_drc $drc_report -first_nets $held] -hold_args [list -hold_missed_only] -skip_design
}
