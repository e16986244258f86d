# Aardwolf-ADVB sign-off limits: the specification's part, from the requirements.
# Modes: func, shift (scan shift), bist (at-speed memory BIST). Clocks: clk_link, clk_pix, clk_axi (clk_link / 2, a port).
kind = "block"
kit = "ihp-sg13g2"
# Planned size 30,000 instances; this is the ceiling, twice the estimate.
cells = 60000

[limits]
# Requirement 12: static drop at most 2% per rail at 1.25 x peak power.
# Static drop is linear in current, so 2% at 1.25 x is 1.6% at the peak workload's own power, which signoff simulates.
ir_drop_pct = 1.6

[routing]
# Requirement 12: signal routing on Metal1 to Metal5; the grid uses Metal5 and TopMetal1, the supply taps TopMetal2.
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks. The first entry that matches a clock and mode binds. Setup uncertainty is 3% of each period, hold 50 ps.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["clk_link"]
modes = ["func", "bist"]
period_ns = 9.411
uncertainty_ns = [0.05, 0.283]

[[timing.clock]]
name = ["clk_pix"]
modes = ["func", "bist"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.405]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func", "bist"]
period_ns = 18.822
uncertainty_ns = [0.05, 0.565]

# Ports. The first entry that matches a port, mode and key binds.
[[timing.port]]
name = ["clk_link", "clk_pix", "clk_axi"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["pix*"]
modes = ["func", "bist"]
input_ns = [0.0, 5.4]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["pcs_*"]
modes = ["func", "bist"]
output_ns = [0.0, 3.3]
load_ff = 10

[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 10.3]
output_ns = [0.0, 10.3]
driver = "sg13g2_buf_2"
load_ff = 20

# Scan shift: test pins sit on the south edge with the AXI pins and take their budget.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.3]
output_ns = [0.0, 10.3]

# Drivers and loads for every other port and mode.
[[timing.port]]
name = ["s_axi_*", "scan_out*"]
load_ff = 20

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10

# Requirement 5: a 1,280-pixel line leaves as two frames within 1,024 link cycles, at every MIN_IDLE.
# The bench prints 'FIGURE line_cycles N' in its sustained run, which keeps MIN_IDLE at its reset value of 6.
# At MIN_IDLE 12, the largest, each of the line's two frames is followed by 6 more idles (specification,
# Frame formats), so the longest line is the printed figure plus 12.
[[goal]]
figure = "bench_line_cycles"
max = 1024

[[goal]]
figure = "line_cycles_min_idle_12"
value = "bench_line_cycles + 12"
max = 1024

# Requirement 9: the outline is fixed at RTL freeze. 52% utilisation of the L core gives a 3:2 bounding box
# of 4,308 x 2,872 um with its northeast quarter notched for the PCS.
[[goal]]
figure = "die_area_um2"
max = 12372576
