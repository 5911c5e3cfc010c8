{
  "top": "gtl_top",
  "files": [
    "build/eco/src/rtl/gtl_pkg.sv",
    "build/eco/src/rtl/gtl_axi_slave.sv",
    "build/eco/src/rtl/gtl_clock_gate.sv",
    "build/eco/src/rtl/gtl_algorithm_network.sv",
    "build/eco/src/rtl/gtl_comparator_array.sv",
    "build/eco/src/rtl/gtl_config_bus.sv",
    "build/eco/src/rtl/gtl_final_or.sv",
    "build/eco/src/rtl/gtl_object_input.sv",
    "build/eco/src/rtl/gtl_pair_unit.sv",
    "build/eco/src/rtl/gtl_permutation_network.sv",
    "build/eco/src/rtl/gtl_condition_engine.sv",
    "build/eco/src/rtl/gtl_prescaler.sv",
    "build/eco/src/rtl/gtl_readout_edge.sv",
    "build/eco/src/rtl/gtl_readout_stage.sv",
    "build/eco/src/rtl/gtl_reset_sync.sv",
    "build/eco/src/rtl/gtl_slot_config.sv",
    "build/eco/src/rtl/gtl_tile_config_port.sv",
    "build/eco/src/rtl/gtl_tile_objects.sv",
    "build/eco/src/rtl/gtl_tile.sv",
    "build/eco/src/rtl/gtl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8316, "target_ns": 0.8316},
    {"port": "s_axi_aclk", "period_ns": 1.6632, "target_ns": 1.6632}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "gtl_top_tb",
    "files": ["build/eco/src/tb/gtl_top_tb.sv"],
    "inc": [],
    "data": ["build/eco/cases"],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=link_errors",
      "+test=axi_corners",
      "+test=prescale",
      "+test=run_control",
      "+test=reset_traffic",
      "+test=reset_sweep",
      "+test=reset_phases",
      "+test=tile_menus",
      "+test=prescale_count",
      "+test=factor_writes",
      "+test=test_mode_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/gtl_top_model.py",
  "macros": ["gtl_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.tcl", "sdc": ["constraints/gtl_top.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
