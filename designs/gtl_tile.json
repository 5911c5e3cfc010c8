{
  "top": "gtl_tile",
  "files": [
    "rtl/gtl_pkg.sv",
    "rtl/gtl_clock_gate.sv",
    "rtl/gtl_readout_stage.sv",
    "rtl/gtl_tile_objects.sv",
    "rtl/gtl_tile_config_port.sv",
    "rtl/gtl_slot_config.sv",
    "rtl/gtl_comparator_array.sv",
    "rtl/gtl_pair_unit.sv",
    "rtl/gtl_permutation_network.sv",
    "rtl/gtl_condition_engine.sv",
    "rtl/gtl_algorithm_network.sv",
    "rtl/gtl_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8316, "target_ns": 0.8316}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "gtl_tile_tb",
    "files": ["tb/gtl_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=empty_phi",
      "+test=charge",
      "+test=eta_extremes",
      "+test=slot_order",
      "+test=algorithm_terms",
      "+test=config_readback",
      "+test=reset_traffic",
      "+test=menu_change",
      "+test=mixed_menu",
      "+test=byte_writes",
      "+test=pair_windows"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gtl_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile/config.tcl", "sdc": ["constraints/gtl_tile.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
