# Tile: one hardened partition, placed eight times in the top
kind = "block"
kit = "asap7"
cells = 54000                        # ceiling: twice the planned 27,000

[limits]
ir_drop_pct = 0.4                    # tile share of 2.4% at stress power (3% at 1.25x)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8316                 # 30 x 40.08 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# PORTS
# Partition budgets in func mode follow the top's floorplan and stay in the tile's own configuration.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# GOALS
[[goal]]
figure = "bench_latency_cycles"      # last object word at the tile port to algorithm bits
max = 25

[[goal]]
figure = "bench_crossing_cycles"     # sustained cycles per crossing in the stress workload
max = 30

[[goal]]
figure = "die_area_um2"              # outline at 52% starting utilization, frozen RTL: 117.504 x 74.520 um
max = 8757
