include = ["signoff/gtl_top.limits.toml", "signoff/gtl_top.bumps.toml"]
design = "designs/gtl_top.json"
patience = 3
# The clock controller divides axi_clk from clk with aligned edges, and the
# constraints time the two together.
related_clocks = [["clk", "axi_clk"]]

# RELEASE 1.6
# The top is laid out anew from the current RTL, so it has no frozen start.
[files]
synth = "build/gtl_top/synth/gtl_top.v"
def = "build/gtl_top/final.def"
gds = "build/gtl_top/final.gds"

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
reason = "resets asserted asynchronously at the ports and released through a two-flop synchronizer in their own domain. A synchronizer output falls with its port and reaches logic ahead of registers only in the AXI domain, where an edge can raise one READY register alone and the AXI reset takes every register it reaches to its reset value by the next edge. Every other register, the request toggle and the other domain take registered copies, which fall at one edge"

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

# RELEASE 1.2
# Power is recovered without giving up setup margin. Release 1.1 gave
# 72.60 mW and +21.1 ps (run r14).
[[goal]]
figure = "power_mw"                    # stress workload, tiles at their own bench's power
max = 69.0

[[goal]]
figure = "setup_slack_ns"              # 2% of the period
min = 0.0166
