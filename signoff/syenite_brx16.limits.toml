# Syenite-BRX-16 specification limits, one flat level at two lanes
kind = "block"
kit = "ihp-sg13g2"
cells = 88000                    # ceiling: twice the planned 44,000 placed cells at two lanes

[limits]
ir_drop_pct = 3                  # static drop on each supply net

[routing]
top_layer = "Metal5"             # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"   # grid on Metal5 and TopMetal1, TopMetal2 belongs to the chip

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.51                 # 117.5 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["link_clk"]
modes = ["func"]
period_ns = 20.0                 # 50 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0                 # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["link_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# PORTS
[[timing.port]]
name = ["s_axis_*"]              # input stream from the abutting front end, 40% of the core period
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["m_axis_*"]              # output link to the payload controller, 45% of the link period
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["*"]                     # every other port and mode, scan shift included
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_transform_cycles"   # FIGURE transform_cycles from the workload run
max = 16384                         # one transform per 128-sample block

# OUTLINE
# Frozen at RTL freeze: 2,854.56 x 710.64 um of core at 54% starting utilization and 4:1, inside a die of
# 2,874.72 x 733.32 um.
[[goal]]
figure = "die_area_um2"
min = 2107500
max = 2108500
