include = ["signoff/gtl_tile.limits.toml", "signoff/gtl_tile.sources.toml"]
design = "designs/gtl_tile.json"

[files]
synth = "build/gtl_tile/synth/gtl_tile.v"
def = "build/gtl_tile_fix/final.def"
gds = "build/gtl_tile_fix/final.gds"

# METAL-ONLY FIX
# Two spare inverters in series before one register's data pin, routed into
# release 1.3's tile without a cell added, removed, moved or resized.
[frozen]
start = "build/gtl_tile/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gtl_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gtl_tile.shift.sdc"]

# PARTITION BUDGETS
# The top's registers in the north strip drive and capture the north ports over
# up to 450 um of wire. Neighbouring tiles join the readout ports across the
# 12 um channel, and the two halves add up to one period and the channel wire.
# The chains keep 60% outside (scan_* below the locked 40%), since the top's
# south pins keep 40% and its wire takes 20% more.
[[timing.port]]
name = ["rst_n", "obj_*", "cfg_sel", "cfg_write", "cfg_addr*", "cfg_wdata*", "cfg_wstrb*"]
modes = ["func"]
input_pct = [0, 60]

[[timing.port]]
name = ["cfg_rdata*", "alg_*"]
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = ["ro_in*"]
modes = ["func"]
input_pct = [0, 50.5]

[[timing.port]]
name = ["ro_out*"]
modes = ["func"]
output_pct = [0, 50.5]

[[timing.port]]
name = ["test_mode"]
modes = ["func"]
input_pct = [0, 40]

# SCAN
# The flops are swapped for scan flops after the floorplan and stitched by
# location after the first global placement, so only the layout has the chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "declared for the partition's test interface and used by none of the tile's logic"

# POWER
# The supply pins, and so the drop analysis's sources, are the crossings of the
# top's M7 straps with the tile's M6 straps (the included sources file).
[power]
workload = "test=workload"

# RELEASE 1.2
# Power is recovered without giving up setup margin.
[[goal]]
figure = "setup_slack_ns"              # 2% of the period
min = 0.0166

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
