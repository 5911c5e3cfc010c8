include = ["signoff/gtl_top.limits.toml", "signoff/gtl_top.bumps.toml", "signoff/gtl_top_eco.removed.toml"]
design = "designs/gtl_top_eco.json"
patience = 3
# The clock controller divides axi_clk from clk with aligned edges, and the
# constraints time the two together.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/eco/synth/gtl_top.v"
def = "build/gtl_top_eco/final.def"
gds = "build/gtl_top_eco/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gtl_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gtl_top.shift.sdc"]

# TILE
[[macro]]
name = "gtl_tile"
lef = "build/gtl_tile/views/gtl_tile.lef"
gds = "build/gtl_tile/final.gds"
lib = { SS = "build/gtl_tile/views/gtl_tile.SS.lib", TT = "build/gtl_tile/views/gtl_tile.TT.lib", FF = "build/gtl_tile/views/gtl_tile.FF.lib" }

# SCAN
# The flops are swapped for scan flops after the floorplan and stitched by
# location after global placement, so the synthesized netlist has neither.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are made in the layout"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "resets asserted asynchronously at the ports and released through a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses both synchronizers, and the tester holds both resets high through scan shift"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, so bit 0 of both responses is always 0 (Genipap-GTL interface, AXI4-Lite)"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "address bits 1:0 are ignored (Genipap-GTL interface, AXI4-Lite)"

# ECO
# Release 1.1 is the routed top of release 1.0 with the final-OR and veto
# masks added, and keeps its ports, pins, outline and placed cells.
# The cells that the ECO removes, and the reason, are in
# signoff/gtl_top_eco.removed.toml, which the ECO writes.
[frozen]
start = "build/gtl_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"               # 5% of the 43,996 nets of the release 1.0 top
max = 2199
